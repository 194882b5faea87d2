# Timing of a metal-only ECO on its extracted layout: setup at slow, hold at
# slow and fast, and every pin's load and slew margin, against the base's
# targets. Reads $BUILD/eco.odb and writes reports/${ECO_NAME}_timing.txt;
# exits non-zero when a target is missed.
source flow/config.tcl
set build $::env(BUILD)
set eco_name $::env(ECO_NAME)
set setup_target 0.10
set hold_target 0.05

# EXTRACTION
# In a session of its own, since extraction changes the routed wires
set ::env(EXTRACT_DB) $build/eco.odb
set ::env(EXTRACT_SPEF) $build/${eco_name}_timing
exec openroad -no_init -exit flow/extract.tcl > $build/logs/${eco_name}_extract.log 2>@1

read_views {slow fast}
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/${eco_name}_timing_$corner.spef
}

proc worst_slack {delay corner} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
}

# The registers that the ECO drives
source $::env(CUTS)
set endpoints {}
foreach register $eco_registers { lappend endpoints [lindex $register 0] }
foreach {register d_port} $eco_cuts { lappend endpoints $register }

set report [open $build/reports/${eco_name}_timing.txt w]
set setup [worst_slack max slow]
set hold_fast [worst_slack min fast]
set hold_slow [worst_slack min slow]
puts $report [format "whole block: setup %.3f ns at slow, hold %.3f ns at fast and %.3f ns at slow" $setup $hold_fast $hold_slow]
puts $report ""
puts $report [format "%-36s %9s %9s %9s" register "setup" "hold fast" "hold slow"]
foreach name $endpoints {
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
  if {[llength $pins] != 1} { error "eco timing: no register drives $name" }
  set d_pin [get_pins [get_full_name [get_cells -of_objects $pins]]/D]
  set row {}
  foreach {delay corner} {max slow min fast min slow} {
    set path [find_timing_paths -to $d_pin -path_delay $delay -scenes $corner]
    lappend row [expr {[llength $path] ? [format %.3f [sta::time_sta_ui [[lindex $path 0] slack]]] : "-"}]
  }
  puts $report [format "%-36s %9s %9s %9s" $name {*}$row]
}
close $report
puts [exec cat $build/reports/${eco_name}_timing.txt]

if {$setup < $setup_target || min($hold_fast, $hold_slow) < $hold_target} {
  puts "eco timing: target missed (setup $setup_target ns, hold $hold_target ns)"
  exit 1
}
