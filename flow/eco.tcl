source flow/config.tcl
set build $::env(BUILD)

# One corner, the slow one: the extraction annotates a single corner, and
# with two loaded the second timed without wires. Hold at the macro inputs,
# the largest hold in the design, is also worst at slow. Sign-off times the
# fast corner.
read_views slow
read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_thread_count $threads
set_dont_use $dont_use

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set changed 0
report_wns > $build/reports/eco_before.txt
report_tns >> $build/reports/eco_before.txt
report_worst_slack -min >> $build/reports/eco_before.txt
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before, setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# REPAIR ROUND
# Only new and resized cells may move, so the placed cells are locked while
# they are legalized. The round then routes the whole block again from its
# global route: an incremental route left a diagonal wire on a port net that
# the detailed router refused (run 17).
if {$setup_slack < 0 || $hold_slack < 0.02} {
  set changed 1
  set_wire_parasitics
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  repair_design
  repair_timing -setup -skip_last_gasp
  repair_timing -hold -hold_margin 0.05
  # Only cells that were merely PLACED are locked and released again, so
  # the macros stay FIRM (run 17 left them PLACED).
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set_routing_layers -signal $signal_bottom-$signal_top -clock Metal3-$signal_top
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_report_file $build/reports/congestion_eco.rpt
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
}

# ANTENNA ROUNDS
# Each round puts diodes on the nets still in violation and routes again.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $build/reports/eco_antennas.txt]
  puts "eco: antenna round $round, $violations nets in violation"
  if {$violations == 0} break
  set changed 1
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
}

# The database is written before the last extraction, which drops the
# router's patches (run 17 lost 9,757 of them that way, all min-area). With
# nothing changed the routed database goes on as it is.
if {$changed} {
  write_db $build/eco.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  file copy -force $build/routed.odb $build/eco.odb
}

# REPORTS
report_checks -path_delay max -group_path_count 20 > $build/reports/eco_setup.txt
report_checks -path_delay min -group_path_count 20 > $build/reports/eco_hold.txt
report_wns > $build/reports/eco_summary.txt
report_tns >> $build/reports/eco_summary.txt
report_worst_slack -min >> $build/reports/eco_summary.txt
report_design_area >> $build/reports/eco_summary.txt
puts [format "eco: after, setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
