source flow/config.tcl
set build $::env(BUILD)

read_views {slow fast}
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
report_wns > $build/reports/eco_before.txt
report_tns >> $build/reports/eco_before.txt
report_worst_slack -min >> $build/reports/eco_before.txt
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: before, setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# REPAIR ROUND
# Only new and resized cells may move, so the placed cells are locked while
# the filler makes room, and wires are redone only on the nets that changed.
if {$setup_slack < 0 || $hold_slack < 0.02} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -skip_last_gasp
  repair_timing -hold -hold_margin 0.05
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  set_routing_layers -signal $signal_bottom-$signal_top -clock Metal3-$signal_top
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $build/reports/eco_antennas.txt
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}

# REPORTS
report_checks -path_delay max -group_path_count 20 > $build/reports/eco_setup.txt
report_checks -path_delay min -group_path_count 20 > $build/reports/eco_hold.txt
report_wns > $build/reports/eco_summary.txt
report_tns >> $build/reports/eco_summary.txt
report_worst_slack -min >> $build/reports/eco_summary.txt
report_design_area >> $build/reports/eco_summary.txt
puts [format "eco: after, setup %.3f ns, hold %.3f ns" [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]

write_db $build/eco.odb
