# After global placement: scan stitching, then the strips opened again

source flow/common/scan_stitch.tcl

# Temporary blockages, pinned strip cells and kept reset trees from flow/top/strips.tcl
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
  if {[odb::dbBoolProperty_find $blockage strip_blockage] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
if {$lifted != 5} {
  error "strips: expected 5 strip blockages, found $lifted"
}
set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
set freed 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ([string match token_reset_* [$net getName]] || [string match lane_reset_* [$net getName]])} {
    $net setDoNotTouch 0
    incr freed
  }
}
if {$freed != 11} {
  error "strips: expected 11 reset tree nets, found $freed"
}
utl::info FLW 911 "Strips: $lifted blockages lifted, $released strip cells and $freed reset tree nets free to change."
