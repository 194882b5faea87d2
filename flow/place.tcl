source flow/config.tcl
set build $::env(BUILD)

read_views slow
read_db $build/grid.odb
read_sdc constraints/func.sdc
free_scan_enable
set_wire_parasitics
set_thread_count $threads
set_dont_use $dont_use

# CHECKS BEFORE PLACEMENT
# The run stops on a supply pin off the grid or an endpoint without a
# constraint, since either makes later figures meaningless. Macro legality is
# checked with the cells after legalization.
foreach net {VDD VSS} { check_power_grid -net $net }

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
# holds RESET_B with a tie cell. Synthesis leaves one tie of each kind, and
# here the loads are cut into groups of eight neighbours along the rows, the
# kit's fanout limit, each with its own tie. repair_tie_fanout would give every
# pin its own tie, some 10,000 cells.
proc share_ties {master_name port fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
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
# Wires longer than 800 um get a buffer, about the width of a macro column.
# At 400 um the stage added 4,400 buffers (run 15), most on nets that met
# timing anyway.
estimate_parasitics -placement
repair_design -max_wire_length 800
detailed_placement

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
