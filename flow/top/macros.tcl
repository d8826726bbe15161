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
# Each pair faces across a wide column of logic, so that its 530 pins escape into cells beside them
# and not into a narrow gap. The pairs' inner buffers stand back to back, and a narrow column on the
# east side leaves room for the link to lane 0. Every buffer is also flipped upside down, because the
# kit puts clock, address and enables at the macro's top end: flipped, they sit at its south end beside
# the stream control, and the clock pin gets a short leaf wire (upright, the buffers were clocked up
# to 140 ps after the median register, top-route-03).
set buffers [instances_of fakeram_256x128]
if {[llength $buffers] != 4} {
  error "expected 4 fakeram_256x128, found [llength $buffers]"
}
set master [[ord::get_db] findMaster fakeram_256x128]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set site [size grid site_um]
set back_gap [expr {2 * [size top halo_um]}]
set east_column [size top region_east_column_um]
set column [expr {floor(($region_right - $region_left - 4 * $width - $back_gap - $east_column) / 2 / $site) * $site}]
set y [expr {$region_top - $height}]
set left $region_left
foreach index {0 1 2 3} orient {R180 MX R180 MX} {
  place_macro -macro_name [lindex $buffers $index] -location [list $left $y] -orientation $orient
  set left [expr {$left + $width + ($index % 2 == 0 ? $column : $back_gap)}]
}

# Keep-outs
# The tapcell step cuts rows for the halo on every side. The pin side of each buffer gets a wider hard
# blockage, so that its 267 pins on M4 can escape.
set pin_side [expr {round([size top pin_side_halo_um] * $dbu)}]
foreach name $buffers {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $pin_side}] [$box yMax]
  } else {
    odb::dbBlockage_create $block [expr {[$box xMin] - $pin_side}] [$box yMin] [$box xMin] [$box yMax]
  }
}

# Status registers
# They sample the lanes' status pins, which sit on the lanes' north edges, so the placer would spread
# them along the north strip, far from the top's clock tree, where they got the clock 80 ps after the
# rest of the top. A fence at the region's north-east corner keeps them on the region's tree.
set fence_size [size top status_fence_um]
set fence [odb::dbRegion_create $block status_registers]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [expr {round(($region_right - $fence_size) * $dbu)}] \
  [expr {round(($region_top - $fence_size) * $dbu)}] [expr {round($region_right * $dbu)}] [expr {round($region_top * $dbu)}]
set members 0
foreach inst [$block getInsts] {
  if {[string match {stat_*} [$inst getName]]} {
    $fence addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no status registers for the fence"
}
utl::info FLW 906 "Status registers: $members fenced at the region's north-east corner."
