# Scan chains stitched by location, after global placement
# Every chain stays in one clock domain, so no lockup latch is needed.

set block [ord::get_db_block]

proc ::scan_is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[string match BUF* [$master getName]] || [string match INV* [$master getName]]}]
}

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::scan_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that clocks a register, through buffers, inverters and clock gates
proc ::scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [::scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[::scan_is_buffer $inst]} {
      set net [[::scan_input_pin $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Remove a tie cell that drives nothing any more
proc ::scan_drop_if_idle {net} {
  if {$net eq "NULL"} return
  set driver [::scan_driver $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# Registers by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [::scan_clock_root [$inst findITerm CLK]]
  set box [$inst getBBox]
  dict lappend domains $root [list [$box xMin] [$box yMin] $inst [[[$inst findITerm CLK] getNet] getName]]
}

set plan {}
foreach word $::env(SCAN_CHAINS) {
  if {[string is integer -strict $word]} {
    dict lappend plan $clock $word
  } else {
    set clock $word
  }
}
foreach root [dict keys $domains] {
  if {![dict exists $plan $root]} {
    error "scan flops clocked from '$root', which SCAN_CHAINS does not name: [[lindex [dict get $domains $root] 0 2] getName]"
  }
}

# Order of one chain: the registers behind one clock gate stay together, so that the chain crosses
# between gated branches of the tree, whose arrivals differ, as seldom as it can. The groups follow
# each other from west to east, and each group runs south or north in turn.
proc ::scan_order {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend centres [list [expr {$sum / [llength $members]}] $net]
  }
  set order {}
  set north 0
  foreach centre [lsort -integer -index 0 $centres] {
    set members [dict get $groups [lindex $centre 1]]
    if {$north} {
      lappend order {*}[lsort -integer -increasing -index 1 $members]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $members]
    }
    set north [expr {!$north}]
  }
  return $order
}

dict for {clock chains} $plan {
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  set count [llength $chains]
  set total [llength $flops]

  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set order [::scan_order [lrange $flops $first $last]]

    # Scan input, after the port buffer where there is one
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set source [$scan_in getNet]
    set loads [$source getITerms]
    if {[llength $loads] == 1 && [::scan_is_buffer [[lindex $loads 0] getInst]]} {
      set source [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }

    foreach entry $order {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $source
      set output [$inst findITerm QN]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $source
      }
    }

    # Scan output, through the port buffer where there is one
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    set driver [::scan_driver $port_net]
    if {$driver ne "" && [::scan_is_buffer [$driver getInst]]} {
      set buffer_input [::scan_input_pin [$driver getInst]]
      set old [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $source
      ::scan_drop_if_idle $old
    } else {
      # A port that was tied low has no buffer yet, and sign-off wants one at every switching port
      set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
      set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
      lassign [lindex $order end] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $scan_out disconnect
      ::scan_drop_if_idle $port_net
      set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
      $scan_out connect $port_net
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $port_net
    }
    utl::info FLW 901 "Scan chain $chain on $clock: [llength $order] flops, from [[lindex $order 0 2] getName] to [[lindex $order end 2] getName]."
  }
}

# Supplies of the new port buffers
global_connect
