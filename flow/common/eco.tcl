# Timing and supply ECO on the routed database, between route and finish
# Each pass judges the routed database on its own extracted parasitics, repairs, routes the changed nets
# and extracts again (flow/common/eco_pass.tcl). A pass estimates its repairs before routing them, and
# routing moved a fetch FIFO scan hop from +5.0 ps hold to -14.4 ps (top-route-12), so passes repeat on
# the routed result until its own figures hold, up to ECO_PASSES (3). An open pass also gets a flavour trim
# (flow/common/eco_trim.tcl) beside the chain, and a clean trim ends the passes. The best routed result,
# trimmed or not, goes on to finish.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 3}]

# Shortfall of a pass's routed figures: negative slack summed over corners and checks, in ps, and the
# electrical violations. Less is better, and a clean result has none.
proc shortfall {figures} {
  set total 0.0
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      set total [expr {$total + max(0.0, -[lindex [dict get $figures $corner $check] 0])}]
    }
  }
  return [list [dict get $figures electrical] $total]
}

# Whether a shortfall is no worse than the best so far
proc better {candidate best best_shortfall} {
  return [expr {$best eq "" || [lindex $candidate 0] < [lindex $best_shortfall 0]
                || ([lindex $candidate 0] == [lindex $best_shortfall 0]
                    && [lindex $candidate 1] <= [lindex $best_shortfall 1])}]
}

foreach old [glob -nocomplain $results/5_4_eco_pass*.odb* $reports/5_4_eco_pass*] {
  file delete $old
}

# Passes
# The route stage's own result is 5_3_fillcell.odb, so a rerun of this stage always starts from the
# routed database and never from an earlier ECO.
set input $results/5_3_fillcell.odb
set best ""
set best_shortfall ""
set summary {}
for {set pass 1} {$pass <= $passes} {incr pass} {
  set output $results/5_4_eco_pass$pass.odb
  set ::env(ECO_PASS) $pass
  set ::env(ECO_INPUT) $input
  set ::env(ECO_OUTPUT) $output
  set log $::env(LOG_DIR)/5_4_eco_pass$pass.log
  puts "ECO pass $pass from [file tail $input], log $log"
  # A later pass that fails leaves the best result before it, and the report says so
  set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                       flow/common/eco_pass.tcl >& $log} message]
  # The resizer's buffering move builds its trees from the stored global routes even when a later pass
  # estimates from placement, and stopped with RSZ-0074 on a net that the pass before had changed (lane,
  # second pass, at 64281df). Such a pass runs once more with sizing, swaps and cloning only.
  if {$failed && $pass > 1 && ![catch {exec grep -q RSZ-0074 $log}]} {
    file rename -force $log [file rootname $log]_rsz0074.log
    puts "ECO pass $pass stopped with RSZ-0074; again without buffering, log $log"
    set ::env(ECO_SKIP_BUFFERING) 1
    set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                         flow/common/eco_pass.tcl >& $log} message]
    unset ::env(ECO_SKIP_BUFFERING)
  }
  if {$failed} {
    if {$pass == 1} {
      error "ECO pass 1 failed: $message (see $log)"
    }
    utl::warn FLW 923 "ECO pass $pass failed ($message, see $log); the best pass before it is kept"
    lappend summary "pass $pass: failed, see [file tail $log]"
    break
  }

  set channel [open $reports/5_4_eco_pass$pass.rpt]
  set report [read $channel]
  close $channel
  if {![regexp -line {^result: (clean|open|unchanged)$} $report line result]} {
    error "ECO pass $pass: no result line in $reports/5_4_eco_pass$pass.rpt"
  }
  set channel [open $output.figures]
  set figures [string trim [read $channel]]
  close $channel
  set pass_shortfall [shortfall $figures]
  puts "ECO pass $pass: $result, shortfall $pass_shortfall"
  lappend summary "pass $pass: $result, slew/cap/fanout violations and negative slack (ps) $pass_shortfall"

  if {[better $pass_shortfall $best $best_shortfall]} {
    set best $output
    set best_shortfall $pass_shortfall
  }
  if {$result ne "open"} break

  # Flavour trim of the open pass, beside the chain: the next pass starts from the untrimmed result
  set trimmed $results/5_4_eco_pass${pass}_trim.odb
  set ::env(ECO_DATABASE) $output
  set ::env(ECO_SPEF) $::env(OBJECTS_DIR)/5_4_eco_pass${pass}_after.spef
  set ::env(ECO_OUTPUT) $trimmed
  set log $::env(LOG_DIR)/5_4_eco_pass${pass}_trim.log
  puts "ECO pass $pass: flavour trim, log $log"
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) flow/common/eco_trim.tcl >& $log
  set ::env(ECO_DATABASE) $trimmed
  set ::env(ECO_FIGURES) $::env(OBJECTS_DIR)/5_4_eco_pass${pass}_trim.figures
  file delete $::env(ECO_FIGURES)
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) flow/common/eco_measure.tcl \
    >& $::env(LOG_DIR)/5_4_eco_pass${pass}_trim_measure.log
  set channel [open $::env(ECO_FIGURES)]
  set figures [string trim [read $channel]]
  close $channel
  if {![dict exists $figures electrical]} {
    error "ECO pass $pass: no figures after the flavour trim in $::env(ECO_FIGURES)"
  }
  set channel [open $trimmed.trim]
  set swaps [lindex [split [read $channel] "\n"] 0]
  close $channel
  set trim_shortfall [shortfall $figures]
  set trim_clean [expr {[lindex $trim_shortfall 0] == 0 && [lindex $trim_shortfall 1] == 0.0}]
  puts "ECO pass $pass trimmed: shortfall $trim_shortfall"
  lappend summary "pass $pass trimmed: [dict get $swaps swaps] flavour swaps, figures $figures, slew/cap/fanout violations and negative slack (ps) $trim_shortfall"
  if {[better $trim_shortfall $best $best_shortfall]} {
    set best $trimmed
    set best_shortfall $trim_shortfall
  }
  if {$trim_clean} break
  set input $output
}

file copy -force $best $results/5_4_eco.odb
file copy -force $best $results/5_route.odb

# One report for the stage: each pass's report, then the choice
set channel [open $reports/5_4_eco.rpt w]
foreach report [lsort -dictionary [glob $reports/5_4_eco_pass\[0-9\].rpt]] {
  set source [open $report]
  puts $channel [string trim [read $source]]
  close $source
  puts $channel ""
}
foreach line $summary {
  puts $channel $line
}
puts $channel "kept: [file tail $best]"
close $channel
puts "ECO: kept [file tail $best]"
