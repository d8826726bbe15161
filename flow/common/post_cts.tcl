# After the clock tree

# SRAM clock pins
# Each goes onto the leaf net of the nearest register that shared its clock before the tree was built.
set block [ord::get_db_block]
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
    }
  }
  if {$nearest eq ""} {
    set nearest [$block findNet $root]
  }
  [$inst findITerm clk] connect $nearest
}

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
