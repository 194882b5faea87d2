# Procedures that the ECO stage (metal_eco.tcl) and its antenna rounds
# (antenna_round.tcl) share. Each expects ::block to be the block.

# SPARES
# Every spare cell whose pins are tied or open, by master. A spare flop's
# clock domain is read from the clock port that its tree comes from.
proc clock_port_of {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc is_tie_net {net} {
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc free_spare_cells {block} {
  set free [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set key $master
    if {[[$inst getMaster] isSequential]} {
      set key "$master:[clock_port_of [[$inst findITerm CLK] getNet]]"
      if {![is_tie_net [[$inst findITerm D] getNet]]} continue
    } else {
      set used 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
        if {![$iterm isOutputSignal] && ![is_tie_net [$iterm getNet]]} { set used 1 }
      }
      if {$used} continue
    }
    dict lappend free $key $inst
  }
  return $free
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_spare {key x y} {
  if {![dict exists $::free_spares $key] || [llength [dict get $::free_spares $key]] == 0} {
    error "eco: no free spare $key left"
  }
  set best -1
  set best_distance 0
  set index 0
  foreach inst [dict get $::free_spares $key] {
    lassign [center_of $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set list [dict get $::free_spares $key]
  set inst [lindex $list $best]
  dict set ::free_spares $key [lreplace $list $best $best]
  $inst setDoNotTouch 0
  return $inst
}

# Flattened names of bus bits keep their brackets escaped in the database
proc db_name {name} {
  if {[string first . $name] < 0} { return $name }
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [db_name $name]] }
  return $net
}

# The spares' tie nets are dont_touch, which also bars their pins from
# being moved, so the flag is lifted for the move alone. Each script
# keeps the nets that a move changes by its own proc touch.
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}
