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
# they are legalized. A net whose pins changed loses its wires and is routed
# again; the others keep theirs.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set names {}
    foreach iterm [$net getITerms] { lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

if {$setup_slack < 0 || $hold_slack < 0.02} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  set pins_before [net_pins $block]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -skip_last_gasp
  repair_timing -hold -hold_margin 0.05
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  set changed [dict create]
  dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    dict set changed $name 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed [$net getName] 1 }
    }
  }
  set rerouted 0
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
  puts "eco: $rerouted nets routed again"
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
