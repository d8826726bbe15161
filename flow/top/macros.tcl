# catalina_infl macro placement: the four lanes and the input buffers

source flow/common/sizes.tcl

lassign [dict get $::outline region] region_left region_bottom region_right region_top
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

# Lanes in one row between the strips, lane 0 next to the top region
foreach index {0 1 2 3} {
  lassign [lindex [dict get $::outline lanes] $index] x y
  place_macro -macro_name u_lane$index -location [list $x $y] -orientation R0 -exact
  [$block findInst u_lane$index] setPlacementStatus FIRM
}

# Input buffers in one row along the region's north edge, in two facing pairs
set buffers [instances_of fakeram_256x128]
if {[llength $buffers] != 4} {
  error "expected 4 fakeram_256x128, found [llength $buffers]"
}
set master [[ord::get_db] findMaster fakeram_256x128]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set pair_gap [size top buffer_pair_gap_um]
set pair_width [expr {2 * $width + $pair_gap}]
set spacing [expr {($region_right - $region_left - 2 * $pair_width) / 3}]
set y [expr {$region_top - $height}]
foreach pair {0 1} {
  set left [expr {$region_left + $spacing + $pair * ($pair_width + $spacing)}]
  place_macro -macro_name [lindex $buffers [expr {2 * $pair}]] -location [list $left $y] -orientation MY
  place_macro -macro_name [lindex $buffers [expr {2 * $pair + 1}]] \
    -location [list [expr {$left + $width + $pair_gap}] $y] -orientation R0
}

# Keep-outs
# The tapcell step cuts rows for the halo on every side. The pin side of each buffer gets a wider hard
# blockage, so that its 267 pins on M4 can escape.
set pin_side [expr {round([size top pin_side_halo_um] * $dbu)}]
foreach name $buffers {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $pin_side}] [$box yMax]
  } else {
    odb::dbBlockage_create $block [expr {[$box xMin] - $pin_side}] [$box yMin] [$box xMin] [$box yMax]
  }
}
