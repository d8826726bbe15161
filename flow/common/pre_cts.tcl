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
