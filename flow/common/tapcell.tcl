# Rows, end caps and well taps
# Rows stop at each macro's halo and also at the hard blockages that keep a macro's pin side clear.
# tapcell cuts rows for macros only, so the blockages are cut here first.

set block [ord::get_db_block]
set tap $::env(TAP_CELL_NAME)
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} continue
    if {[$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} continue

    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$row_box yMin]
    set left [$row_box xMin]
    set right [$row_box xMax]
    odb::dbRow_destroy $row

    set left_sites [expr {([$box xMin] - $left) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $left_sites $site_width
    }
    set start [expr {$left + (([$box xMax] - $left + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($right - $start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x 0 -halo_width_y 0
