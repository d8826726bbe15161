# Boxes of a database for its picture: one line of kind and corners (um) for each instance, blockage and pin

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set output [open $::env(PICTURE_BOXES) w]

proc line {output kind box dbu} {
  puts $output [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

line $output die [$block getDieArea] $dbu
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {_SL$} $name]} {
    set kind slvt
  } elseif {[regexp {_L$} $name]} {
    set kind lvt
  } else {
    set kind rvt
  }
  line $output $kind [$inst getBBox] $dbu
}
foreach blockage [$block getBlockages] {
  line $output blockage [$blockage getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    line $output pin [$pin getBBox] $dbu
  }
}
close $output
