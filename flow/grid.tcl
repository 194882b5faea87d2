source flow/config.tcl
set build $::env(BUILD)

read_views slow
read_db $build/scan.odb

# SUPPLY NETS
# Each macro's VDD! and VDDARRAY! go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Metal1 rails, a coarse horizontal Metal5 mesh that leaves most of the
# layer to signals, and vertical TopMetal1 straps over the whole core. Metal1
# and Metal5 both run horizontally, so the rails climb straight to the
# TopMetal1 straps through via stacks. The Metal5 straps lie midway between
# two rails, at a pitch of 14 rows, so that they never block a rail's stack.
# pdngen makes the TopMetal1 strap ends block pins first. The fork step below
# replaces them with the five taps a rail.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 52.92 -offset 5.67 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
# Each rail climbs to a strap through a stack four cuts wide. A stack as wide
# as the 20 um strap blocked Metal2 and Metal4 across every row boundary
# under 44% of the core, and left 1,500 shorts the router could not clear
# (run 15). The rail current at one stack is tens of microamperes.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAM supply pins run upright on Metal4, so a finer Metal5 mesh
# crosses them and climbs to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells [list $wide_sram $narrow_sram]
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.16 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# TAPS AND FORKS
# TopMetal1 cannot carry both rails across an edge, so each tap ends in a
# horizontal fork in the core margin that joins only its own rail's straps.
# The other rail's straps end at the core edge, short of the fork, and the
# Metal5 mesh spreads current between groups. North has three taps a rail,
# south two, with VDD and VSS groups interleaved.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set fork_depth 30.0
set fork_gap 5.0
set tap_width 20.0

proc um {value} { return [expr {round($value * $::dbu)}] }

proc straps_of {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $::tm1} continue
      if {[$box getDY] < [$box getDX]} continue
      if {[$box getDY] < [$::core dy] / 2} continue
      lappend found [list [$box xMin] [$box xMax]]
    }
  }
  return $found
}

proc add_fork {net_name side left right} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  if {$side eq "north"} {
    set edge [$core yMax]
    set bar_low [expr {$edge + [um $::fork_gap]}]
    set bar_high [expr {$bar_low + [um $::fork_depth]}]
    set pin_low $bar_low
    set pin_high [$die yMax]
  } else {
    set edge [$core yMin]
    set bar_high [expr {$edge - [um $::fork_gap]}]
    set bar_low [expr {$bar_high - [um $::fork_depth]}]
    set pin_low [$die yMin]
    set pin_high $bar_high
  }
  set joined 0
  foreach strap [straps_of $net] {
    lassign $strap strap_left strap_right
    if {$strap_left < [um $left] || $strap_right > [um $right]} continue
    if {$side eq "north"} {
      odb::dbSBox_create $swire $::tm1 $strap_left $edge $strap_right $bar_high STRIPE
    } else {
      odb::dbSBox_create $swire $::tm1 $strap_left $bar_low $strap_right $edge STRIPE
    }
    incr joined
  }
  if {$joined == 0} { error "fork $net_name $side $left-$right joins no strap" }
  odb::dbSBox_create $swire $::tm1 [um $left] $bar_low [um $right] $bar_high STRIPE
  set centre [expr {($left + $right) / 2.0}]
  set tap_left [um [expr {$centre - $::tap_width / 2.0}]]
  set tap_right [um [expr {$centre + $::tap_width / 2.0}]]
  odb::dbSBox_create $swire $::tm1 $tap_left $pin_low $tap_right $pin_high STRIPE
  set bterm [$block findBTerm $net_name]
  if {![info exists ::taps_started($net_name)]} {
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    set ::taps_started($net_name) 1
  }
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $::tm1 $tap_left $pin_low $tap_right $pin_high
  $bpin setPlacementStatus FIRM
  puts "fork $net_name $side [format %.1f $left]-[format %.1f $right] um joins $joined straps"
}

set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set span [expr {$core_right - $core_left}]
foreach {side rails} {north {VDD VSS VDD VSS VDD VSS} south {VSS VDD VSS VDD}} {
  set groups [llength $rails]
  for {set group 0} {$group < $groups} {incr group} {
    set left [expr {$core_left + $span * $group / $groups + $fork_gap}]
    set right [expr {$core_left + $span * ($group + 1) / $groups - $fork_gap}]
    add_fork [lindex $rails $group] $side $left $right
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/grid.odb
