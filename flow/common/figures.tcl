# Figures of a placed database at the slow corner: slack, cells, utilization and Vt shares

set database $::env(FIGURES_DB)
set level $::env(FLOW_LEVEL)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7

# Slow corner views
foreach vt {LVT RVT SLVT} {
  foreach library [lsort [glob $libraries/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $library
  }
}
foreach library [glob $libraries/fakeram_256x64.lib $libraries/fakeram7_256x32.lib $libraries/fakeram_256x128.lib] {
  read_liberty $library
}
if {$level eq "top"} {
  read_liberty $::env(LANE_SLOW_LIB)
}

read_db $database
read_sdc [file rootname $database].sdc
source flow/common/parasitics.tcl
estimate_parasitics -placement

# Cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# Timing
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set total_negative [sta::total_negative_slack_cmd max]

set figures [dict create \
  database $database \
  wns_ps [format %.1f [expr {min(0.0, $setup_slack * 1e12)}]] \
  tns_ps [format %.1f [expr {$total_negative * 1e12}]] \
  worst_setup_ps [format %.1f [expr {$setup_slack * 1e12}]] \
  worst_hold_ps [format %.1f [expr {$hold_slack * 1e12}]] \
  cells $cells \
  taps $taps \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_area_um2 [format %.1f $core_area] \
  utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  lvt_pct [format %.1f [expr {100.0 * [dict get $vt_count L] / max(1, $cells)}]] \
  rvt_pct [format %.1f [expr {100.0 * [dict get $vt_count R] / max(1, $cells)}]] \
  slvt_pct [format %.1f [expr {100.0 * [dict get $vt_count SL] / max(1, $cells)}]]]

set output [open $::env(FIGURES_OUT) w]
puts $output "\{"
set entries {}
dict for {name value} $figures {
  if {[string is double -strict $value]} {
    lappend entries "  \"$name\": $value"
  } else {
    lappend entries "  \"$name\": \"$value\""
  }
}
puts $output [join $entries ",\n"]
puts $output "\}"
close $output

# Worst paths, for the RTL's owners
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
