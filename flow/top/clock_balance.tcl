# Early leaves of the top's tree, sourced after the lane clock trunk
# The tree builder brings the gated branches (fill and request registers, the code-length table) in up
# to 120 ps before the latest registers (top-route-03), more than the 100 ps that skew across the levels
# may take. Every leaf net whose registers arrive, on average, more than 85 ps before the latest register
# of either level gets a delay buffer in front of its sinks, one round at a time.

set leaf_window 85.0
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc register_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match infl_lane* $master] || [string match fakeram* $master]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict lappend leaves [$net getName] [get_property $pin arrival_max_rise]
  }
  return $leaves
}

proc delay_leaf {net_name name master} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq ""} {
    error "early leaves: $net_name has no driving cell"
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block "${name}_out"]
  $delayed setSigType CLOCK
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $delayed
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
}

set latest_lane [expr {[lane_pin_arrival $lanes] + [lindex $lane_latency 2]}]
set inserted 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set leaves [register_leaves]
  set latest $latest_lane
  dict for {net arrivals} $leaves {
    set latest [tcl::mathfunc::max $latest {*}$arrivals]
  }
  set floor [expr {$latest - $leaf_window}]

  set early {}
  dict for {net arrivals} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$mean < $floor} {
      lappend early $net
    }
  }
  utl::info FLW 908 [format "Early leaves, round %d: %d of %d leaf nets under %.1f ps (latest register %.1f ps)." \
    $round [llength $early] [dict size $leaves] $floor $latest]
  if {[llength $early] == 0} break
  foreach net [lsort $early] {
    delay_leaf $net "clock_leaf_delay_$inserted" $leaf_master
    incr inserted
  }
}
global_connect
utl::info FLW 909 "Early leaves: $inserted delay buffers."
