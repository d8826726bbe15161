# Strips and channels before global placement
# In top-route-04 the placer spread the region's logic along both strips, up to the far end of the die:
# 425 cells and the core reset synchronizer in the north strip, 76 flops under lane 0 in the south
# strip. Their nets then shared the eight-row south strip with the token ports and the north strip
# with the clock trunk, and detailed routing was slowest exactly there. The token port cells and the
# lanes' tie cells are therefore placed here under their pins, and the strips and channels east of the
# region are blocked while the placer runs. flow/top/post_global_place.tcl lifts both afterwards, so
# that repair, the clock tree and hold repair can still put buffers there.

source flow/common/sizes.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign [dict get $::outline core] core_left core_bottom core_right core_top
lassign [dict get $::outline south_strip] south_left south_bottom south_right south_top
lassign [dict get $::outline north_strip] north_left north_bottom north_right north_top
set lanes [dict get $::outline lanes]
lassign [dict get $::outline lane_size] lane_width lane_height
set site [size grid site_um]
set row [size grid row_um]

proc pin_point {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Token port gates and lane ties
# A cell belongs to a strip when it drives a token port, or when it is a tie cell that drives a token
# port or a lane pin. It goes under (or over) that pin, on one of the strip's first four rows in turn.
set placed 0
set strip_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set point {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set token_port 0
    foreach bterm [$net getBTerms] {
      if {[string match tok* [$bterm getName]]} {
        set token_port 1
      }
    }
    if {$token_port || ([string match TIE* [$master getName]] && [llength [$net getBTerms]] == 0)} {
      set point [pin_point $net]
    }
  }
  if {$point eq {}} continue
  lassign $point x y
  set x_um [expr {floor($x / double($dbu) / $site) * $site}]
  if {$y / double($dbu) < ($core_bottom + $core_top) / 2} {
    set y_um [expr {$south_bottom + ($placed % 4) * $row}]
  } else {
    set y_um [expr {$north_top - (1 + $placed % 4) * $row}]
  }
  $inst setLocation [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}]
  $inst setPlacementStatus FIRM
  dict set strip_cells [$inst getName] 1
  incr placed
}
if {$placed == 0} {
  error "strips: no token port or lane tie cells found"
}

# Token reset tree
# core_rst_n gates the token ports directly (interface, Resets). Left to the repair steps, it became
# a chain of buffers along the south strip, 157 ps over its one-period bound to tok3_data after the
# tree (top-route-06). It now enters over the channel between lanes 1 and 2, a buffer under the pin
# drives one at the channel's foot, and that one drives a buffer at the middle of each lane's strip.
# The tree's nets are kept from the placer's timing repair, whose buffers the placer then moved: one
# pair ended at the west end of the die, on the way to lane 3 (top-route-07, first try). The buffers
# themselves stay free, because repair can't buffer a net with a kept load.
# flow/top/post_global_place.tcl frees the nets again.
proc strip_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus FIRM
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}
set reset_net [[$block findBTerm core_rst_n] getNet]
set gates {}
foreach term [$reset_net getITerms] {
  if {[dict exists $strip_cells [[$term getInst] getName]]} {
    lappend gates $term
  }
}
if {[llength $gates] == 0} {
  error "strips: core_rst_n reaches no token port gate"
}
set reset_pin [[$block findBTerm core_rst_n] getBBox]
set channel_x [expr {floor(([$reset_pin xMin] / double($dbu) - 0.6) / $site) * $site}]
set root [strip_buffer token_reset_root BUFx16f_ASAP7_75t_L $channel_x [expr {$north_top - 2 * $row}] $reset_net]
set trunk [strip_buffer token_reset_trunk BUFx16f_ASAP7_75t_L $channel_x [expr {$south_bottom + 4 * $row}] $root]
foreach index {0 1 2 3} {
  set lane_left [lindex $lanes $index 0]
  set lane_right [expr {$lane_left + $lane_width}]
  set middle [expr {floor(($lane_left + $lane_width / 2) / $site) * $site}]
  set branch [strip_buffer token_reset_lane$index BUFx12f_ASAP7_75t_L $middle [expr {$south_bottom + 5 * $row}] $trunk]
  foreach term $gates {
    set x [expr {[lindex [$term getAvgXY] 1] / double($dbu)}]
    if {$x >= $lane_left - 3.0 && $x < $lane_right + 3.0} {
      $term disconnect
      $term connect $branch
    }
  }
}
foreach term $gates {
  if {[$term getNet] eq $reset_net} {
    error "strips: token port gate [[$term getInst] getName] lies under no lane"
  }
}

# Lane reset tree
# The region's synchronized core reset reaches every lane's core_rst_n pin in one cycle, up to 400 um
# away, and each lane takes 284 ps of it for its own tree. A buffer at the region's north-east corner
# drives one over each lane's pin in the north strip.
set lane_pins {}
foreach index {0 1 2 3} {
  set term [[$block findInst u_lane$index] findITerm core_rst_n]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "strips: u_lane$index has no core_rst_n net"
  }
  lappend lane_pins $term
}
set lane_source [[lindex $lane_pins 0] getNet]
lassign [dict get $::outline region] region_left region_bottom region_right region_top
set lane_trunk [strip_buffer lane_reset_trunk BUFx16f_ASAP7_75t_L \
  [expr {floor(($region_right - 2.0) / $site) * $site}] [expr {$north_top - 3 * $row}] $lane_source]
foreach index {0 1 2 3} term $lane_pins {
  if {[$term getNet] ne $lane_source} {
    error "strips: the lanes' core_rst_n pins are not on one net"
  }
  set x [expr {floor(([lindex [$term getAvgXY] 1] / double($dbu) - 0.6) / $site) * $site}]
  set branch [strip_buffer lane_reset_$index BUFx12f_ASAP7_75t_L $x [expr {$north_top - 3 * $row}] $lane_trunk]
  $term disconnect
  $term connect $branch
}

global_connect
foreach net [$block getNets] {
  if {[string match token_reset_* [$net getName]] || [string match lane_reset_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Nets from lane to lane
# A lane's output buffer drives the next lane's input buffer across a channel of 6 um, and no cell of the
# top belongs on that net. With a 30 ps slew limit in the lane's view, the placement step's repair put
# buffers on these nets at the run of 52f391f: one between lanes 0 and 1 landed 120 um west of lane 0's
# east edge, in the top region, and its wire to lane 1 had 469 ps of slew and 156 ps of delay (-128.9
# ps at global route into lane 3's link capture). So they are left alone.
set lane_nets 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0} continue
  set terms [$net getITerms]
  if {[llength $terms] < 2} continue
  set between 1
  foreach iterm $terms {
    if {![[[$iterm getInst] getMaster] isBlock] || [[[$iterm getInst] getMaster] getName] ne "infl_lane"} {
      set between 0
      break
    }
  }
  if {$between} {
    $net setDoNotTouch 1
    incr lane_nets
  }
}
if {$lane_nets == 0} {
  error "Strips: no net runs from lane to lane"
}
utl::info FLW 929 "Strips: $lane_nets nets from lane to lane are left alone by repair."

# Blockages east of the region: both strips and the channels between the lanes
proc block_box {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDefUnits]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  odb::dbBoolProperty_create $blockage strip_blockage 1
}
set lane0_left [lindex $lanes 0 0]
block_box $lane0_left $south_bottom $core_right $south_top
block_box $lane0_left $north_bottom $core_right $north_top
foreach index {1 2 3} {
  set left [expr {[lindex $lanes [expr {$index - 1}] 0] + $lane_width}]
  set right [lindex $lanes $index 0]
  block_box $left $core_bottom $right $core_top
}
utl::info FLW 910 "Strips: $placed port and tie cells placed under their pins, [llength $gates] token gates and 4 lanes on reset trees, strips and channels east of the region blocked."
