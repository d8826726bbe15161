# catalina_infl constraints, function mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Checks inside the lanes
# The lane's timing view gives each input a scalar setup and hold constraint against its clock pin, and its
# arcs ignore the input slew. Flat timing of the run at 3ac747c (the lanes' netlists and parasitics in
# place of the view) read 37.9 ps less setup slack than the view into lane 3's link capture at SS
# (u_lane3/link_in_data[110]: +16.0 ps on the view, -21.9 ps flat). Of that, 17.4 ps lay in lane 0's
# feed-through, driven with 119 ps of slew, which the view's 60 ps slew limit on the lane's inputs now
# bounds to about 7.5 ps; 1.7 ps in each of the next two feed-throughs; and 17.4 ps in lane 3's capture
# itself, where the view misses the early derate on the lane's own clock tree (226.6 to 269.5 ps at SS,
# 5% of which is 11 to 13 ps). So checks at a lane's clock pin take 30 ps more setup uncertainty, which
# covers 17.4 ps in the capture and up to 10.9 ps in the feed-throughs before it. The hold constraint
# misses the late derate on the same tree (132.7 to 172.8 ps at FF, 5% of which is up to 8.6 ps), so hold
# takes 10 ps more. The view itself is written by the lane's abstract stage.
set_clock_uncertainty -setup 60 [get_pins u_lane*/core_clk]
set_clock_uncertainty -hold 20 [get_pins u_lane*/core_clk]

# Test controls
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds scan off in this mode. The flow leaves both controls free so that repair sees the shift paths too.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
  # With the controls free, the flow would time them into the core domain in one period. A net that
  # reaches every flip-flop and clock gate misses that, and setup repair stalls on it, while no sign-off
  # mode times them so: function mode holds both at 0, and shift mode gives the core domain its own
  # period of 10 ns. So here those paths get the shift period, ten core cycles for setup, with the hold
  # check kept at the launch edge, and repair meets them against the budget that shift mode judges.
  # Into the fabric domain they keep the crossing bound below, which shift mode applies as well.
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}] -to [get_clocks core_clk]
  set_multicycle_path -hold 9 -from [get_ports {scan_en scan_mode}] -to [get_clocks core_clk]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Fetch unit, on the fabric clock
set fetch_inputs [get_ports {fetch_valid fetch_data* fetch_stream* fetch_config fetch_last}]
set_input_delay {*}$fabric -max 500 $fetch_inputs
set_input_delay {*}$fabric -min 0 $fetch_inputs
set_output_delay {*}$fabric -max 500 [get_ports fetch_ready]
set_output_delay {*}$fabric -min 0 [get_ports fetch_ready]

# Copy engines, on the core clock
set token_outputs [get_ports {tok*_valid tok*_count* tok*_data*}]
set_output_delay {*}$core -max 450 $token_outputs
set_output_delay {*}$core -min 0 $token_outputs
set_input_delay {*}$core -max 450 [get_ports tok*_credit]
set_input_delay {*}$core -min 0 [get_ports tok*_credit]

# Scan ports, on the clock of their chain: chains 0 to 18 are core, chain 19 is fabric
# Scan enable and scan mode change up to 100 ps after a core edge, as shift mode gives them, so that
# repair here meets the fabric-domain crossing bound against the same budget as sign-off's shift mode.
set_input_delay {*}$core -max 100 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
# In this mode scan_in is ignored and scan_out only follows the last flop of its chain, so nothing outside
# uses either. They keep a small budget, because the chains of lanes 2 and 3 cross the die to the west
# edge; shift mode times them against its own budget.
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 100 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# Asynchronous resets
# They count from the clock's source. The bound below drops the clock latency at the capture end only, so
# an input delay taken from the mean arrival at the registers would cut the bound by that much.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
# Both resets are asserted asynchronously and released through a synchronizer in each domain, so they
# get a bound of one core period instead of a setup check, and no hold check. This also covers the
# gate from fabric_rst_n to fetch_ready and the gates from core_rst_n to the token outputs.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Fabric to core crossing and its acknowledgements back
# The FIFO pointers cross in Gray code into two-flop synchronizers, and the FIFO data is read only
# under a synchronized pointer, two core cycles after it was written. A bound of one core period on
# every path between the clocks keeps the pointer bits together and the data ahead of its pointer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The two clocks are asynchronous, so a hold check between them compares unrelated edges.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
