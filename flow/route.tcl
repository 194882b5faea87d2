source flow/config.tcl
set build $::env(BUILD)

read_views {slow fast}
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_wire_parasitics
set_thread_count $threads
set_dont_use $dont_use

# DIODES AT THE MACRO PINS
source flow/diodes.tcl
place_macro_diodes
global_connect
detailed_placement
check_placement -verbose
report_macro_diodes $build/reports/macro_diodes.txt
puts [exec cat $build/reports/macro_diodes.txt]

# GLOBAL ROUTE
set_route_layers
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# TIMING WITH GLOBAL ROUTES
# Long nets are buffered again from their global routes. The margins leave
# room for the detours of detailed routing and for sign-off's slow corner,
# which scales the extracted capacitance by 1.12 (run 17 ended with 165 slew
# and 97 capacitance misses).
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# ANTENNAS
# Diodes go in before the filler, and each round routes the touched nets again.
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $build/reports/groute_antennas.txt

# FILLER
# Plain fill cells only, placed before detailed routing: the decap cells break
# the kit's Metal1 spacing next to some neighbours.
filler_placement $fill_cells
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 > $build/reports/groute_setup.txt
report_checks -path_delay min -group_path_count 20 > $build/reports/groute_hold.txt
report_wns > $build/reports/groute_summary.txt
report_tns >> $build/reports/groute_summary.txt
report_worst_slack -min >> $build/reports/groute_summary.txt
report_design_area >> $build/reports/groute_summary.txt

write_db $build/groute.odb
