# catalina_infl pin placement, sourced by the floorplan step after the tracks are made

source flow/common/sizes.tcl
source flow/common/pins.tcl

lassign [dict get $::outline die] die_left die_bottom die_right die_top
lassign [dict get $::outline core] core_left core_bottom core_right core_top
lassign [dict get $::outline region] region_left region_bottom region_right region_top
set ::pin_depth 0.48

proc place_edge_pin {name layer x y} {
  if {$layer eq "M5"} {
    set size [list 0.024 $::pin_depth]
  } else {
    set size [list $::pin_depth 0.032]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Fetch interface, clocks and resets on the north edge over the top region
# The core clock enters in the middle of the die, where its trunk in the north strip starts. The core
# reset enters over the channel between lanes 1 and 2: it gates the token ports under every lane, and
# its tree runs straight down that channel to them (flow/top/strips.tcl).
set north [list {*}[bus_bits fetch_valid] {*}[bus_bits fetch_ready] {*}[bus_bits fetch_stream*] \
  {*}[bus_bits fetch_config] {*}[bus_bits fetch_last] {*}[bus_bits fetch_data*] \
  fabric_clk fabric_rst_n]
set north_tracks [free_tracks top M5 [expr {$region_left + 4}] [expr {$region_right - 4}] $core_left]
foreach {name x} [spread $north $north_tracks] {
  place_edge_pin $name M5 $x $die_top
}
set middle_tracks [free_tracks top M5 [expr {($die_left + $die_right) / 2}] [expr {($die_left + $die_right) / 2 + 3}] $core_left]
place_edge_pin core_clk M5 [lindex $middle_tracks 0] $die_top
set channel_left [expr {[lindex [dict get $::outline lanes] 1 0] + [lindex [dict get $::outline lane_size] 0]}]
set channel_tracks [free_tracks top M5 [expr {$channel_left + 2.5}] [expr {$channel_left + 4}] $core_left]
place_edge_pin core_rst_n M5 [lindex $channel_tracks 0] $die_top

# Token ports on the south edge, each straight under its lane's pin
set lane_master [[ord::get_db] findMaster infl_lane]
if {$lane_master eq "NULL"} {
  error "no infl_lane master; the lane's abstract must be read first"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach index {0 1 2 3} {
  set lane_x [lindex [dict get $::outline lanes] $index 0]
  foreach name [list {*}[bus_bits tok${index}_valid] {*}[bus_bits tok${index}_count*] \
      {*}[bus_bits tok${index}_data*] {*}[bus_bits tok${index}_credit]] {
    set lane_pin [string map [list tok${index}_ tok_] $name]
    set shape [lindex [[$lane_master findMTerm $lane_pin] getMPins] 0]
    set box [lindex [$shape getGeometry] 0]
    set x [expr {$lane_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_edge_pin $name M5 $x $die_bottom
  }
}

# Scan on the west edge, level with the top region
set west [list scan_en scan_mode {*}[bus_bits scan_in*] {*}[bus_bits scan_out*]]
set west_tracks [free_tracks top M6 [expr {$region_bottom + 4}] [expr {$region_top - 4}] $core_bottom]
foreach {name y} [spread $west $west_tracks] {
  place_edge_pin $name M6 $die_left $y
}
