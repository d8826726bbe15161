# infl_lane power grid

source flow/common/sizes.tcl

proc straps {grid layer key} {
  set plan [size lane power $key]
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $plan width_um] \
    -spacing [dict get $plan spacing_um] -pitch [dict get $plan pitch_um] -offset [dict get $plan offset_um]
}

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the block's supply pins on M6
set rail [size lane power rail_width_um]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail -followpins
add_pdn_stripe -grid core -layer M2 -width $rail -followpins
straps core M5 m5
straps core M6 m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Each macro gets its own M5 straps over its M4 rails, at a closer pitch than the core grid,
# because the table reads draw most of the lane's current.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
straps sram M5 macro_m5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
