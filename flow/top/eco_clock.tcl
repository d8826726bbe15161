# Early core clock leaves on routed parasitics, for the top's ECO passes
# The clock step balances the gated leaves against the lanes on placement parasitics. Routed, the request
# unit's, the link command's and the code-length table's leaves came in 30 to 37 ps earlier than it had
# judged, and skew across the levels reached 132.8 ps at SS against 100 (top-route-12). Here a leaf whose
# earliest register arrives more than 90 ps before the latest register of either level gets delay buffers
# in front of its sinks, as many as keep its own latest register within that latest one. The next pass
# measures again on the routed result.

source flow/top/clock_leaves.tcl

set ::leaf_window 90.0
set ::leaf_step 20.0

# Earliest and latest lane register, from each lane pin's arrival and the lane's own insertion delays
proc lane_register_span {} {
  set channel [open $::env(LANE_FOLDER)/infl_lane_slow.latency]
  lassign [string trim [read $channel]] earliest insertion latest
  close $channel
  set first 1e9
  set last -1e9
  foreach lane [get_cells -filter "ref_name == infl_lane"] {
    set arrival [get_property [get_pins [get_full_name $lane]/core_clk] arrival_max_rise]
    set first [expr {min($first, $arrival + $earliest)}]
    set last [expr {max($last, $arrival + $latest)}]
  }
  if {$last < 0} {
    error "ECO clock leaves: no lane clock pins"
  }
  return [list $first $last]
}

proc early_clock_leaves {} {
  lassign [lane_register_span] lane_first lane_last
  set leaves [register_leaves core_clk]
  set latest $lane_last
  dict for {net arrivals} $leaves {
    set latest [tcl::mathfunc::max $latest {*}$arrivals]
  }
  set floor [expr {$latest - $::leaf_window}]

  set early {}
  set first_top 1e9
  dict for {net arrivals} $leaves {
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    set first_top [expr {min($first_top, $first)}]
    if {$first >= $floor} continue
    set wanted [expr {int(ceil(($floor - $first) / $::leaf_step))}]
    set room [expr {int(floor(($latest - $last) / $::leaf_step))}]
    set count [expr {min($wanted, $room, 3)}]
    if {$count < 1} {
      utl::warn FLW 921 [format "ECO: leaf %s spans %.1f to %.1f ps, no room for a delay under %.1f ps" \
        $net $first $last $latest]
      continue
    }
    lappend early [list $net $count]
    utl::info FLW 920 [format "ECO: leaf %s from %.1f ps, %d delay buffers" $net $first $count]
  }
  utl::info FLW 920 [format "ECO: core clock registers from %.1f ps (top) and %.1f ps (lanes) to %.1f ps, floor %.1f ps, %d early leaves" \
    $first_top $lane_first $latest $floor [llength $early]]
  return $early
}

proc delay_clock_leaves {early pass} {
  set added 0
  foreach entry $early {
    lassign $entry net count
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      delay_leaf $net "core_clk_eco_delay_${pass}_$added" $::leaf_master
      incr added
    }
  }
  global_connect
  return $added
}
