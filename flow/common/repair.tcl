# Timing repair with a smaller hold margin on scan inputs
# The hold margin allows for the change from estimated to extracted parasitics. On a scan hop the two
# flops mostly share a leaf buffer, and the hop's own slack at FF (clock-to-QN less hold time and
# uncertainty) is about 14 ps, so the full margin put a buffer on most hops: 3,300 of the top's 4,500
# hold buffers sat in front of SI pins. Scan inputs get SCAN_HOLD_SLACK_MARGIN in a second pass.
# ORFS calls repair_timing_helper after the tree and after global routing, so both steps use this
# where a level sets SCAN_HOLD_SLACK_MARGIN.

if {[llength [info procs ::orfs_repair_timing_helper]] == 0} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
}

proc ::repair_timing_helper {args} {
  set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
  if {[llength $scan_inputs] == 0} {
    error "no scan inputs for the hold repair"
  }

  # Setup everywhere, hold on function paths with the full margin
  set_false_path -hold -to $scan_inputs
  ::orfs_repair_timing_helper {*}$args
  unset_path_exceptions -hold -to $scan_inputs

  # Hold on scan hops
  log_cmd repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose
}
