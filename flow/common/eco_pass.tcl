# One ECO pass on a routed database (flow/common/eco.tcl runs the passes)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set start [clock seconds]
set pass $::env(ECO_PASS)
set stem 5_4_eco_pass$pass

read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/common/net_names.tcl
set renamed [rename_nets_like_instances $block]
utl::info FLW 915 "ECO: $renamed nets renamed apart from the instances of their names"

# Trunk nets
# Their non-default rules come off before routing (below), so the first pass lists them for the passes
# after it. Without the list the second pass took the trunk's buffers for leaf cells and moved them onto
# rail feeds, and their rerouted wires cost up to 7 ps of clock skew and 4 ps of hold at FF (top-eco-03).
set trunk_file $results/5_4_eco_trunk_nets.txt
set ::trunk_nets {}
if {$pass == 1} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set ::trunk_nets [$net getName] 1
    }
  }
  set channel [open $trunk_file w]
  puts $channel [join [dict keys $::trunk_nets] "\n"]
  close $channel
} else {
  set channel [open $trunk_file]
  foreach name [split [string trim [read $channel]] "\n"] {
    dict set ::trunk_nets $name 1
  }
  close $channel
}
if {[dict size $::trunk_nets] == 0} {
  error "ECO: no trunk nets in the database or in $trunk_file"
}
utl::info FLW 924 "ECO: [dict size $::trunk_nets] trunk nets"

source flow/common/eco_figures.tcl

proc clean {figures} {
  if {[dict get $figures electrical] > 0} {
    return 0
  }
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      if {[lindex [dict get $figures $corner $check] 0] < 0} {
        return 0
      }
    }
  }
  return 1
}

# Nets by their pins, with each cell's place and master. VT flavours share one layout in this kit,
# so a VT swap alone keeps the wires.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} layout
      lappend terms "[$inst getName]/[[$term getMTerm] getName] $layout [$inst getOrigin] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Supply rails by their y, each with its x range and the x of every via that feeds it from the straps
# above. The vias between the rail layers themselves don't count.
proc supply_rails {block} {
  set rails {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set layers {}
    set wires {}
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {[$box getWireShapeType] eq "FOLLOWPIN"} {
          dict set layers [[$box getTechLayer] getName] 1
          lappend wires [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    set feeds {}
    foreach via $vias {
      lassign $via bottom top x y
      if {[dict exists $layers $bottom] && ![dict exists $layers $top]} {
        dict lappend feeds $y $x
      }
    }
    set seen {}
    foreach wire [lsort -unique $wires] {
      lassign $wire x_low x_high y_low y_high
      set xs {}
      dict for {y column} $feeds {
        if {$y < $y_low || $y > $y_high} continue
        foreach x $column {
          if {$x >= $x_low && $x <= $x_high} {
            lappend xs $x
          }
        }
      }
      dict lappend rails [expr {($y_low + $y_high) / 2}] [list [$net getName] $x_low $x_high [lsort -integer -unique $xs]]
    }
  }
  return $rails
}

# Clock buffers, inverters, gates and dummy loads: a clock net in, and a clock net or nothing out.
# Cells on the tree's trunk nets stay where they are.
proc clock_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set clocked 0
    set other 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $::trunk_nets [$net getName]]} {
        set other 1
      } elseif {[$term isInputSignal] && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      } elseif {[$term isOutputSignal] && [$net getSigType] ne "CLOCK"} {
        set other 1
      }
    }
    if {$clocked && !$other} {
      lappend cells $inst
    }
  }
  return $cells
}

# Clock cells that sit on a rail end beyond its last feed, with the x that centres each on that feed.
# A clock cell switches every cycle, so at the end of a rail stub fed from one side it made the lane's
# worst drop: a leaf buffer and a dummy load 3.9 um out from the first via, on the row ends beside a
# macro's pin-side blockage, dropped 5.0 mV of VDD against 2 mV anywhere else.
proc rail_end_clock_cells {block rails reach} {
  set found {}
  foreach inst [clock_cells $block] {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set worst 0
    foreach edge [list [$box yMin] [$box yMax]] {
      if {![dict exists $rails $edge]} continue
      foreach rail [dict get $rails $edge] {
        lassign $rail net x_low x_high feeds
        if {$centre < $x_low || $centre > $x_high || [llength $feeds] == 0} continue
        if {$centre < [lindex $feeds 0]} {
          set feed [lindex $feeds 0]
        } elseif {$centre > [lindex $feeds end]} {
          set feed [lindex $feeds end]
        } else {
          continue
        }
        set gap [expr {abs($centre - $feed)}]
        if {$gap > $reach && $gap > $worst} {
          set worst $gap
          dict set found $inst [list $feed $gap]
        }
      }
    }
  }
  return $found
}

proc write_report {file before after lines} {
  set channel [open $file w]
  puts $channel "pass $::env(ECO_PASS) from [file tail $::env(ECO_INPUT)]"
  puts $channel [format "%-6s %-6s %12s %12s %12s %12s" corner check "WNS before" "TNS before" "WNS after" "TNS after"]
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      set row [list $corner $check {*}[dict get $before $corner $check] {*}[dict get $after $corner $check]]
      puts $channel [format "%-6s %-6s %12.2f %12.2f %12.2f %12.2f" {*}$row]
    }
  }
  puts $channel [format "%-13s %12d %25d" "slew/cap/fan" [dict get $before electrical] [dict get $after electrical]]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  set channel [open $::env(ECO_OUTPUT).figures w]
  puts $channel $after
  close $channel
}

proc pass_unchanged {reports stem figures reason} {
  utl::info FLW 912 "ECO: $reason; the routed database passes unchanged."
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  write_report $reports/$stem.rpt $figures $figures [list "$reason: database unchanged" "result: unchanged"]
  exit
}

# Parasitics of the routed wires
# They are extracted in a session of their own, because extract_parasitics rewrites every net's wire.
# On the rewritten wires detailed_route found 570,000 markers in its first pass and then crashed.
set ::env(ECO_DATABASE) $::env(ECO_INPUT)
set ::env(ECO_SPEF) $::env(OBJECTS_DIR)/${stem}_before.spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) flow/common/eco_extract.tcl \
  >& $::env(LOG_DIR)/${stem}_extract.log
read_parasitics $::env(ECO_SPEF)

# Constraints, read after the parasitics as sign-off reads them
# The port budgets count from the register whose clock arrival lies nearest the mean when the SDC is
# read. Read before the parasitics, the worst setup slack came out 4 to 7 ps better than sign-off's;
# read after, within 3 ps.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Long wires into the lanes
# The lane's Liberty views give its input pins no slew limit, so no repair step sees a long wire into
# one. At the top the scan inputs of lanes 1 to 3 hung on single buffers over up to 550 um, with a
# 2.5 ns slew at the pin and 838 ps in the wire (top-route-11 at global route). Where a level holds
# lanes, repair_design below also splits every wire over 200 um: on that database it buffered 22 wires
# with 47 buffers, and the worst of those paths went from -267 ps to +77 ps. The lane holds no lane,
# so its own ECO is unchanged.
set wire_args {}
if {[llength [get_cells -quiet -filter "ref_name == infl_lane"]] > 0} {
  set wire_args [list -max_wire_length 200]
}

set before [figures]
puts "ECO before: $before"

# A clock cell further than this from the nearest feed of its rail end is moved onto the feed
set reach [expr {round(1.0 * $dbu)}]
set rail_ends [rail_end_clock_cells $block [supply_rails $block] $reach]
dict for {inst entry} $rail_ends {
  lassign $entry feed gap
  utl::info FLW 913 [format "ECO: %s sits %.2f um beyond the last feed of its rail end" [$inst getName] [expr {$gap / double($dbu)}]]
}

# Early clock leaves, where the level has a step for them
set early_leaves {}
set clock_step flow/$::env(FLOW_LEVEL)/eco_clock.tcl
if {[file exists $clock_step]} {
  source $clock_step
  set early_leaves [early_clock_leaves]
}

if {[clean $before] && [dict size $rail_ends] == 0 && [llength $early_leaves] == 0} {
  pass_unchanged $reports $stem $before "no violations, no early clock leaf and no clock cell on a rail end"
}

# Port paths to the fast flavour
# Every cell on a port path under the setup margin goes to its SLVT flavour, the capture register too.
# The flavours share one layout, so no wire changes, and on extracted wires the figure after the swap is
# the routed one. Repair leaves these paths alone: the scan registers are outside its cell list, and on
# the lane of dc5794f it left a BUFx6f of the LVT flavour at 47 ps in a 110 ps feed-through. There, on
# the routed pass 1 of lane-eco-08, the swap of 8 cells (3 feed-through buffers and 5 link capture
# registers) took the worst port slack at SS from -5.8 ps to +0.3 ps, with hold unchanged. The step runs
# twice: on the extracted wires before any repair, where it needs no estimate and leaves repair less to
# do, and after the last repair, which makes such buffers. A swap that takes a hold slack through the
# cell below the margin, where it was above, goes back: an SLVT register needs D held longer, and on the
# same lane before its ECO, three link capture registers would have gone from +20 to +27 ps of hold to
# between -3 and +2 ps.
proc hold_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# After a register's swap the incremental update kept a stale worst slack: on lane-eco-08's pass 1 the
# worst setup slack read -1,221 ps where the paths read -5.8 ps, and it stayed so after the swap back.
# So each swap retimes the whole design.
proc swap_and_retime {inst master} {
  $inst swapMaster $master
  sta::delays_invalid
  sta::arrivals_invalid
}

proc fast_port_paths {margin when} {
  set candidates {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    if {![[get_property $end startpoint] is_top_level_port]} continue
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $candidates [$inst getName]]} continue
      if {![regexp {^(.*)_(L|R)$} [[$inst getMaster] getName] -> layout flavour]} continue
      set fast [[ord::get_db] findMaster ${layout}_SL]
      if {$fast eq "NULL"} continue
      dict set candidates [$inst getName] [list $inst [$pin instance] [$inst getMaster] $fast]
    }
  }
  set swapped 0
  dict for {name entry} $candidates {
    lassign $entry inst sta_inst old fast
    set hold_before [hold_through $sta_inst]
    swap_and_retime $inst $fast
    set hold_after [hold_through $sta_inst]
    if {$hold_after < $margin && $hold_after < $hold_before} {
      swap_and_retime $inst $old
      utl::info FLW 926 [format "ECO: %s stays %s: hold through it would go from %.1f to %.1f" $name [$old getName] $hold_before $hold_after]
    } else {
      incr swapped
    }
  }
  utl::info FLW 927 "ECO, $when: $swapped of [dict size $candidates] cells on port paths under the margin went to the SLVT flavour"
  return [list $swapped [dict size $candidates]]
}

set margin [sta::time_sta_ui 5e-12]
set fast_before [fast_port_paths $margin "on the routed wires"]

remove_fillers
set old_pins [net_pins $block]
set old_masters {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]
}

# Incremental global routing
# Only the nets that change get new parasitics, from their global routes; the rest keep the
# extracted ones. estimate_parasitics -global_routing would replace the extraction on every net.
# The stored guides are loaded by grt::have_routes first: -start_incremental alone leaves them unjoined
# to the pins, and the resizer then stops with RSZ-0074.
# A later pass estimates changed nets from placement instead. The guides that the pass before it
# stored don't follow its changes, so the resizer found a route to one of two pins on such a net and
# stopped (RSZ-0074, lane, second pass), and global_route leaves a routed design as it is. Its routing
# still starts from the stored guides and reroutes the changed nets.
if {![grt::have_routes]} {
  error "ECO: the routed database holds no global-route guides"
}
global_route -start_incremental
set setup_args {}
if {$pass == 1} {
  est::set_parasitics_src global_routing
} else {
  est::set_parasitics_src placement
  # Buffer removal crashed in its slew estimate on such nets (signal 11 in stitchTrees, lane, second pass)
  lappend setup_args -skip_buffer_removal
}
# Setup repair only: hold repair works by inserting delay buffers
set buffering_args {}
if {[info exists ::env(ECO_SKIP_BUFFERING)]} {
  set buffering_args -skip_buffering
}

# Clock cells onto the feeds of their rails
# The legalizer puts each on the nearest free sites to its new place.
proc move_onto_feed {block inst feed} {
  lassign [$inst getLocation] x y
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} break
  }
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[$box xMin] + round(($feed - $width / 2.0 - [$box xMin]) / $site) * $site}] $y
}

set moved {}
dict for {inst entry} $rail_ends {
  move_onto_feed $block $inst [lindex $entry 0]
  dict set moved [$inst getName] 1
}

set leaf_buffers 0
if {[llength $early_leaves] > 0} {
  set leaf_buffers [delay_clock_leaves $early_leaves $pass]
}

# Repair
# The 5 ps margins cover the few ps between this session's slack and sign-off's.
set margin [sta::time_sta_ui 5e-12]
repair_design -slew_margin $::env(SLEW_MARGIN) {*}$wire_args -verbose
repair_timing -setup -setup_margin $margin {*}$setup_args {*}$buffering_args -verbose

# Input paths
# An input buffer at the west edge drives up to 100 um of feed-through wire to its output buffer, and
# the capture register hangs on that wire with a slow slew at D. Repair finds nothing left to size on
# such a path, and hold repair won't delay a net that the feed-through shares. So a register that
# misses setup gets its clock a buffer later, and one that misses hold gets a buffer in front of D,
# where the register's other checks and its distance from the mean clock arrival leave room.
# Sign-off allows port registers 5% of the period (50 ps) from the mean; we keep 27.
set kinds {}
foreach name $::env(CTS_BUF_LIST) {
  set master [[ord::get_db] findMaster $name]
  lappend kinds [list $name [expr {[$master getWidth] * [$master getHeight]}]]
}
set kinds [lmap kind [lsort -real -decreasing -index 1 $kinds] {lindex $kind 0}]
set skew_limit [sta::time_sta_ui 27e-12]

# Port paths under the margin, by register. The path ends die with the next timing update, so the
# registers are taken first.
proc port_misses {min_max margin} {
  set misses {}
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $end endpoint]
    if {![[get_property $end startpoint] is_top_level_port] || [$pin is_top_level_port]} continue
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slack [get_property $end slack]
    if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
      dict set misses $pin $slack
    }
  }
  return $misses
}

# The register's worst slacks: setup at its data inputs, hold there, setup from its outputs, and how
# far its clock arrives after the mean
proc register_slacks {register means} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set figures [dict create setup 1e9 hold 1e9 launch 1e9 late -1e9]
  foreach pin [get_pins -of_objects $register] {
    set term [sta::sta_to_db_pin $pin]
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {corner time} $corners {
          set late [sta::time_sta_ui [expr {$time - [dict get $means $clock $corner]}]]
          dict set figures late [expr {max([dict get $figures late], $late)}]
        }
      }
    } elseif {[$term isInputSignal]} {
      dict set figures setup [expr {min([dict get $figures setup], [get_property $pin slack_max])}]
      dict set figures hold [expr {min([dict get $figures hold], [get_property $pin slack_min])}]
    } else {
      dict set figures launch [expr {min([dict get $figures launch], [get_property $pin slack_max])}]
    }
  }
  return $figures
}

proc buffer_pin {block term name kind} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $kind] $name]
  set source [$term getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [$source getSigType]
  foreach buffer_term [$buffer getITerms] {
    if {[[$buffer_term getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$buffer_term isInputSignal]} {
      $buffer_term connect $source
    } else {
      $buffer_term connect $net
    }
  }
  $term disconnect
  $term connect $net
  $buffer setLocation {*}[[$term getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc unbuffer_pin {block term buffer} {
  set net [$term getNet]
  set source ""
  foreach buffer_term [$buffer getITerms] {
    if {[[$buffer_term getMTerm] getSigType] eq "SIGNAL" && [$buffer_term isInputSignal]} {
      set source [$buffer_term getNet]
    }
  }
  $term disconnect
  $term connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Each kind in turn, strongest first, until the register's own check is met. The last kind that
# keeps every other check stays; with none, the buffer goes again.
proc delay_pin {block register term name kinds means margin skew_limit goal} {
  set buffer [buffer_pin $block $term $name [lindex $kinds 0]]
  set kept ""
  foreach kind $kinds {
    $buffer swapMaster [[ord::get_db] findMaster $kind]
    set figures [register_slacks $register $means]
    set others [list setup launch hold]
    set others [lsearch -all -inline -not $others $goal]
    set fits [expr {[dict get $figures late] <= $skew_limit}]
    foreach check $others {
      if {[dict get $figures $check] < $margin} {
        set fits 0
      }
    }
    if {!$fits} break
    set kept $kind
    if {[dict get $figures $goal] >= $margin} break
  }
  if {$kept eq ""} {
    unbuffer_pin $block $term $buffer
    return ""
  }
  $buffer swapMaster [[ord::get_db] findMaster $kept]
  return "$kept [format %.1f [dict get [register_slacks $register $means] $goal]]"
}

set means {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins clock_means
  dict set means $name $clock_means
}
# A register gets a buffer in front of D only where it misses hold, not where it merely lies under the
# margin. That buffer lengthens the setup path by more than the pass estimates, since the tap wire in
# front of it is estimated from its global route: pass 1 on the lane of 3ac747c buffered three registers
# at +1.2 to +2.6 ps of hold, estimated their setup at 5 ps or more, and they routed to -1.1 to -23.6 ps.
set delayed {}
foreach {min_max goal limit} [list max setup $margin min hold [sta::time_sta_ui 0]] {
  set misses [port_misses $min_max $limit]
  dict for {pin slack} $misses {
    set term [sta::sta_to_db_pin $pin]
    if {$goal eq "setup"} {
      foreach candidate [[$term getInst] getITerms] {
        set net [$candidate getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$candidate isInputSignal]} {
          set term $candidate
        }
      }
    }
    set name eco${pass}_${goal}_[dict size $delayed]
    set result [delay_pin $block [$pin instance] $term $name $kinds $means $margin $skew_limit $goal]
    set label "[get_full_name $pin] [format %.1f $slack]"
    if {$result eq ""} {
      utl::info FLW 914 "ECO: no room for a buffer on $label"
    } else {
      dict set delayed $name "$label -> $result"
    }
  }
}
dict for {name entry} $delayed {
  utl::info FLW 915 "ECO: $name $entry"
}

repair_timing -setup -setup_margin $margin {*}$setup_args {*}$buffering_args -verbose
repair_timing -hold -setup_margin $margin -hold_margin $margin {*}$setup_args -verbose
set fast_after [fast_port_paths $margin "after repair"]
set swapped [expr {[lindex $fast_before 0] + [lindex $fast_after 0]}]

set estimated [figures]
puts "ECO estimated: $estimated"

# Legalize new, resized and moved cells only
proc legalize {block old_masters moved} {
  set locked {}
  set placed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $old_masters $name] || [dict exists $moved $name]
        || [dict get $old_masters $name] ne [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]} {
      incr placed
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $placed
}

set placed [legalize $block $old_masters $moved]

# New clock buffers can land on a rail end too. Those, and moved cells that the legalizer put back,
# get one more move.
set left [rail_end_clock_cells $block [supply_rails $block] $reach]
if {[dict size $left] > 0} {
  dict for {inst entry} $left {
    move_onto_feed $block $inst [lindex $entry 0]
    dict set moved [$inst getName] 1
  }
  set placed [legalize $block $old_masters $moved]
  set left [rail_end_clock_cells $block [supply_rails $block] $reach]
}
dict for {inst entry} $left {
  lassign $entry feed gap
  utl::warn FLW 916 [format "ECO: %s is still %.2f um beyond the last feed of its rail end" [$inst getName] [expr {$gap / double($dbu)}]]
}

# Wires of changed nets
set changed 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq $pins} continue
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Wires of the cells that abut a new, resized or moved one
# detailed_route stopped with DRT-1231 (a pin without access point) on such a neighbour's net, which
# the ECO had left alone, 20 minutes in.
set anew {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && ![dict exists $moved $name]
      && [dict get $old_masters $name] eq [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]} continue
  set box [$inst getBBox]
  dict lappend anew [$box yMin] [list [$box xMin] [$box xMax]]
}
set reach_x [expr {round(0.5 * $dbu)}]
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $anew [$box yMin]] || [[$inst getMaster] getType] ne "CORE"} continue
  set near 0
  foreach span [dict get $anew [$box yMin]] {
    lassign $span x_low x_high
    if {[$box xMax] >= $x_low - $reach_x && [$box xMin] <= $x_high + $reach_x} {
      set near 1
      break
    }
  }
  if {!$near} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr neighbours
  }
}
utl::info FLW 918 "ECO: $neighbours wires of neighbouring cells' nets go too."

# The tree's non-default rules come off, so that rerouted trunk nets take the plain rules. With them,
# 131 spacing markers beside moved clock cells outlasted all 64 passes of the router. Sign-off holds
# every net to the plain rules.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

set added [expr {[llength [$block getInsts]] - [dict size $old_masters]}]
utl::info FLW 911 "ECO: $changed nets changed, $placed cells placed anew, $added cells added."

# A VT swap changes no net, but it still has to reach the written database
if {$changed == 0 && $swapped == 0} {
  pass_unchanged $reports $stem $before "the repair changed no net"
}

# Routing
# The changed nets' global routes may end with a little overflow beside the new cells: on the lane of
# 9d3c695, pass 1 stopped here (GRT-0116) after 170 changed nets and 28 added cells. The detailed
# router clears such overflow or leaves markers, and markers stop the pass below.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stem}_congestion.rpt

# Detailed routing, in sessions of its own (flow/common/eco_route.tcl)
# detailed_route can stop with DRT-1231 (a pin without access point) on a net that the ECO left
# alone, once it rips that net up beside a new or moved cell. Those nets lose their wires too, and
# the router runs again in a new session: run again in the session that failed, it stalled.
set ::env(ECO_ROUTE_INPUT) $::env(OBJECTS_DIR)/${stem}_unrouted.odb
set ::env(ECO_ROUTE_PINS) $::env(OBJECTS_DIR)/${stem}_no_access.txt
set ::env(ECO_ROUTE_RESULT) $::env(OBJECTS_DIR)/${stem}_routed.txt
set ::env(ECO_ROUTE_DRC) $reports/${stem}_drc.rpt
set ::env(ECO_ROUTE_ANTENNAS) $reports/${stem}_antennas.log
file delete $::env(ECO_ROUTE_RESULT)
for {set attempt 1} {1} {incr attempt} {
  write_db $::env(ECO_ROUTE_INPUT)
  set log $::env(LOG_DIR)/${stem}_route$attempt.log
  if {![catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                 flow/common/eco_route.tcl >& $log} message]} break
  set unrouted {}
  if {[file exists $::env(ECO_ROUTE_PINS)]} {
    set channel [open $::env(ECO_ROUTE_PINS)]
    set pins [split [string trim [read $channel]] "\n"]
    close $channel
    foreach pin $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      lappend unrouted [$net getName]
    }
  }
  if {$attempt == 3 || [llength $unrouted] == 0} {
    error "ECO: detailed routing failed (see $log): $message"
  }
  utl::warn FLW 917 "ECO: DRT-1231 on [join $unrouted {, }]; routing again without their wires"
}
set channel [open $::env(ECO_ROUTE_RESULT)]
lassign [read $channel] markers antennas
close $channel
file delete $::env(ECO_ROUTE_INPUT)

# Figures after, from a fresh extraction of the written database, in a session of its own
# The port budgets count from the register nearest the mean clock arrival when the SDC is read, and this
# session read it before its repairs. Delay buffers on early clock leaves move the mean: top-eco-06's
# first pass moved it 7.2 ps at SS, and its figures here read hold at SS 6.8 ps worse than a fresh
# session on the same database and parasitics, as sign-off reads it (-8.50 against -1.66 ps at
# scan_in[18]). The choice of the pass to keep rests on these figures, so they are read as sign-off
# reads them: the written database, its parasitics, then the SDC.
set ::env(ECO_DATABASE) $::env(ECO_OUTPUT)
set ::env(ECO_SPEF) $::env(OBJECTS_DIR)/${stem}_after.spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) flow/common/eco_extract.tcl \
  >& $::env(LOG_DIR)/${stem}_extract_after.log
set ::env(ECO_FIGURES) $::env(OBJECTS_DIR)/${stem}_after.figures
file delete $::env(ECO_FIGURES)
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) flow/common/eco_measure.tcl \
  >& $::env(LOG_DIR)/${stem}_measure_after.log
set channel [open $::env(ECO_FIGURES)]
set after [string trim [read $channel]]
close $channel
if {![dict exists $after electrical]} {
  error "ECO: no figures in $::env(ECO_FIGURES)"
}
puts "ECO after: $after"

set seconds [expr {[clock seconds] - $start}]
write_report $reports/$stem.rpt $before $after [list \
  "estimated before routing: $estimated" \
  "clock cells moved off rail ends: [dict size $moved], left there: [dict size $left]" \
  "early clock leaves delayed: [llength $early_leaves] with $leaf_buffers buffers" \
  "port path cells to the SLVT flavour: [lindex $fast_before 0] of [lindex $fast_before 1] on the routed wires, [lindex $fast_after 0] of [lindex $fast_after 1] after repair" \
  "port registers buffered: [dict size $delayed] ($delayed)" \
  "nets changed: $changed, cells added: $added" \
  "router runs: $attempt, DRC markers: $markers, antenna violations: $antennas" \
  "run time: $seconds s on $::env(NUM_CORES) threads" \
  "result: [expr {[clean $after] ? {clean} : {open}}]"]
