# Timing view of a routed block for one corner, and its abstract LEF
# Run once for each corner, in a session of its own: with several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top.

set folder $::env(VIEW_FOLDER)
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set suffix [dict get {slow SS typical TT fast FF} $corner]
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7

# Views of that corner only
foreach vt {LVT RVT SLVT} {
  foreach library [lsort [glob $libraries/asap7sc7p5t_*_${vt}_${suffix}_nldm_2*.lib*]] {
    if {[string match *SIMPLE_RVT_FF_nldm_250407* $library]} continue
    read_liberty $library
  }
}
foreach library [glob $libraries/fakeram_256x64.lib $libraries/fakeram7_256x32.lib $libraries/fakeram_256x128.lib] {
  read_liberty $library
}

read_db $folder/6_final.odb
read_spef $folder/6_final.spef

# The SDC is read without drivers: write_timing_model would count the clock port's driver into every arc.
set ::writing_views 1
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Registers' insertion delay, which the top's clock trunk balances against its own registers
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  error "no core_clk registers in $design"
}
set arrivals [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + $arrival}]
}
set channel [open $folder/${design}_$corner.latency w]
puts $channel [format "%.1f %.1f %.1f" [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end]]
close $channel

write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib

# Slew limit at the data inputs
# The view's arcs are scalars or tables of the output load only: the input slew changes nothing in them,
# so no repair step at the top sees the cost of a slow edge at a lane's pin. Flat timing of the run at
# 3ac747c read lane 0's link feed-through 17.4 ps slower than the view, with 119 ps of slew at its pin
# from the top's link multiplexer, and lanes 1 to 3 1.7 ps slower at 17 ps: about 0.15 ps more for each
# ps of slew. The limit sits above what a lane's own outputs give the next lane across a channel, up to
# 41 ps on the fill bus at SS, which no repair at the top may change (flow/top/strips.tcl): a limit of
# 30 ps at 52f391f left those nets over it. At 60 ps, and the 54 ps that repair aims at, the view stays
# within about 7.5 ps of the flat delay in a feed-through. The clock pin keeps none; the top's tree sets
# its slew.
set channel [open $folder/${design}_$corner.lib]
set text [read $channel]
close $channel
set limited [regsub -all {(\n(\s+)direction : input;)(?!\n\s+clock : true;)} $text "\\1\n\\2max_transition : 60;" text]
if {$limited == 0} {
  error "no data input in the view of $design to give a slew limit"
}
set channel [open $folder/${design}_$corner.lib w]
puts -nonewline $channel $text
close $channel
utl::info FLW 928 "$design $corner view: $limited data inputs limited to 60 ps of slew"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
