# Timing figures of an ECO pass, shared by the pass (flow/common/eco_pass.tcl) and its measuring
# session (flow/common/eco_measure.tcl)

# Timing and electrical figures
# The fanout count crashes unless report_check_types has run first.
proc figures {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_string_end
  set figures [dict create electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                                             + [sta::max_fanout_violation_count]}]]
  foreach corner $::env(CORNERS) {
    foreach {check min_max} {setup -max hold -min} {
      dict set figures $corner $check [list [sta::worst_slack -scene $corner $min_max] \
                                             [sta::total_negative_slack -scene $corner $min_max]]
    }
  }
  return $figures
}

# The kit has one set of extraction rules, so both corners read the same SPEF, each by its own
# read_spef: read once, the fast corner's hold came out 6 ps off sign-off's.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
