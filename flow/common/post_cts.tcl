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
# One root buffer at the clock pin in the north strip drives one buffer above each lane's clock pin.
# The lanes' own trees then add their insertion delay, which the top's tree sees in the lanes' views.
if {[dict size $::lane_clocks] > 0} {
  source flow/common/sizes.tcl
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set strip_y [expr {round(([lindex [dict get $::outline north_strip] 1] + 1.0) * $dbu)}]
  set root_net [[$block findBTerm core_clk] getNet]
  set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]

  set root [odb::dbInst_create $block $trunk_master lane_clock_root]
  $root setLocation [$port_box xMin] $strip_y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $root_net
  set trunk [odb::dbNet_create $block lane_clock_trunk]
  $trunk setSigType CLOCK
  [$root findITerm Y] connect $trunk

  dict for {name net_name} $::lane_clocks {
    set lane [$block findInst $name]
    set pin_box [[$lane findITerm core_clk] getBBox]
    set buffer [odb::dbInst_create $block $trunk_master "${name}_clock_buffer"]
    $buffer setLocation [$pin_box xMin] $strip_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk
    set leaf [odb::dbNet_create $block "${name}_clock"]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    [$lane findITerm core_clk] connect $leaf
  }
  global_connect
  utl::info FLW 904 "Lane clock trunk: [dict size $::lane_clocks] lane buffers under one root."
}

# Constraints again, now that the port budgets can follow the clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Timing repair, which the tree step skipped
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
