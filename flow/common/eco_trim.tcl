# Flavour trim of a routed ECO pass, in a session of its own (flow/common/eco.tcl runs it)
#
# Reads ECO_DATABASE, a routed pass, and ECO_SPEF, its extracted parasitics, and writes ECO_OUTPUT with
# its figures beside it. Only VT flavours change. They share one layout in this kit, so no wire changes
# and the figures here are the routed ones. A pass's repairs are estimated before routing, and routing
# moves them: pass 1 on the lane of 4c2906b routed to -1.4 ps of setup on a table-read path, after an
# estimate of -6.3, and pass 2's hold buffers in front of eight link capture registers routed to between
# -0.9 and -7.4 ps of setup, after estimates of +5 ps or more. A trim mends such last misses without
# another routing pass.
#
# A cell on the worst path of an endpoint under the margin goes one flavour faster for setup (RVT to LVT,
# LVT to SLVT) or one slower for hold (SLVT to LVT, LVT to RVT). A swap stays only where it lowers the
# shortfall below, and goes back otherwise. Clock-tree cells and macros are left alone.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/common/eco_figures.tcl

set start [clock seconds]
read_db $::env(ECO_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source flow/common/net_names.tcl
rename_nets_like_instances $block
read_parasitics $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Margin over sign-off's zero: sign-off's figures have come within about 1 ps of a pass's
set margin_ps [expr {[info exists ::env(ECO_TRIM_MARGIN)] ? $::env(ECO_TRIM_MARGIN) : 3.0}]
set margin [sta::time_sta_ui [expr {$margin_ps * 1e-12}]]
set rounds 6

# Shortfall: electrical violations first, then each corner's and check's worst slack under the margin,
# then total negative slack, so that a swap that mends one of several misses also counts
proc trim_shortfall {figures margin} {
  set worst 0.0
  set total 0.0
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      lassign [dict get $figures $corner $check] wns tns
      set worst [expr {$worst + max(0.0, $margin - $wns)}]
      set total [expr {$total - $tns}]
    }
  }
  return [expr {[dict get $figures electrical] * 1e6 + 10.0 * $worst + $total}]
}

proc retime {} {
  sta::delays_invalid
  sta::arrivals_invalid
}

proc flavour_step {master direction} {
  if {![regexp {^(.*)_(R|L|SL)$} [$master getName] -> layout flavour]} {
    return NULL
  }
  set next [dict get {faster {R L L SL SL {}} slower {SL L L R R {}}} $direction $flavour]
  if {$next eq ""} {
    return NULL
  }
  return [[ord::get_db] findMaster ${layout}_$next]
}

# Cells of the worst path to each endpoint under the margin, worst endpoint first
proc path_cells {corner min_max margin} {
  set cells {}
  foreach end [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 200 -endpoint_path_count 1 \
                 -slack_max $margin -sort_by_slack] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isBlock] || [lsearch -exact $cells $inst] >= 0} continue
      set clock_cell 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {!$clock_cell} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

set before [figures]
set best [trim_shortfall $before $margin]
puts "ECO trim before: $before"
set swaps {}
for {set round 1} {$round <= $rounds && $best > 0} {incr round} {
  set kept 0
  foreach corner $::env(CORNERS) {
    foreach {min_max direction} {max faster min slower} {
      foreach inst [path_cells $corner $min_max $margin] {
        set old [$inst getMaster]
        set new [flavour_step $old $direction]
        if {$new eq "NULL"} continue
        $inst swapMaster $new
        retime
        set figures [figures]
        set shortfall [trim_shortfall $figures $margin]
        if {$shortfall < $best - 1e-3} {
          set best $shortfall
          incr kept
          lappend swaps "[$inst getName] [$old getName] -> [$new getName]"
          utl::info FLW 931 [format "ECO trim: %s %s -> %s, shortfall %.2f" [$inst getName] [$old getName] [$new getName] $best]
        } else {
          $inst swapMaster $old
          retime
        }
        if {$best <= 0} break
      }
      if {$best <= 0} break
    }
    if {$best <= 0} break
  }
  utl::info FLW 932 "ECO trim: round $round kept $kept swaps"
  if {$kept == 0} break
}

set after [figures]
puts "ECO trim after: $after"
write_db $::env(ECO_OUTPUT)
set channel [open $::env(ECO_OUTPUT).trim w]
puts $channel [list swaps [llength $swaps] seconds [expr {[clock seconds] - $start}] figures $after]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
