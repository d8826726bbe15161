# infl_lane macro placement, sourced by the macro placement step

source flow/common/sizes.tcl

lassign [dict get $::outline core] core_left core_bottom core_right core_top
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set literal [instances_of fakeram_256x64]
set distance [instances_of fakeram7_256x32]
set copies [llength $literal]
if {$copies < 4 || $copies % 2 != 0 || [llength $distance] != 2} {
  error "expected an even number of fakeram_256x64 (4 to 8) and 2 fakeram7_256x32, found $copies and [llength $distance]"
}

set literal_master [[ord::get_db] findMaster fakeram_256x64]
set literal_width [expr {[$literal_master getWidth] / double($dbu)}]
set literal_height [expr {[$literal_master getHeight] / double($dbu)}]
set distance_master [[ord::get_db] findMaster fakeram7_256x32]
set distance_width [expr {[$distance_master getWidth] / double($dbu)}]

# Literal/length copies, half in a column on each side edge
# The kit puts every pin on the macro's west edge, so the west column is mirrored to face east.
set gap [size lane macro_gap_um]
set per_column [expr {$copies / 2}]
set column_height [expr {$per_column * $literal_height + ($per_column - 1) * $gap}]
set column_bottom [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2}]
set east_left [expr {$core_right - $literal_width}]
for {set row 0} {$row < $per_column} {incr row} {
  set y [expr {$column_bottom + ($per_column - 1 - $row) * ($literal_height + $gap)}]
  place_macro -macro_name [lindex $literal $row] -location [list $core_left $y] -orientation MY
  place_macro -macro_name [lindex $literal [expr {$row + $per_column}]] -location [list $east_left $y] -orientation R0
}

# Distance copies, back to back in the middle near the south edge
set centre [expr {($core_left + $core_right) / 2}]
set distance_bottom [expr {$core_bottom + [size lane distance_above_core_um]}]
place_macro -macro_name [lindex $distance 0] -location [list [expr {$centre - $distance_width}] $distance_bottom] -orientation R0
place_macro -macro_name [lindex $distance 1] -location [list $centre $distance_bottom] -orientation MY

# Keep-outs
# The tapcell step cuts rows for the halo on every side. The pin side gets a wider hard blockage,
# so that the 139 pins on M4 can escape before the decode logic starts.
set pin_side [expr {round([size lane pin_side_halo_um] * $dbu)}]
foreach name [concat $literal $distance] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $pin_side}] [$box yMax]
  } else {
    odb::dbBlockage_create $block [expr {[$box xMin] - $pin_side}] [$box yMin] [$box xMin] [$box yMax]
  }
}
