# catalina_infl power grid

source flow/common/sizes.tcl

lassign [dict get $::outline core] core_left core_bottom core_right core_top
lassign [dict get $::outline bump_origin] bump_x bump_y

proc straps {grid layer key args} {
  set plan [size top power $key]
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $plan width_um] \
    -spacing [dict get $plan spacing_um] -pitch [dict get $plan pitch_um] {*}$args
}

# Offset of a VDD and VSS pair whose middle falls on every bump column or row, and halfway between.
# pdngen measures the offset to the middle of the first strap.
proc under_bumps {key bump start} {
  set plan [size top power $key]
  set pitch [dict get $plan pitch_um]
  set first [expr {$bump - ([dict get $plan width_um] + [dict get $plan spacing_um]) / 2.0 - $start}]
  return [expr {fmod($first + 10 * $pitch, $pitch)}]
}

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid of the top region and the strips, then the upper layers over the whole block
set rail [size top power rail_width_um]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail -followpins
add_pdn_stripe -grid core -layer M2 -width $rail -followpins
straps core M5 m5 -offset [dict get [size top power m5] offset_um]
straps core M6 m6 -offset [dict get [size top power m6] offset_um]
straps core M7 m7 -offset [dict get [size top power m7] offset_um]
straps core M8 m8 -offset [under_bumps m8 $bump_y $core_bottom] -starts_with POWER
straps core M9 m9 -offset [under_bumps m9 $bump_x $core_left] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays above M6 break the deck's cut spacing, so each connection up there has a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes: the M7 straps land on each lane's M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells infl_lane -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Input buffers, each with its own M5 straps over its M4 rails
# The halo is the rows' own. At 1.0 um it also took the standard cell grid's vias off the first rail
# beyond each buffer, and the fetch clock buffers on that rail above the middle pair hung 20 um from
# the nearest feed (12 mV of VDD at a trial of the denser grid on top-route-12).
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
straps buffers M5 macro_m5 -offset [dict get [size top power macro_m5] offset_um]
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
