# infl_lane constraints, scan shift mode (ps, fF)

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# Scan mode reaches no logic and stays high. Scan enable is timed as an input, below.
set_case_analysis 1 [get_ports scan_mode]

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

# Scan chains, from the top's pins on its west edge
# Shifting is slow, so the chains get a fifth of the period to and from the pins.
set_input_delay {*}$core -max 2000 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Functional ports keep their function-mode budgets
set link_inputs [get_ports {link_in_* fill_in_*}]
set link_outputs [get_ports {link_out_* fill_out_*}]
set_input_delay {*}$core -max 700 $link_inputs
set_input_delay {*}$core -max 850 [get_ports link_in_data*]
set_input_delay {*}$core -min 40 $link_inputs
set_output_delay {*}$core -max 10 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs
set_output_delay {*}$core -max 450 [get_ports stat_*]
set_output_delay {*}$core -min 0 [get_ports stat_*]
set_output_delay {*}$core -max 540 [get_ports {tok_valid tok_count* tok_data*}]
set_output_delay {*}$core -min 0 [get_ports {tok_valid tok_count* tok_data*}]
set_input_delay {*}$core -max 480 [get_ports tok_credit]
set_input_delay {*}$core -min 0 [get_ports tok_credit]
set_input_delay {*}$core -max 400 [get_ports {core_rst_n lane_id*}]
set_input_delay {*}$core -min 40 [get_ports {core_rst_n lane_id*}]
