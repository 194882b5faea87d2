# ANTENNAS: one round of the ECO stage's antenna repair (ROUND 1 to 5), or
# its end (ROUND final), each in a process of its own on the stage's
# database, since the detailed router keeps its own copy of each routed net
# from one call to the next in a process and writes it back over a wire set
# by script: a base wire given back within one process came out moved again
# (net8168 read 302.61 after it on the first try of this rule).
#
# The detailed router may join a long run to a gate below the layer on which
# the run reaches its driver, and a metal-only ECO adds no diode. A base
# net that the router moved gets its base wire back at its first repair
# (base wires, below). Any other net in violation is routed again on
# changed guides. At its first repair, a violation on Metal3 or above keeps the net on that layer and
# below, so that the run meets its driver on it. Otherwise the net's runs
# on the layer in violation and below go up two layers, to the next layer
# of the same direction, away from the gcells of its pins, so that each
# gate sees its own stub (a jumper). Metal4 has no vertical layer above it
# for signals, so a net in violation there is kept to Metal4 again. The
# router still leaves its guides where it must: in a trial on run 37's
# routed layout net14250 kept five Metal4 segments and one Metal5 segment
# off its Metal3 guides. From the third repair on, a net takes a free spare
# diode if one lies within 100 um of its gate. What is left after five
# rounds is reported, and sign-off's antenna check judges it.

source flow/config.tcl
set build $::env(BUILD)
set eco_name $::env(ECO_NAME)
set round $::env(ROUND)
source eco/eco_procs.tcl
source $build/eco_state.tcl

proc save_state {} {
  set stream [open $::build/eco_state.tcl w]
  foreach name {spares_before bound_count touched_count antenna_repairs held_nets antenna_done} {
    puts $stream [list set $name [set ::$name]]
  }
  close $stream
}

if {$round ne "final" && $antenna_done} {
  puts "eco: antenna round $round not needed"
  exit
}
read_db $build/eco_round.odb
set_thread_count $threads
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/${eco_name}_bind.txt a]
set free_spares [free_spare_cells $block]
# A net that a diode leaves or joins is routed again
proc touch {net} {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

proc antenna_violations {file} {
  set result [dict create]
  set stream [open $file]
  set net ""
  foreach line [split [read $stream] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} continue
    if {[string match "*VIOLATED*" $line]} { dict set result $net $pin $layer 1 }
  }
  close $stream
  return $result
}

proc routing_layer {level} {
  return [[[ord::get_db] getTech] findRoutingLayer $level]
}

proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  $net clearGuides
  return $guides
}

# Guides above the level go down to the layer of the same direction
proc cap_guides {net top_level} {
  foreach entry [guide_list $net] {
    lassign $entry layer via_layer box congested
    set levels {}
    foreach item [list $layer $via_layer] {
      set level [$item getRoutingLevel]
      while {$level > $top_level} { incr level -2 }
      lappend levels $level
    }
    odb::dbGuide_create $net [routing_layer [lindex $levels 0]] [routing_layer [lindex $levels 1]] $box $congested
  }
}

# Guides on Metal2 up to the level go up two layers, one gcell at a time,
# except in the gcells of the net's pins, which keep theirs and get every
# layer up to the jumper's for the via stack.
proc lift_guides {net top_level} {
  set pins {}
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    lappend pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
  }
  set highest [expr {min($top_level + 2, 5)}]
  foreach entry [guide_list $net] {
    lassign $entry layer via_layer box congested
    set level [$layer getRoutingLevel]
    if {$level < 2 || $level > $top_level || $level + 2 > 5} {
      odb::dbGuide_create $net $layer $via_layer $box $congested
      continue
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set step [expr {$vertical ? [$box dx] : [$box dy]}]
    set from [expr {$vertical ? [$box yMin] : [$box xMin]}]
    set to [expr {$vertical ? [$box yMax] : [$box xMax]}]
    for {set low $from} {$low < $to} {incr low $step} {
      set high [expr {min($low + $step, $to)}]
      if {$vertical} {
        set corners [list [$box xMin] $low [$box xMax] $high]
      } else {
        set corners [list $low [$box yMin] $high [$box yMax]]
      }
      lassign $corners x0 y0 x1 y1
      set at_pin 0
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$px0 <= $x1 && $px1 >= $x0 && $py0 <= $y1 && $py1 >= $y0} { set at_pin 1 }
      }
      set piece [odb::new_Rect {*}$corners]
      if {$at_pin} {
        for {set stack $level} {$stack <= $highest} {incr stack} {
          odb::dbGuide_create $net [routing_layer $stack] [routing_layer $stack] $piece $congested
        }
      } else {
        set up [routing_layer [expr {$level + 2}]]
        odb::dbGuide_create $net $up $up $piece $congested
      }
    }
  }
}

# The lowest routing level in violation on a net, and its first gate there
proc worst_antenna {pins} {
  set lowest 99
  set gate ""
  dict for {pin layers} $pins {
    foreach name [dict keys $layers] {
      set level [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
      if {$level > 0 && $level < $lowest} {
        set lowest $level
        set gate $pin
      }
    }
  }
  return [list $lowest $gate]
}

proc gate_of {pin} {
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} { error "eco: antenna gate $name not found" }
  return $inst
}

# Base wires. A base net whose pins the ECO left as they were passed the
# antenna rule with its base wire; the ECO's router may move it aside for a
# new net and into a violation (run 39: net8168, from below 200 to 239.97
# on Metal4). Such a net gets its base wire back from the base's database
# at its first repair, written as FIXED so that the detailed router routes
# around it and no rip-up moves it until the antenna rounds end, and the
# nets whose wires now lie on it or within a spacing of it lose their wires
# for the router to draw them again. A net whose wire is still the one it
# had in the base stood beside the base wire there and keeps its wire.
proc pin_ids {net} {
  set ids {}
  foreach iterm [$net getITerms] { lappend ids [$iterm getId] }
  foreach bterm [$net getBTerms] { lappend ids b[$bterm getId] }
  return [lsort $ids]
}

# Segments and vias of a wire as {layer xMin yMin xMax yMax}; a via gives
# its outline on both of its layers
proc wire_boxes {wire} {
  set boxes {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      set box [$shape getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { error "eco: a block via in [[$wire getNet] getName]" }
        lappend boxes [list [[$via getBottomLayer] getName] {*}$corners]
        lappend boxes [list [[$via getTopLayer] getName] {*}$corners]
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] {*}$corners]
      }
    }
  }
  return $boxes
}

# The patches (RECT) of a wire, in order, from its raw encoding
proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                          [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  return $patches
}

# The steps of a wire: paths with their layer, points, tech vias and
# patches (RECT, read from the raw encoding since the decoder's getRect
# takes output arguments)
proc wire_steps {wire} {
  set patches [wire_patches $wire]
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patch 0
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 { lappend steps [list path [[$decoder getLayer] getName]] }
      4 { lappend steps [list point {*}[$decoder getPoint]] }
      7 { lappend steps [list via [[$decoder getTechVia] getName]] }
      8 { lappend steps [list rect {*}[lindex $patches $patch]]; incr patch }
      11 {}
      default { error "eco: wire of [[$wire getNet] getName] has a step ($op) that cannot be copied" }
    }
  }
  if {$patch != [llength $patches]} { error "eco: [[$wire getNet] getName]: $patch of [llength $patches] patches read" }
  return $steps
}

# Writes the steps as the net's wire, every path of the given type
# (FIXED keeps the detailed router from moving the net), and checks that
# the wire gives the shapes expected
proc write_wire {net steps type expected_boxes} {
  set tech [[[$net getBlock] getDb] getTech]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set args [lassign $step kind]
    switch -- $kind {
      path { $encoder newPath [$tech findLayer [lindex $args 0]] $type }
      point { $encoder addPoint {*}$args }
      via { $encoder addTechVia [$tech findVia [lindex $args 0]] }
      rect { $encoder addRect {*}$args }
    }
  }
  $encoder end
  if {[lsort [wire_boxes $wire]] ne [lsort $expected_boxes] || [wire_steps $wire] ne $steps} {
    error "eco: the wire written for [$net getName] differs from its source"
  }
  return $wire
}

# Two boxes on one layer closer than the layer's minimum spacing
proc boxes_meet {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  if {$la ne $lb} { return 0 }
  set margin $::min_spacing($la)
  return [expr {$ax0 - $margin < $bx1 && $bx0 < $ax1 + $margin && $ay0 - $margin < $by1 && $by0 < $ay1 + $margin}]
}

# Nets of the block, other than the given one, whose wires lie on or
# within the minimum spacing of the given boxes, and whose wires are not
# the ones they had in the base (which stood beside the base wire there)
proc nets_on_boxes {block base_block boxes skip} {
  foreach layer [[[$block getDb] getTech] getLayers] {
    set ::min_spacing([$layer getName]) [$layer getSpacing]
  }
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach box $boxes {
    lassign $box layer bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]; set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]; set y1 [expr {max($y1, $by1)}]
  }
  set reach [expr {50 * [$block getDbUnitsPerMicron]}]
  set found {}
  foreach net [$block getNets] {
    if {$net eq $skip || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    # A wire stays near the box of its pins; 50 um more allows for detours
    set px0 1e12; set py0 1e12; set px1 -1e12; set py1 -1e12
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set px0 [expr {min($px0, [$pin xMin])}]; set py0 [expr {min($py0, [$pin yMin])}]
      set px1 [expr {max($px1, [$pin xMax])}]; set py1 [expr {max($py1, [$pin yMax])}]
    }
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      set px0 [expr {min($px0, [$pin xMin])}]; set py0 [expr {min($py0, [$pin yMin])}]
      set px1 [expr {max($px1, [$pin xMax])}]; set py1 [expr {max($py1, [$pin yMax])}]
    }
    if {$px0 - $reach > $x1 || $px1 + $reach < $x0 || $py0 - $reach > $y1 || $py1 + $reach < $y0} continue
    set hit 0
    foreach mine [wire_boxes [$net getWire]] {
      foreach box $boxes {
        if {[boxes_meet $mine $box]} { set hit 1; break }
      }
      if {$hit} break
    }
    if {!$hit} continue
    set base_net [$base_block findNet [$net getName]]
    if {$base_net ne "NULL" && [$base_net getWire] ne "NULL"
        && [lsort [wire_boxes [$base_net getWire]]] eq [lsort [wire_boxes [$net getWire]]]} continue
    lappend found $net
  }
  return $found
}

set base_copy ""
proc base_block {} {
  if {$::base_copy eq ""} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(BASE_DB)
    set ::base_copy [[$base_db getChip] getBlock]
  }
  return $::base_copy
}

# The base net of a net whose pins the ECO left and whose wire it changed,
# or NULL
proc moved_base_net {net} {
  set base_net [[base_block] findNet [$net getName]]
  if {$base_net eq "NULL" || [$base_net getWire] eq "NULL" || [$net getWire] eq "NULL"} { return NULL }
  if {[pin_ids $base_net] ne [pin_ids $net]} { return NULL }
  if {[lsort [wire_boxes [$base_net getWire]]] eq [lsort [wire_boxes [$net getWire]]]} { return NULL }
  return $base_net
}

if {$round ne "final"} {
  set diode_reach [expr {100 * $dbu}]
  set file $build/reports/${eco_name}_antennas_$round.txt
  set violations [check_antennas -report_file $file]
  if {$violations == 0} {
    set antenna_done 1
    save_state
    close $report
    exit
  }
  set found [antenna_violations $file]
  if {[dict size $found] == 0} { error "eco: $violations antenna violations, none read from the report" }

  # Diodes first, inside an incremental global route for their new pins
  set by_guides {}
  set diodes {}
  dict for {name pins} $found {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [find_net [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "eco: antenna net $name not found" }
    lassign [worst_antenna $pins] level pin
    dict incr antenna_repairs [$net getName]
    set repairs [dict get $antenna_repairs [$net getName]]
    set gate [gate_of $pin]
    if {[$net getName] in $held_nets} {
      puts $report "antenna round $round: [$net getName] breaks the rule on its base wire, which is kept"
      continue
    }
    if {$repairs == 1} {
      set base_net [moved_base_net $net]
      if {$base_net ne "NULL"} {
        set boxes [wire_boxes [$base_net getWire]]
        write_wire $net [wire_steps [$base_net getWire]] FIXED $boxes
        lappend held_nets [$net getName]
        set others [nets_on_boxes $block [base_block] $boxes $net]
        foreach other $others { odb::dbWire_destroy [$other getWire] }
        puts $report "antenna round $round: [$net getName] given its base wire back, held;\
          [llength $others] nets beside it lose their wires: [join [lmap other $others {$other getName}] {, }]"
        continue
      }
    }
    if {$repairs >= 3} {
      lassign [center_of $gate] x y
      set diode [take_spare sg13g2_antennanp $x $y]
      lassign [center_of $diode] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $diode_reach} {
        lappend diodes [list $net $gate $diode]
        continue
      }
      dict lappend free_spares sg13g2_antennanp $diode
      $diode setDoNotTouch 1
    }
    lappend by_guides [list $net $level [expr {$level >= 4 || ($repairs == 1 && $level == 3) ? "cap" : "lift"}]]
  }
  if {[llength $diodes]} {
    set_route_layers
    global_route -start_incremental
    foreach entry $diodes {
      lassign $entry net gate diode
      attach [$diode findITerm A] $net
      $diode setDoNotTouch 1
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts $report "antenna round $round: diode [$diode getName] beside [$gate getName] on [$net getName]"
    }
    global_route -end_incremental
  }

  # Guides after the global route, which writes every net's guides
  foreach entry $by_guides {
    lassign $entry net level method
    set layer [[routing_layer $level] getName]
    if {$method eq "cap"} {
      cap_guides $net $level
      puts $report "antenna round $round: [$net getName] kept to $layer and below"
    } else {
      lift_guides $net $level
      puts $report "antenna round $round: [$net getName] lifted two layers between its pins, runs on $layer and below"
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  flush $report
  detailed_route -output_drc $build/reports/${eco_name}_drc.rpt -droute_end_iter 64 -verbose 1
  save_state
  close $report
  write_db $build/eco_round.odb
  exit
}

# END
# The held base wires go back to ROUTED with the same shapes, and the
# antennas are checked once more on the result.
foreach name $held_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  write_wire $net [wire_steps $wire] ROUTED [wire_boxes $wire]
}
set left [check_antennas -report_file $build/reports/${eco_name}_antennas.txt]
if {$left > 0} {
  set names [dict keys [antenna_violations $build/reports/${eco_name}_antennas.txt]]
  puts $report "antenna: $left nets still in violation after five rounds: [join $names {, }]"
  puts "eco: $left nets still break the antenna rule after five rounds ([join $names {, }])"
}

# REPORT
puts $report ""
puts $report [format "%-24s %6s %6s %6s" "spare" before used left]
dict for {key count} $spares_before {
  set left [expr {[dict exists $free_spares $key] ? [llength [dict get $free_spares $key]] : 0}]
  puts $report [format "%-24s %6d %6d %6d" $key $count [expr {$count - $left}] $left]
}
puts $report "nets joined or cut: $touched_count"
close $report
puts "eco: $bound_count spares bound, $touched_count nets joined or cut"

write_db $build/eco.odb
