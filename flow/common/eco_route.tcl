# Detailed routing of one ECO pass, in a session of its own (flow/common/eco_pass.tcl runs it)
#
# Reads ECO_ROUTE_INPUT: the pass's database after incremental global routing, with the changed nets'
# wires removed. On success it writes ECO_OUTPUT, filled and connected, and ECO_ROUTE_RESULT with the
# router's marker and antenna counts. Where detailed_route stops with DRT-1231 (a pin without access
# point), it writes the pins to ECO_ROUTE_PINS and fails, so that the pass removes those nets' wires and
# starts a new session. A second detailed_route in the session of a failed one stalled: the lane's
# second pass kept 61 markers and the top's first pass 332 through all 64 iterations (lane-eco-04,
# top-route-14), while every pass that routed once in its session ended with none.

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(ECO_ROUTE_INPUT)

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(ECO_ROUTE_DRC)
file delete $drc_report $::env(ECO_ROUTE_PINS)

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$arguments} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
  set channel [open $::env(ECO_ROUTE_PINS) w]
  foreach {line pin} $pins {
    puts $channel $pin
  }
  close $channel
  error "ECO: detailed_route failed: $message"
}

if {![file exists $drc_report]} {
  error "ECO: the router wrote no DRC report ($drc_report)"
}
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $::env(ECO_ROUTE_ANTENNAS)]
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
if {$markers > 0} {
  error "ECO: the router left $markers DRC markers ($drc_report)"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_OUTPUT)
set channel [open $::env(ECO_ROUTE_RESULT) w]
puts $channel "$markers $antennas"
close $channel
