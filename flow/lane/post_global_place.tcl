# After global placement: link capture registers beside their ports, then scan stitching

# Link capture registers
# The placer put each link_in_data register 57 to 89 um from its port, on the far side of the lane,
# where it hangs on the feed-through wire to the east edge with a 90 ps slew at D. Nine ports missed
# setup by up to 10.2 ps at SS (lane-eco-02), and the flat path into lane 3 by 23.9 ps. Each register
# now goes to the first rows past the west macro column, level with its port, so that D branches off
# the feed-through next to the input buffer. The legalizer finds the sites.
source flow/common/sizes.tcl
set block [ord::get_db_block]
set lane_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set column_edge 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $lane_middle} {
    set column_edge [expr {max($column_edge, [$box xMax])}]
  }
}
if {$column_edge == 0} {
  error "link registers: no macro in the west half of the lane"
}
set dbu [$block getDefUnits]
set target_x [expr {$column_edge + round([size lane pin_side_halo_um] * $dbu) + round(0.54 * $dbu)}]

# The port buffer goes there too, and the register beside it
set moved 0
foreach port [$block getBTerms] {
  if {![string match link_in_data* [$port getName]]} continue
  set port_box [$port getBBox]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  foreach term [[$port getNet] getITerms] {
    set buffer [$term getInst]
    if {![$term isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} continue
    $buffer setLocation $target_x $port_y
    # A placement buffer can stand between, on the branch that leaves the feed-through
    set nets [list [[$buffer findITerm Y] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal]} continue
        if {[[$inst getMaster] isSequential]} {
          $inst setLocation [expr {$target_x + [[$buffer getMaster] getWidth]}] $port_y
          incr moved
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
          if {[llength [$next getBTerms]] == 0} {
            $inst setLocation $target_x $port_y
            lappend nets $next
          }
        }
      }
    }
  }
}
if {$moved != 128} {
  error "link registers: moved $moved registers, expected one for each of the 128 link_in_data ports"
}
utl::info FLW 922 [format "Link registers: %d moved to x %.2f um, level with their ports." $moved [expr {$target_x / double($dbu)}]]

source flow/common/scan_stitch.tcl
