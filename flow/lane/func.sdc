# infl_lane constraints, function mode (ps, fF)

# Clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Test controls
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds scan off in this mode. The flow leaves both controls free so that repair sees the shift paths too.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Drivers and loads
# The timing views are written without drivers, which write_timing_model would count into every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# Every output drives a pin of the top: a port buffer in a strip, a repeater, or the next lane's input buffer
# across a channel.
set_load 3 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Link and fill buses, west edge in and east edge out
# Link data leaves an input buffer and reaches lane 0's west edge about 540 ps after the clock edge. Each
# lane then takes about 105 ps pin to pin, so lane 3 sees it at 850 ps, which leaves 120 ps to its capture
# registers. The link's control bits and the whole fill bus leave the top's registers instead and reach lane
# 3 by about 700 ps. The 850 ps arrival with a 10 ps output delay holds the feed-through to 110 ps.
set link_inputs [get_ports {link_in_* fill_in_*}]
set link_outputs [get_ports {link_out_* fill_out_*}]
set_input_delay {*}$core -max 700 $link_inputs
set_input_delay {*}$core -max 850 [get_ports link_in_data*]
set_input_delay {*}$core -min 40 $link_inputs
set_output_delay {*}$core -max 10 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Status to the top region
set_output_delay {*}$core -max 450 [get_ports stat_*]
set_output_delay {*}$core -min 0 [get_ports stat_*]

# Tokens to the copy engine, through the top's port buffers in the south strip
# The top's budget is 450 ps from its own mean clock arrival. At SS the lane's registers see the edge later
# than the top's (the lane's clock pin at 228 ps in top-eco-04), and the top adds its reset gate and port
# buffer (38 ps). Against 480 ps the lane kept 46.5 ps on tok_data[1] (release 1.0's lane, the flow's slow
# corner), and the top missed by 2.4 ps on the same bit. 540 ps asks the lane for at least 13.5 ps more on
# these paths, which leaves the top about 10 ps.
set_output_delay {*}$core -max 540 [get_ports {tok_valid tok_count* tok_data*}]
set_output_delay {*}$core -min 0 [get_ports {tok_valid tok_count* tok_data*}]
set_input_delay {*}$core -max 480 [get_ports tok_credit]
set_input_delay {*}$core -min 0 [get_ports tok_credit]

# Synchronized reset and lane number from the top region
set_input_delay {*}$core -max 400 [get_ports {core_rst_n lane_id*}]
set_input_delay {*}$core -min 40 [get_ports {core_rst_n lane_id*}]

# Scan
set_input_delay {*}$core -max 400 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
