# After the clock tree

# SRAM clock pins
# Each is clocked at the level of the leaf of the nearest register that shared its clock before the
# tree was built. An SRAM's clock pin takes 25 fF. Hung on that leaf itself, it gave the leaf 42 fF over
# 26 um and its registers 62 ps of slew at TT against sign-off's 60 (the lane of 3ac747c,
# u_tables.g_litlen[3]). So the pin gets a buffer of its own, of the leaf buffer's kind and driven by
# the leaf buffer's input net, placed at that register; a leaf that a buffer does not drive keeps the pin.
proc sram_leaf_buffer {block leaf index location} {
  set driver ""
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    return $leaf
  }
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    return $leaf
  }
  set input ""
  foreach term [[$driver getInst] getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "SIGNAL"} {
      set input [$term getNet]
    }
  }
  if {$input eq "" || $input eq "NULL"} {
    return $leaf
  }
  set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$term isInputSignal]} {
      $term connect $input
    } else {
      $term connect $net
    }
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $net
}

set block [ord::get_db_block]
set sram_buffers 0
dict for {name entry} $::sram_clocks {
  lassign $entry root registers
  set inst [$block findInst $name]
  set box [[$inst findITerm clk] getBBox]
  set sram_x [$box xMin]
  set sram_y [$box yMin]

  set nearest ""
  set best 0
  foreach {register pin_name} $registers {
    set register_inst [$block findInst $register]
    if {$register_inst eq "NULL"} continue
    set net [[$register_inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} continue
    lassign [$register_inst getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
      set location [list $x $y]
    }
  }
  if {$nearest eq ""} {
    set nearest [$block findNet $root]
  } else {
    set leaf $nearest
    set nearest [sram_leaf_buffer $block $leaf $sram_buffers $location]
    if {$nearest ne $leaf} {
      incr sram_buffers
    }
  }
  [$inst findITerm clk] connect $nearest
}
utl::info FLW 925 "SRAM clock pins on buffers of their own: $sram_buffers of [dict size $::sram_clocks]."

# Lane clock trunk (top level)
if {[dict size $::lane_clocks] > 0} {
  source flow/top/clock_trunk.tcl
}

# Constraints again, now that the port budgets can follow the clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Timing repair, which the tree step skipped
if {[info exists ::env(SCAN_HOLD_SLACK_MARGIN)]} {
  source flow/common/repair.tcl
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
