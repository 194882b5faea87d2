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
set_wire_parasitics

# Repair on routed wires uses buffers of drive 2 and up. With the smallest one
# allowed, fanout buffers of drive 1 were left on 330 to 370 fF of wire with
# 2.3 ns of slew on the MBIST collar gates' enable (run 19).
set_dont_use [concat $dont_use sg13g2_buf_1]
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]

# The timer sees extracted wires only once the SPEF is read back. Up to run
# 18 this stage timed the layout without wires (+0.43 ns where sign-off
# found -2.99 ns), so its repairs missed the long nets.
proc extracted_timing {name} {
  global build platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
  report_wns > $build/reports/$name.txt
  report_tns >> $build/reports/$name.txt
  report_worst_slack -min >> $build/reports/$name.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/$name.txt
}

# Fanout is left to sign-off, which sets antenna diodes aside: the timer
# counts them as loads, up to 12 on one net.
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# REPAIR ROUND
# The round repairs from the extracted layout, then routes the whole block
# again from a new global route: an incremental route left a diagonal wire on
# a port net that the detailed router refused (run 17). The margins cover
# sign-off's slow corner, which scales the extracted capacitance by 1.12.
# Only new and resized cells may move, so placed cells are locked while they
# are legalized; the macros stay FIRM. In run 19 the first round took hold
# from -0.13 to +0.02 ns while setup went from -0.33 to -0.39 ns, and a
# second round ended at -0.40 ns, since each new route moves the long wires
# again. One round is run.
set repair_rounds 1
set changed 0
for {set round 1} {$round <= $repair_rounds} {incr round} {
  extracted_timing eco_round_$round
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [electrical_misses]
  puts [format "eco: round %d, setup %.3f ns, hold %.3f ns, %d slew and capacitance misses" \
    $round $setup_slack $hold_slack $electrical]
  set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
  if {$setup_slack >= 0.1 && $hold_slack >= 0.05 && $electrical == 0 && $antennas == 0} break
  set changed 1

  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin 0.1 -skip_last_gasp
  repair_timing -hold -hold_margin 0.1

  # Hold repair puts slow delay cells straight onto macro inputs, whose slew
  # limit is 0.6 ns at slow (run 17's layout then had A_DIN pins at 1.0 ns),
  # so the design rules are repaired once more after it.
  repair_design -slew_margin 15 -cap_margin 15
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

  # ANTENNA ROUNDS
  # Each round puts diodes on the nets still in violation and routes again.
  # Run 19 left 3 nets after three rounds, one of them over the limit at
  # sign-off, so up to five are run.
  for {set antenna_round 1} {$antenna_round <= 5} {incr antenna_round} {
    set violations [check_antennas -report_file $build/reports/eco_antennas.txt]
    puts "eco: antenna round $antenna_round, $violations nets in violation"
    if {$violations == 0} break
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  }

  # The database is written before the next extraction, which drops the
  # router's patches (run 17 lost 9,757 of them that way, all min-area).
  write_db $build/eco.odb
}

# With nothing changed the routed database goes on as it is. After a last
# round the layout is extracted once more for the reports.
if {!$changed} {
  file copy -force $build/routed.odb $build/eco.odb
} elseif {$round > $repair_rounds} {
  extracted_timing eco_after
}

# REPORTS
report_checks -path_delay max -group_path_count 20 > $build/reports/eco_setup.txt
report_checks -path_delay min -group_path_count 20 > $build/reports/eco_hold.txt
report_wns > $build/reports/eco_summary.txt
report_tns >> $build/reports/eco_summary.txt
report_worst_slack -min >> $build/reports/eco_summary.txt
report_design_area >> $build/reports/eco_summary.txt
puts [format "eco: after, setup %.3f ns, hold %.3f ns, %d slew and capacitance misses" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [electrical_misses]]
