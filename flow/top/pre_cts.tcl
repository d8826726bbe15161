# Before the top's clock tree

source flow/common/pre_cts.tcl

# Clock gates beside their registers
# The placer leaves a clock gate beside its enable logic, and the tree builder roots the gated branch
# at the centre of the registers. At global route of top-route-05, the fetch FIFO's entry gates
# (ICGx1) drove up to 16 fF of wire to that root, 160 ps with a 245 ps slew, and the entries were
# clocked up to 208 ps after the registers that feed them. Every gate now moves to the centre of its
# sinks, and legalization after the tree puts it on a site. Its enable has most of a cycle to spare.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks < 2} continue
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  incr moved
}
utl::info FLW 912 "Clock gates: $moved moved to the centre of their sinks."
