# Pin placement helpers, shared by the levels

# Track positions on one layer of a level, clear of that layer's supply straps
proc free_tracks {level layer low high strap_start} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }

  # pdngen puts the middle of the first strap at the offset, and its partner one width and one spacing on
  set straps [size $level power [string tolower $layer]]
  set width [dict get $straps width_um]
  set pitch [dict get $straps pitch_um]
  set first [expr {$strap_start + [dict get $straps offset_um] - $width / 2.0}]
  set pair [expr {2 * $width + [dict get $straps spacing_um]}]
  set clearance 0.1

  set free {}
  foreach dbu $positions {
    set position [expr {$dbu / 1000.0}]
    if {$position < $low || $position > $high} continue
    set phase [expr {fmod($position - $first + 10 * $pitch, $pitch)}]
    if {$phase > $pitch - $clearance || $phase < $pair + $clearance} continue
    lappend free $position
  }
  return $free
}

# Names spread evenly over the tracks, in the order given, as a list of name and position
proc spread {names tracks} {
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "[llength $tracks] free tracks for $count pins"
  }
  set step [expr {double([llength $tracks]) / $count}]
  set placed {}
  for {set index 0} {$index < $count} {incr index} {
    lappend placed [lindex $names $index] [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
  }
  return $placed
}

# Port names of a bus, in bit order
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports -quiet $pattern] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}
