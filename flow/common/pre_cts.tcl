# Before the clock tree

# SRAM clock pins
# The tree builder puts macros on a tree of their own, balanced apart from the registers that they
# talk to. Their clock pins come off the net here and go onto the register tree afterwards.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [$pin getNet]

  set registers {}
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if {[$master isBlock] || [$sink isOutputSignal] || [string match ICG* [$master getName]]} continue
    lappend registers [[$sink getInst] getName] [[$sink getMTerm] getName]
  }
  dict set ::sram_clocks [$inst getName] [list [$net getName] $registers]
  $pin disconnect
}
utl::info FLW 902 "Clock pins of [dict size $::sram_clocks] SRAMs taken off the tree."

# Lane clock pins (top level)
# The lanes get their clock from a trunk of their own in the north strip, built after the tree, so
# the tree builder neither balances the top's registers to the lanes' insertion delay nor clusters
# the lanes with the clock gates.
set ::lane_clocks {}
if {$::env(FLOW_LEVEL) eq "top"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm core_clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict set ::lane_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
  utl::info FLW 903 "Clock pins of [dict size $::lane_clocks] lanes taken off the tree."
}
