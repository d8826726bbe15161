# Lane clock trunk, sourced after the top's tree is built
# The lanes' clock pins came off the net before the tree (pre_cts.tcl). An H-tree in the north strip now
# drives them: the root at the clock port, a middle buffer between lanes 1 and 2, one buffer between
# each pair of lanes and one above each lane's pin, so that every lane sees the same wire and cells.

source flow/common/sizes.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::strip_y [expr {round(([lindex [dict get $::outline north_strip] 1] + 1.0) * $dbu)}]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]

proc trunk_buffer {name x driver_net} {
  set inst [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
  $inst setLocation $x $::strip_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $driver_net
  set net [odb::dbNet_create [ord::get_db_block] "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Lane pins, west to east
set lanes [lsort -dictionary [dict keys $::lane_clocks]]
if {[llength $lanes] != 4} {
  error "lane clock trunk: expected 4 lanes, found [llength $lanes]"
}
set pin_x {}
foreach name $lanes {
  lappend pin_x [[[$block findInst $name] findITerm core_clk] getBBox]
}
set pin_x [lmap box $pin_x {$box xMin}]
lassign $pin_x x0 x1 x2 x3

# Tree
set root_net [trunk_buffer lane_clock_root [$port_box xMin] [[$block findBTerm core_clk] getNet]]
set middle_net [trunk_buffer lane_clock_middle [expr {($x1 + $x2) / 2}] $root_net]
set west_net [trunk_buffer lane_clock_west [expr {($x0 + $x1) / 2}] $middle_net]
set east_net [trunk_buffer lane_clock_east [expr {($x2 + $x3) / 2}] $middle_net]
foreach name $lanes x $pin_x branch [list $west_net $west_net $east_net $east_net] {
  set leaf [trunk_buffer "${name}_clock_buffer" $x $branch]
  set pin [[$block findInst $name] findITerm core_clk]
  $pin connect $leaf
}
global_connect

# Balance to the top's registers
# A lane's registers see the lane pin's arrival plus the lane's own insertion delay, which the lane's
# abstract stage writes beside its views. Buffers go in at the root until the lanes' mean register
# arrival reaches the median of the top's registers, so that skew across the levels is centred.
set latency_file $::env(LANE_FOLDER)/infl_lane_slow.latency
if {![file exists $latency_file]} {
  error "lane clock trunk: no lane insertion delay in $latency_file"
}
set channel [open $latency_file]
set lane_latency [string trim [read $channel]]
set lane_insertion [lindex $lane_latency 1]
close $channel

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc top_median_arrival {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match infl_lane* $master] || [string match fakeram* $master]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc lane_pin_arrival {lanes} {
  set total 0.0
  foreach name $lanes {
    set total [expr {$total + [get_property [get_pins $name/core_clk] arrival_max_rise]}]
  }
  return [expr {$total / [llength $lanes]}]
}

estimate_parasitics -placement
set target [expr {[top_median_arrival] - $lane_insertion}]
set feed $root_net
set stages 0
set arrival [lane_pin_arrival $lanes]
utl::info FLW 905 [format "Lane clock trunk: lane pins at %.1f ps, target %.1f ps (lane insertion %.1f ps)." \
  $arrival $target $lane_insertion]
set step 0.0
while {$target - $arrival > $step / 2} {
  if {$stages == 24} {
    error "lane clock trunk: 24 delay stages still leave the lanes [format %.1f [expr {$target - $arrival}]] ps early"
  }
  # A new stage between the root and the middle buffer
  set middle_pin [[$block findInst lane_clock_middle] findITerm A]
  $middle_pin disconnect
  set x [expr {[$port_box xMin] + ($stages + 1) * round(1.08 * $dbu)}]
  set feed [trunk_buffer "lane_clock_delay$stages" $x $feed]
  $middle_pin connect $feed
  incr stages
  estimate_parasitics -placement
  set previous $arrival
  set arrival [lane_pin_arrival $lanes]
  set step [expr {$arrival - $previous}]
}
utl::info FLW 904 [format "Lane clock trunk: H-tree with %d delay stages, lane pins at %.1f ps against %.1f ps." \
  $stages $arrival $target]

source flow/top/clock_balance.tcl
