# Core and fabric clock leaves of the top's tree, for the clock step and the ECO

set ::leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc register_leaves {clock} {
  set leaves [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match infl_lane* $master] || [string match fakeram* $master]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict lappend leaves [$net getName] [get_property $pin arrival_max_rise]
  }
  return $leaves
}

# A dummy load drives nothing. It stays on the leaf net that the tree builder balanced with it.
proc dummy_load {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The buffer goes to the centre of the sinks that it takes over. At the driver's place (top-route-11),
# a fetch FIFO entry's delay buffer hung 50 um from its sinks, whose clock pins saw a 110 ps slew at
# TT after routing.
proc delay_leaf {net_name name master} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver ""
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$term isInputSignal] && ![dummy_load [$term getInst]]} {
      lappend sinks $term
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    error "early leaves: $net_name has no driving cell or no sinks"
  }
  set sum_x 0
  set sum_y 0
  foreach term $sinks {
    set box [[$term getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block "${name}_out"]
  $delayed setSigType CLOCK
  foreach term $sinks {
    $term disconnect
    $term connect $delayed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
}
