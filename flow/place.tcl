source flow/config.tcl
set build $::env(BUILD)

read_views slow
read_db $build/grid.odb
read_sdc constraints/func.sdc
free_scan_enable
set_wire_parasitics
set_thread_count $threads
set_dont_use $dont_use
set slew_length [rsz::find_buffer_max_wire_length [get_lib_cells sg13g2_buf_1] [lindex [sta::scenes] 0]]
set max_wire_length [expr {round($slew_length * 1e6 / (1.11 * 1.15))}]
puts "repair: wires over $max_wire_length um get a repeater ([format %.0f [expr {$slew_length * 1e6}]] um at the slew limit)"

# CHECKS BEFORE PLACEMENT
# The run stops on a supply pin off the grid or an endpoint without a
# constraint, since either makes later figures meaningless. Macro legality is
# checked with the cells after legalization.
foreach net {VDD VSS} { check_power_grid -net $net }

# CAPTURE REGISTERS AT THE MACRO PINS
# Each A_DOUT bit is captured by a flop placed in front of its own pin, in
# the rows next to the macro's pin edge, and the flops stay fixed through
# global placement so that the logic they feed is placed around them. Left to
# timing-driven placement, the TABLE and ERRORS capture flops stood 110 to 180
# um from their pins on average and up to 357 um (run 20), pulled towards the
# mapper loop, and the read path missed setup. Flops are packed along two or
# three rows in the order of their pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[lindex [$block getRows] 0] getSpacing]
set capture_rows 3
set capture_flops {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set loads {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {$flop eq $macro} continue
      if {![[$flop getMaster] isSequential]} {
        error "capture: [$net getName] of [$macro getName] drives [$flop getName], not a flop"
      }
      lappend loads [list $pin_x $pin_y $flop]
    }
  }
  if {[llength $loads] == 0} { error "capture: no capture flops found at [$macro getName]" }

  # Rows on the pin side, nearest first, that reach across the pin span
  set pins_on_top [expr {[lindex $loads 0 1] > ([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} continue
    if {$pins_on_top && [$row_box yMin] >= [$box yMax]} {
      lappend candidates [list [expr {[$row_box yMin] - [$box yMax]}] $row_box $row]
    } elseif {!$pins_on_top && [$row_box yMax] <= [$box yMin]} {
      lappend candidates [list [expr {[$box yMin] - [$row_box yMax]}] $row_box $row]
    }
  }
  set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$capture_rows - 1}]]
  if {[llength $candidates] < $capture_rows} { error "capture: no rows in front of [$macro getName]" }

  # Each flop goes to the row where it lands nearest its pin
  set row_end [lrepeat $capture_rows -1000000000]
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load pin_x pin_y flop
    set width [[$flop getMaster] getWidth]
    set best ""
    for {set index 0} {$index < $capture_rows} {incr index} {
      set row_box [lindex $candidates $index 1]
      set x [expr {max($pin_x - $width / 2, [lindex $row_end $index], [$row_box xMin])}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
      if {$x + $width > [$row_box xMax]} continue
      set cost [expr {abs($x + $width / 2 - $pin_x) + [lindex $candidates $index 0]}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $x [$row_box yMin]] }
    }
    if {$best eq ""} { error "capture: no room for [$flop getName] in front of [$macro getName]" }
    lassign $best cost index x y
    $flop setOrient [[lindex $candidates $index 2] getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lset row_end $index [expr {$x + $width}]
    lappend capture_flops $flop
  }
}
puts "capture: [llength $capture_flops] flops placed at their macro pins"

# MAPPER LOOP REGIONS
# Each colour's table loop runs from the table's capture registers back to
# its address pins in two cycles (DR-10). The macros block Metal1 to Metal4
# and Metal5 runs across, so a loop placed in another strip detours round the
# macro column: in run 13 lane R's loop sat in the ERRORS strip, 700 um from
# its table and 3.8 ns late at global route. The loop cells are held in the
# strip that their table faces, TABLE_R and TABLE_G in the lower one and
# TABLE_B in the next, reaching 100 um into the centre. The regions guide
# global placement only and are removed after it, so that tie cells and
# repair buffers may still be legalized inside the strips.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {lower upper tables} {table_r table_g {table_r table_g} table_b errors {table_b}} {
  set lower_box [[$block findInst u_${lower}.u_sram] getBBox]
  set upper_box [[$block findInst u_${upper}.u_sram] getBBox]
  set region [odb::dbRegion_create $block "strip_$lower"]
  $region setRegionType INCLUSIVE
  # Two rows clear of the macros, which the placer would otherwise count
  # into the region and then diverge
  set clear [expr {round(2 * 3.78 * $dbu)}]
  odb::dbBox_create $region [$core xMin] [expr {[$lower_box yMax] + $clear}] \
    [expr {[$lower_box xMax] + 100 * $dbu}] [expr {[$upper_box yMin] - $clear}]
  set group [odb::dbGroup_create $region "strip_$lower"]
  set members 0
  foreach table $tables {
    set capture [get_fanout -from [get_pins u_${table}.u_sram/A_DOUT*] -only_cells -trace_arcs timing -levels 1]
    set from_capture [get_fanout -from [get_pins -of_objects $capture -filter "direction==output"] -only_cells -trace_arcs timing]
    set to_address [dict create]
    foreach cell [get_fanin -to [get_pins u_${table}.u_sram/A_ADDR*] -only_cells -trace_arcs timing] {
      dict set to_address [get_full_name $cell] 1
    }
    foreach cell $from_capture {
      if {![dict exists $to_address [get_full_name $cell]]} continue
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
      $group addInst $inst
      incr members
    }
  }
  puts "region strip_$lower: $members loop cells"
}

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_bottom-$signal_top
# Timing-driven, so that nets on the TABLE address loop stay short: without
# it, one gate of that loop drove 0.1 pF of wire to the macro pin (run 12).
global_placement -density 0.62 -pad_left 1 -pad_right 1 -timing_driven
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
foreach flop $capture_flops { $flop setPlacementStatus PLACED }

# SPARE CELLS
source flow/spares.tcl

# SCAN CHAINS
source flow/stitch.tcl
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "check_setup: unconstrained endpoints checked"

# PORT BUFFERS
# Every port that switches gets a buffer of its own, after stitching since
# the scan outputs move then. buffer_ports passes over inputs under case
# analysis, so scan_mode is freed for it.
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_mode]

# TIE CELLS
# Every flop has a reset pin, so each resetless or synchronously reset flop
# holds RESET_B with a tie cell. The spare cells keep their own ties. Synthesis leaves one tie of each kind, and
# here the loads are cut into groups of eight neighbours along the rows, the
# kit's fanout limit, each with its own tie. repair_tie_fanout would give every
# pin its own tie, some 10,000 cells.
proc share_ties {master_name port fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $y $x $iterm]
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
  set loads [lsort -integer -index 1 $loads]
  set loads [lsort -integer -index 0 $loads]
  set group 0
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set members [lrange $loads $first [expr {$first + $fanout - 1}]]
    set net [odb::dbNet_create $block "tie_${master_name}_${group}_net"]
    set tie [odb::dbInst_create $block $master "tie_${master_name}_$group"]
    [$tie findITerm $port] connect $net
    foreach member $members { [lindex $member 2] connect $net }
    lassign [lindex $members 0] y x
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr group
  }
  puts "ties: [llength $loads] $master_name loads on $group cells"
}
share_ties [lindex $tie_high 0] [lindex $tie_high 1] 8
share_ties [lindex $tie_low 0] [lindex $tie_low 1] 8

write_db $build/global.odb

# REPAIR AND LEGALIZE
# Long wires get a repeater, and the length follows from the slew limit. A
# drive-1 buffer, the repeater this stage uses, reaches the Liberty limit of
# 2.51 ns at the far end of 1,147 um of wire with the average signal-layer RC
# of the slow corner, capacitance scaled as sign-off's
# (rsz::find_buffer_max_wire_length). Two factors shorten that: the routed
# wire of run 20 was 1.11 times the placed half-perimeter (4.88 m against
# 4.41 m), and the later stages repair with a slew margin of 15%. The result
# is about 900 um. The length is found at the start of the stage,
# since the timing-driven placement's repairs change what the resizer takes
# for the buffer's input slew (it gave 1,631 um there). At 400 um the stage
# added 4,400 buffers (run 15), most on nets that met timing anyway.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
foreach inst $spare_cells { $inst setPlacementStatus FIRM }

# TIMING REPAIR
# repair_timing can string dozens of rebuffer cells along a side path and
# then give up on it (a chain of 36 on the mapper's error path in run 4).
# Rebuffers driven by another rebuffer are removed, and the paths are repaired
# again by sizing and cloning alone.
repair_timing -setup -skip_last_gasp
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  if {[string match rebuffer* $driver]} { lappend chained [$inst getName] }
}
puts "chained rebuffer cells: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp -skip_buffering
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $build/reports/place_hold.txt
report_wns > $build/reports/place_summary.txt
report_tns >> $build/reports/place_summary.txt
report_design_area >> $build/reports/place_summary.txt

write_db $build/place.odb
