# infl_lane pin placement, sourced by the floorplan step after the tracks are made

source flow/common/sizes.tcl
source flow/common/pins.tcl

lassign [dict get $::outline die] die_left die_bottom die_right die_top
lassign [dict get $::outline core] core_left core_bottom core_right core_top
set side_layer [size lane side_pin_layer]
set edge_layer [size lane edge_pin_layer]
set pin_depth 0.48

# Link and fill buses
# Each output sits at the height of its input, so that the feed-through runs straight across the lane.
set through {}
foreach name {valid lane ctrl last data} {
  lappend through {*}[bus_bits link_in_$name*]
}
foreach name {valid lane table addr data} {
  lappend through {*}[bus_bits fill_in_$name*]
}
set side_tracks [free_tracks lane $side_layer [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}] $core_bottom]
foreach {input y} [spread [lreverse $through] $side_tracks] {
  set output [string map {_in_ _out_} $input]
  place_pin -pin_name $input -layer $side_layer -location [list $die_left $y] \
    -pin_size [list $pin_depth 0.032] -force_to_die_boundary
  place_pin -pin_name $output -layer $side_layer -location [list $die_right $y] \
    -pin_size [list $pin_depth 0.032] -force_to_die_boundary
}

# North edge: clock in the middle, control and status around it
set centre [expr {($die_left + $die_right) / 2}]
set north [list {*}[bus_bits stat_*] core_rst_n {*}[bus_bits lane_id*] \
  core_clk scan_en scan_mode {*}[bus_bits scan_in*] {*}[bus_bits scan_out*]]
set north_tracks [free_tracks lane $edge_layer [expr {$centre - 12}] [expr {$centre + 12}] $core_left]
foreach {name x} [spread $north $north_tracks] {
  place_pin -pin_name $name -layer $edge_layer -location [list $x $die_top] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

# South edge: token beat and credit, over the middle of the lane
set south [list tok_credit tok_valid {*}[bus_bits tok_count*] {*}[bus_bits tok_data*]]
set south_tracks [free_tracks lane $edge_layer [expr {$centre - 40}] [expr {$centre + 40}] $core_left]
foreach {name x} [spread $south $south_tracks] {
  place_pin -pin_name $name -layer $edge_layer -location [list $x $die_bottom] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}
