source flow/config.tcl
set build $::env(BUILD)
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/place.odb"}]
set failures 0

# A target passes with no misses. Long lists are cut after 20 lines.
proc verdict {what misses {note ""}} {
  if {[llength $misses] == 0} {
    puts "PASS $what$note"
    return
  }
  foreach miss [lrange $misses 0 19] {
    puts "FAIL $what: $miss"
  }
  if {[llength $misses] > 20} {
    puts "FAIL $what: [expr {[llength $misses] - 20}] more"
  }
  incr ::failures [llength $misses]
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Top layer of a box, also where the box is a via
proc box_layer {box} {
  if {![$box isVia]} { return [$box getTechLayer] }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [$via getTopLayer]
}

proc side_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

# Side towards which the signal pins of a macro face
proc pin_edge {inst} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[tcl::mathfunc::min {*}$low] > $middle} { return north }
  if {[tcl::mathfunc::max {*}$high] < $middle} { return south }
  return both
}

# DATABASE
if {![file exists $db_file]} {
  puts "FAIL database: $db_file not found"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

# OUTLINE
set ratio [expr {double([$core dx]) / [$core dy]}]
set note [format " (core %s x %s um, %.4f)" [um [$core dx]] [um [$core dy]] $ratio]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
append note [format ", die %s x %s um, %.4f" [um [$die dx]] [um [$die dy]] $die_ratio]
set misses {}
if {abs($ratio / 1.3 - 1.0) > 0.001} {
  lappend misses [format "core %s x %s um is %.4f to 1, 1.3 within 0.1%% expected" [um [$core dx]] [um [$core dy]] $ratio]
}
if {abs($die_ratio / 1.3 - 1.0) > 0.001} {
  lappend misses [format "die %s x %s um is %.4f to 1, 1.3 within 0.1%% expected" [um [$die dx]] [um [$die dy]] $die_ratio]
}
verdict "outline ratio" $misses $note

# The core snaps to the site and row grid, so each margin may grow by less
# than one site or one row.
set misses {}
set die_width [expr {round(($core_width + 2 * $core_margin_x) * $dbu)}]
set die_height [expr {round(($core_height + 2 * $core_margin_y) * $dbu)}]
if {abs([$die dx] - $die_width) > 1 || abs([$die dy] - $die_height) > 1} {
  lappend misses "die [um [$die dx]] x [um [$die dy]] um, [um $die_width] x [um $die_height] um from the flow settings"
}
foreach {side extra step expected} [list \
    west [expr {[$core xMin] - [$die xMin]}] $site_width $core_margin_x \
    east [expr {[$die xMax] - [$core xMax]}] $site_width $core_margin_x \
    south [expr {[$core yMin] - [$die yMin]}] $row_height $core_margin_y \
    north [expr {[$die yMax] - [$core yMax]}] $row_height $core_margin_y] {
  set margin [expr {round($expected * $dbu)}]
  if {$extra < $margin || $extra - $margin >= $step} {
    lappend misses "$side margin [um $extra] um, $expected um expected"
  }
}
verdict "outline margins" $misses

set macros {}
set cells {}
set misses {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    lappend misses "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "[$inst getName] lies outside the core"
  }
}
verdict "instances inside the core" $misses " ([llength $macros] macros, [llength $cells] cells)"

# UTILIZATION
proc instance_area {insts skip} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[lsearch -exact $skip [$master getName]] >= 0} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area [instance_area $macros {}]
set cell_area [instance_area $cells $fill_cells]
puts [format "INFO utilization at placement: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# The outline is sized for 53% from the netlist right after scan replacement.
set scan_file $build/scan.odb
set misses {}
set note ""
if {![file exists $scan_file]} {
  lappend misses "$scan_file not found"
} else {
  set scan_db [odb::dbDatabase_create]
  odb::read_db $scan_db $scan_file
  set scan_block [[$scan_db getChip] getBlock]
  set scan_dbu [$scan_block getDbUnitsPerMicron]
  set scan_area [instance_area [$scan_block getInsts] {}]
  set scan_area [expr {$scan_area / $scan_dbu / $scan_dbu * $dbu * $dbu}]
  odb::dbDatabase_destroy $scan_db
  set utilization [expr {100.0 * $scan_area / $core_area}]
  set note [format " (%.1f%% of the core, %.0f um2)" $utilization [expr {$scan_area / $dbu / $dbu}]]
  if {abs($utilization - 53.0) > 0.5} {
    lappend misses [format "%.1f%% of the core (%.0f um2 in the scan netlist), 53%% within half a point expected" \
      $utilization [expr {$scan_area / $dbu / $dbu}]]
  }
}
verdict "scan netlist utilization" $misses $note

# MACROS
set misses {}
set expected [dict create $wide_sram 12 $narrow_sram 2]
set found [dict create $wide_sram 0 $narrow_sram 0]
foreach inst $macros {
  dict incr found [[$inst getMaster] getName]
}
dict for {master count} $found {
  set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
  if {$count != $want} { lappend misses "$count of $master, $want expected" }
}
verdict "macro count" $misses

# Columns run south to north as facing pairs: the lower macro of a pair is
# mirrored (MX) so that its pins face north, the upper one is R0.
set columns {
  west {u_table_r u_table_g u_table_b u_errors u_line0 u_line1}
  east {u_plane0 u_plane1 u_plane2 u_plane3 u_line2 u_line3}
}
foreach {column names} $columns {
  set misses {}
  set below NULL
  for {set index 0} {$index < 6} {incr index} {
    set name [lindex $names $index].u_sram
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend misses "$name is not in the design"
      set below NULL
      continue
    }
    set box [$inst getBBox]
    if {$column eq "west" && [$box xMin] != [$core xMin]} {
      lappend misses "$name at x [um [$box xMin]] um, not on the core's left edge"
    }
    set gap [expr {[$core xMax] - [$box xMax]}]
    if {$column eq "east" && ($gap < 0 || $gap >= $site_width)} {
      lappend misses "$name ends at x [um [$box xMax]] um, not on the core's right edge"
    }
    set upper [expr {$index % 2}]
    set orient [expr {$upper ? "R0" : "MX"}]
    set facing [expr {$upper ? "south" : "north"}]
    if {[$inst getOrient] ne $orient} {
      lappend misses "$name is [$inst getOrient], $orient expected"
    }
    if {[pin_edge $inst] ne $facing} {
      lappend misses "the pins of $name face [pin_edge $inst], $facing expected"
    }
    if {$below ne "NULL"} {
      set step [expr {[$box yMin] - [[$below getBBox] yMax]}]
      if {$step < 0 || ($upper && $step == 0)} {
        lappend misses "$name is not [expr {$upper ? {across a strip from} : {above}}] [$below getName]"
      }
    }
    set below $inst
  }
  verdict "$column macro column" $misses
}

set misses {}
foreach name {u_vectors0.u_sram u_vectors1.u_sram} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend misses "$name is not in the design"
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    lappend misses "$name is [$inst getOrient], R0 expected"
  }
  if {[[$inst getBBox] yMax] != [$core yMax]} {
    lappend misses "$name ends at y [um [[$inst getBBox] yMax]] um, not on the core top"
  }
}
verdict "vector buffers" $misses

set misses {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend misses "[$inst getName] is [$inst getPlacementStatus], FIRM or FIXED expected"
  }
}
verdict "macro placement status" $misses

set misses {}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend misses "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
verdict "macro overlap" $misses

# KEEP-OUT
set keep_out [expr {round(2.0 * $dbu)}]
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halos [list [$inst getName] [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}
set misses {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach halo $halos {
    lassign $halo name left bottom right top
    if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
      lappend misses "[$inst getName] lies within 2 um of $name"
    }
  }
}
verdict "macro keep-out" $misses

# PINS
set signal_top_level [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]
set side_misses {}
set layer_misses {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $bterm
    continue
  }
  switch -glob $name {
    px_* { set side west }
    pw_* { set side east }
    mv_* { set side north }
    default { set side south }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend side_misses "$name has no pin"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[side_of $box] ne $side} {
        lappend side_misses "$name is on the [side_of $box] edge, $side expected"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top_level} {
        lappend layer_misses "pin $name is on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict "signal pin sides" $side_misses

# Supplies enter only through TopMetal1 taps: three a rail north, two south
set misses {}
set supply_names [lsort [lmap bterm $supplies {$bterm getName}]]
if {$supply_names ne {VDD VSS}} {
  lappend misses "supply pins [join $supply_names {, }], VDD and VSS expected"
}
foreach bterm $supplies {
  set taps [dict create north 0 south 0 east 0 west 0 inside 0]
  foreach bpin [$bterm getBPins] {
    set sides {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        lappend misses "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
      lappend sides [side_of $box]
    }
    dict incr taps [lindex $sides 0]
  }
  dict for {side count} $taps {
    set want [dict get {north 3 south 2 east 0 west 0 inside 0} $side]
    if {$count != $want} {
      lappend misses "[$bterm getName] taps on the $side edge: $count, $want expected"
    }
  }
}
verdict "supply pins" $misses

# ROUTING LAYERS
set misses {}
if {$signal_top ne "Metal5"} {
  lappend misses "the flow routes signals up to $signal_top, Metal5 expected"
}
if {[$block getMaxRoutingLayer] > $signal_top_level} {
  lappend misses "the database allows routing up to layer [$block getMaxRoutingLayer]"
}
verdict "signal top layer" [concat $misses $layer_misses] " ($signal_top)"

set top2_misses {}
set misses {}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend layers [[box_layer $box] getName]
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        lappend layers [[[$decoder getTechVia] getTopLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        lappend layers [[[$decoder getVia] getTopLayer] getName]
      } elseif {[$decoder getLayer] ne "NULL"} {
        lappend layers [[$decoder getLayer] getName]
      }
    }
  }
  foreach layer [lsort -unique $layers] {
    if {$layer eq "TopMetal2"} {
      lappend top2_misses "net [$net getName] has a shape on TopMetal2"
    } elseif {!$supply && [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $signal_top_level} {
      lappend misses "net [$net getName] is routed on $layer"
    }
  }
}
if {$routed == 0} {
  puts "SKIP signal wires: not routed yet"
} else {
  verdict "signal wires" $misses " ($routed routed nets)"
}

# TopMetal2 belongs to the chip, so the block must not draw on it anywhere,
# including inside the masters that it places.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend top2_misses "pin [$bterm getName] is on TopMetal2"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
    lappend top2_misses "an obstruction lies on TopMetal2"
  }
}
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
    lappend top2_misses "a fill shape lies on TopMetal2"
  }
}
set masters [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
foreach name $masters {
  set master [[ord::get_db] findMaster $name]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[[box_layer $box] getName] eq "TopMetal2"} {
      lappend top2_misses "master $name has a shape on TopMetal2"
      break
    }
  }
}
verdict "no TopMetal2" $top2_misses

# SCAN
set misses {}
set flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {_s?df} $master]} continue
  incr flops
  if {![string match *sdf* $master]} {
    lappend misses "[$inst getName] is $master"
  }
}
if {$flops == 0} {
  lappend misses "the design has no flip-flop"
}
verdict "scan flip-flops" $misses " ($flops)"

# The chain file is the DFT plan report written when the chains are stitched
set chain_file $build/scan_chains.txt
if {![file exists $chain_file]} {
  puts "SKIP chains: not stitched yet"
} else {
  set handle [open $chain_file]
  set report [read $handle]
  close $handle
  set lengths {}
  foreach {line name cells bits} [regexp -all -inline {Scan chain '([^']+)' has (\d+) cells \((\d+) bits\)} $report] {
    lappend lengths $bits
  }
  set misses {}
  set note ""
  if {[llength $lengths] != 8} {
    lappend misses "[llength $lengths] chains in $chain_file, 8 expected"
  }
  if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
      lappend misses "chains of $shortest to $longest flops, balanced within one expected"
    }
    set note " ([llength $lengths] chains of $shortest to $longest flops)"
  }
  verdict "chains" $misses $note
}

if {$failures > 0} {
  puts "$failures misses in $db_file"
  exit 1
}
exit 0
