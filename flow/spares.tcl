# Spare cells for metal-only changes: groups of one fixed mix, on an even
# grid over the standard-cell area and denser in the control logic. Sourced
# by the placement stage after global placement, ahead of scan stitching and
# tie sharing, so that the spare flops join the chains and the spare inputs
# share the tie cells.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP MIX
# Sized from ECO 1's logic synthesised alone onto these types (the
# specification, section Spare cells). The flop is a scan flop with
# an asynchronous reset, so that it can become a register of either kind.
set spare_mix {
  sg13g2_sdfrbpq_1 1
  sg13g2_nand2_1   4
  sg13g2_nor2_1    4
  sg13g2_a21oi_1   3
  sg13g2_o21ai_1   3
  sg13g2_inv_1     3
  sg13g2_xor2_1    1
  sg13g2_xnor2_1   1
  sg13g2_mux2_1    1
  sg13g2_buf_4     1
  sg13g2_antennanp 1
}
set flop_master sg13g2_sdfrbpq_1
set diode_master sg13g2_antennanp

# What ECO 1 takes of each type, and flops by clock domain. The base must
# hold twice this within reach of the budget controller and the registers.
set eco1_needs {
  sg13g2_nand2_1 48 sg13g2_nor2_1 34 sg13g2_a21oi_1 46 sg13g2_o21ai_1 52
  sg13g2_inv_1 39 sg13g2_xnor2_1 10 sg13g2_xor2_1 3 sg13g2_buf_4 10
  clk_px 7 hclk 4
}
set reach [expr {250 * $dbu}]

# GROUPS PER AREA
# unit: flop name pattern, names left out, group count, flop clock, pitch
# A pitch packs the unit's groups on a square lattice of that pitch (um)
# round the middle of its flops. Spread over the box of the budget
# controller's flops, 90 um and more apart, the groups made ECO 1's band
# logic of 15 drive-1 gates miss setup at slow by 5 to 8 ns in wire alone
# (trials on run 35's layout). With no pitch the groups spread over the box.
set spare_units {
  budget    {u_budget.*}       {}                                                    22 clk_px 30
  registers {u_regs.*}         {}                                                    14 hclk   30
  test      {u_tap.* u_mbist.*} {*u_collar*}                                         3  clk_px 0
  planes    {u_plane_writer.*} {*g_collect* *hold_bank* *write_data* *pw_data* *u_hold_gate*} 3 clk_px 0
}
set grid_groups 12
set macro_halo [expr {20 * $dbu}]

# UNIT BOXES
# Only flops keep their unit's name in the flat database, so a unit is found
# by its flops, and its box holds the middle 80% of them in x and in y.
proc percentile {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc unit_box {patterns excluded} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    set member 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set member 1 } }
    foreach pattern $excluded { if {[string match $pattern $name]} { set member 0 } }
    if {!$member} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 10} { error "spares: only [llength $xs] flops match $patterns" }
  return [list [percentile $xs 0.1] [percentile $ys 0.1] [percentile $xs 0.9] [percentile $ys 0.9]]
}

# STANDARD-CELL AREA
# A point is usable when a row holds it and no macro, with its halo, covers it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
    [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc usable {x y} {
  foreach box $::macro_boxes { if {[inside $x $y $box]} { return 0 } }
  foreach box $::row_boxes { if {[inside $x $y $box]} { return 1 } }
  return 0
}

# Usable points of an even lattice over a box, at least count of them,
# spread evenly over the lattice's order
proc lattice {box count} {
  lassign $box x0 y0 x1 y1
  set width [expr {max($x1 - $x0, 1)}]
  set height [expr {max($y1 - $y0, 1)}]
  for {set density $count} {$density < 100 * $count} {set density [expr {$density * 5 / 4 + 1}]} {
    set columns [expr {max(1, int(ceil(sqrt($density * double($width) / $height))))}]
    set rows [expr {max(1, int(ceil(double($density) / $columns)))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + round(($column + 0.5) * $width / $columns)}]
        set y [expr {$y0 + round(($row + 0.5) * $height / $rows)}]
        if {[usable $x $y]} { lappend points [list $x $y] }
      }
    }
    if {[llength $points] >= $count} {
      set chosen {}
      for {set index 0} {$index < $count} {incr index} {
        lappend chosen [lindex $points [expr {$index * [llength $points] / $count}]]
      }
      return $chosen
    }
  }
  error "spares: no room for $count groups in $box"
}

# CLOCKS
set clock_nets [dict create]
foreach clock {clk_px hclk} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}

# GROUPS
set core [$block getCoreArea]
set group_points {}
foreach {unit patterns excluded count clock pitch} $spare_units {
  set box [unit_box $patterns $excluded]
  dict set unit_boxes $unit $box
  if {$pitch > 0} {
    lassign $box x0 y0 x1 y1
    set half [expr {round(ceil(sqrt($count)) * $pitch * $dbu / 2.0)}]
    set middle_x [expr {($x0 + $x1) / 2}]
    set middle_y [expr {($y0 + $y1) / 2}]
    set box [list [expr {$middle_x - $half}] [expr {$middle_y - $half}] [expr {$middle_x + $half}] [expr {$middle_y + $half}]]
  }
  foreach point [lattice $box $count] { lappend group_points [list $unit $clock $point] }
}
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach point [lattice $core_box $grid_groups] { lappend group_points [list grid clk_px $point] }

# A group's cells stand in rows of about 20 um, before legalisation
set group_width [expr {20 * $dbu}]
set spare_row_height [[lindex [$block getRows] 0] getBBox]
set spare_row_height [expr {[$spare_row_height yMax] - [$spare_row_height yMin]}]
set spare_cells {}
set spare_groups {}
set group_index 0
set report [open $build/reports/spares.txt w]
foreach group $group_points {
  lassign $group unit clock point
  lassign $point x y
  set prefix [format "spare_%s_%02d" $unit $group_index]
  lappend spare_groups $prefix
  set cursor $x
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    set kind [regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1}]
    if {$master_name eq $diode_master} { set kind diode }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
      if {$master_name eq $flop_master} {
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      }
      if {$cursor - $x > $group_width} {
        set cursor $x
        set y [expr {$y + $spare_row_height}]
      }
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [$master getWidth]}]
      lappend spare_cells $inst
    }
  }
  puts $report [format "%-24s %-6s %9.1f %9.1f" $prefix $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr group_index
}

# REACH OF ECO 1
# Each type is counted where its group's point lies within 250 um of the
# budget controller's or the registers' box, and each flop in its own clock.
proc distance_to {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}
set within [dict create]
foreach group $group_points {
  lassign $group unit clock point
  lassign $point x y
  set near 0
  foreach target {budget registers} {
    if {[distance_to $x $y [dict get $unit_boxes $target]] <= $reach} { set near 1 }
  }
  if {!$near} continue
  foreach {master_name count} $spare_mix {
    set key [expr {$master_name eq $flop_master ? $clock : $master_name}]
    dict incr within $key $count
  }
}
set short 0
puts $report ""
foreach {key need} $eco1_needs {
  set have [expr {[dict exists $within $key] ? [dict get $within $key] : 0}]
  puts $report [format "within reach %-16s %4d, ECO 1 needs %3d" $key $have $need]
  if {$have < 2 * $need} {
    puts "spares: $key has $have within reach of the budget controller and the registers, less than twice the $need ECO 1 needs"
    set short 1
  }
}
close $report
if {$short} { error "spares: too few spare cells within reach" }
puts "spares: [llength $group_points] groups, [llength $spare_cells] cells"

# TIES
# Each group ties its inputs to tie cells of its own beside it, eight pins to
# a cell, and the ties and their nets are kept out of repair with the spare
# logic: tied into the design's shared ties, a spare input stopped the wire
# repair of a tie net that it could not buffer (RSZ-3006). The spare logic is
# kept out of sizing, buffering and removal from here on. The flops stay
# free, since a dont_touch flop stops the clock tree builder and the scan
# stitching (ODB-0370), and no repair has a reason to change a flop that
# drives only a scan input.
proc tie_spares {} {
  global spare_cells spare_groups flop_master diode_master tie_low tie_high
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ties {}
  foreach prefix $spare_groups {
    set pins {low {} high {}}
    foreach inst $spare_cells {
      if {![string match ${prefix}_* [$inst getName]]} continue
      set master_name [[$inst getMaster] getName]
      if {$master_name eq $diode_master} continue
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$master_name eq $flop_master} {
          if {$pin eq "RESET_B"} { dict lappend pins high $iterm }
          if {$pin eq "D"} { dict lappend pins low $iterm }
          continue
        }
        dict lappend pins low $iterm
      }
    }
    foreach {level tie} [list low $tie_low high $tie_high] {
      lassign $tie master_name port
      set members [dict get $pins $level]
      for {set first 0} {$first < [llength $members]} {incr first 8} {
        set name "${prefix}_tie${level}_[expr {$first / 8}]"
        set cell [odb::dbInst_create $block [$db findMaster $master_name] $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$cell findITerm $port] connect $net
        foreach iterm [lrange $members $first [expr {$first + 7}]] { $iterm connect $net }
        lassign [[[lindex $members $first] getInst] getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        $net setDoNotTouch 1
        lappend ties $cell
      }
    }
  }
  foreach inst $spare_cells {
    if {[[$inst getMaster] getName] ne $flop_master} { $inst setDoNotTouch 1 }
  }
  set spare_cells [concat $spare_cells $ties]
  puts "spares: [llength $ties] tie cells"
}
tie_spares
