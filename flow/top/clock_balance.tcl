# Early leaves of the top's tree, sourced after the lane clock trunk
# The tree builder brings the gated branches (fill and request registers, the code-length table) in up
# to 120 ps before the latest registers (top-route-03), more than the 100 ps that skew across the levels
# may take. Every leaf net whose registers arrive, on average, more than 85 ps before the latest register
# of either level gets a delay buffer in front of its sinks, one round at a time.
# The fabric domain is balanced the same way against its own latest register. There the gated
# branches of the fetch FIFO's entries come in up to 100 ps after the ungated registers that feed them,
# and at global route hold repair met those entries 221 ps short (top-route-05).

source flow/top/clock_leaves.tcl

# Input buffer clocks
# Each buffer's 25 fF clock pin hung at the end of a leaf wire up to 58 um long, and at global route
# buffer 0 was clocked 260 ps after the median register. A clock buffer now sits at each pin, driven
# from the input net of the leaf's own buffer, so the long wire carries only a buffer input.
set sram_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  set leaf_driver ""
  foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set leaf_driver [$term getInst]
    }
  }
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    error "input buffer clocks: [$inst getName] is not on a buffered leaf"
  }
  set box [$pin getBBox]
  set buffer [odb::dbInst_create [ord::get_db_block] $sram_clock_master "input_buffer_clock_$index"]
  set offset [expr {[$inst getOrient] in {MY R180} ? 500 : -1500}]
  $buffer setLocation [expr {[$box xMin] + $offset}] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] "input_buffer_clock_${index}_net"]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  incr index
}

proc delay_early_leaves {clock reference window rounds} {
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [register_leaves $clock]
    set latest $reference
    dict for {net arrivals} $leaves {
      set latest [tcl::mathfunc::max $latest {*}$arrivals]
    }
    set floor [expr {$latest - $window}]

    set early {}
    dict for {net arrivals} $leaves {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$mean < $floor} {
        lappend early $net
      }
    }
    utl::info FLW 908 [format "Early %s leaves, round %d: %d of %d leaf nets under %.1f ps (latest register %.1f ps)." \
      $clock $round [llength $early] [dict size $leaves] $floor $latest]
    if {[llength $early] == 0} break
    foreach net [lsort $early] {
      delay_leaf $net "${clock}_leaf_delay_$inserted" $::leaf_master
      incr inserted
    }
  }
  global_connect
  utl::info FLW 909 "Early $clock leaves: $inserted delay buffers."
}

# Wide fabric leaves
# Under the fetch FIFO's entry gates the tree builder ends in leaves of 6 to 17 registers up to 45 um
# apart, because an entry runs bit by bit across the region. After routing their clock pins saw up to
# 110 ps of slew at TT (top-route-11), against 60, and some leaf buffers stand 45 um from their
# registers. Such a leaf's registers are split in halves along the longer side until each group spans
# at most 20 um, and each group gets a buffer at its centre. A leaf whose registers lie within 20 um of
# each other but not of their driver gets one such buffer.
proc term_point {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_groups {terms limit} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [term_point $term] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $terms] < 2 || ($width <= $limit && $height <= $limit)} {
    return [list $terms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap term $terms {list $term [lindex [term_point $term] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}]
  set high [lmap pair [lrange $sorted $half end] {lindex $pair 0}]
  return [concat [split_groups $low $limit] [split_groups $high $limit]]
}

proc split_wide_leaves {clock limit_um} {
  set block [ord::get_db_block]
  set limit [expr {round($limit_um * [$block getDefUnits])}]
  estimate_parasitics -placement
  set split 0
  set added 0
  foreach net_name [lsort [dict keys [register_leaves $clock]]] {
    set net [$block findNet $net_name]
    set sinks {}
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[$term isInputSignal] && ![dummy_load [$term getInst]]} {
        lappend sinks $term
      }
    }
    set groups [split_groups $sinks $limit]
    if {[llength $groups] == 1} {
      lassign [term_point $driver] driver_x driver_y
      set far 0
      foreach term $sinks {
        lassign [term_point $term] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
          set far 1
        }
      }
      if {!$far} continue
    }
    foreach group $groups {
      set name "${clock}_leaf_split_$added"
      set buffer [odb::dbInst_create $block $::leaf_master $name]
      set sum_x 0
      set sum_y 0
      foreach term $group {
        lassign [term_point $term] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${name}_out"]
      $branch setSigType CLOCK
      foreach term $group {
        $term disconnect
        $term connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      incr added
    }
    incr split
  }
  global_connect
  utl::info FLW 919 "Wide $clock leaves: $split split with $added buffers."
}

split_wide_leaves fabric_clk 20.0

set latest_lane [expr {[lane_pin_arrival $lanes] + [lindex $lane_latency 2]}]
delay_early_leaves core_clk $latest_lane 85.0 4
delay_early_leaves fabric_clk 0.0 30.0 6
