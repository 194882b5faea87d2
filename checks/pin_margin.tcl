source flow/config.tcl

proc fail {text} {
  puts "FAIL pin_margin: $text"
  exit 1
}

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# INPUTS
foreach name {DB SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {DB SPEF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} { fail "$name $::env($name) is missing or empty" }
}
set threshold [setting THRESHOLD 0.90]
set thresholds [dict create \
  capacitance [setting CAPACITANCE_THRESHOLD $threshold] \
  slew [setting SLEW_THRESHOLD $threshold] \
  "input slew" [setting SLEW_THRESHOLD $threshold]]
dict for {kind value} $thresholds {
  if {![string is double -strict $value] || $value <= 0.0} { fail "threshold for $kind is '$value'" }
}
set started [clock seconds]

# DESIGN AT THE SLOW CORNER
read_views slow
if {[catch {read_db $::env(DB)} message]} { fail "cannot read $::env(DB): $message" }

set stream [open $::env(SPEF)]
set header [read $stream 2000]
close $stream
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF} $header -> spef_scale]} {
  fail "no *C_UNIT line in picofarads in the header of $::env(SPEF)"
}

# Slow-corner files carry the slow capacitance scale in their unit. The
# nominal SPEF of the final views reads 12% low at this corner.
if {abs($spef_scale - [dict get $capacitance_scale slow]) > 1e-6} {
  fail "$::env(SPEF) has *C_UNIT $spef_scale PF, not the slow corner's [dict get $capacitance_scale slow] PF"
}
if {[catch {read_spef $::env(SPEF)} message]} { fail "cannot read $::env(SPEF): $message" }

# A mode name reads that mode's constraints, anything else is a list of files.
set constraints [setting SDC func]
if {[llength $constraints] == 1 && [file isfile constraints/$constraints.sdc]} {
  set constraints [list constraints/$constraints.sdc]
}
set ::clock_tree_built 1
foreach file $constraints {
  if {![file isfile $file]} { fail "constraints file $file is missing" }
  if {[catch {read_sdc $file} message]} { fail "cannot read $file: $message" }
}
set_propagated_clock [all_clocks]

# The functional mode holds scan_en by case analysis, which would leave its
# tree of about 2,000 buffers out of the capacitance check. It is freed here
# as in the flow and in shift mode, since it switches on the tester.
if {[get_ports -quiet scan_en] ne ""} {
  unset_case_analysis [get_ports scan_en]
}
set_cmd_units -capacitance fF -time ns

# PINS
set ports [dict create]
foreach port [get_ports *] { dict set ports [get_full_name $port] 1 }
set drivers [dict create]
foreach direction {output tristate bidirect} {
  foreach pin [get_pins -quiet -hierarchical * -filter "direction == $direction"] {
    dict set drivers [get_full_name $pin] $pin
  }
}
if {[dict size $drivers] == 0} { fail "no driver pins in $::env(DB)" }

# PARASITICS
# A driver without parasitics sees its pin loads alone, so every one that
# drives a load must be annotated. Unused input ports and the clock tree's
# dummy loads drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation count after read_spef"
}
set bare {}
set idle 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[dict exists $ports $name]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  set loads 0
  if {$net ni {"" NULL}} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$loads > 0} { lappend bare $name } else { incr idle }
}
if {$unannotated >= [dict size $drivers]} {
  fail "no driver is annotated by $::env(SPEF)"
}
if {[llength $bare] > 0} {
  fail "[llength $bare] drivers with loads have no parasitics in $::env(SPEF): [join [lrange $bare 0 9] {, }]"
}

# LIMIT CHECKS
# This OpenSTA has no per-pin limit call in Tcl, so its report of every pin
# that has a limit is read instead. Each row holds the tightest of the
# Liberty pin, cell and library default limits and of any SDC limit.
proc limit_rows {kind count} {
  sta::redirect_string_begin
  report_check_types -max_$kind -max_count $count -no_line_splits -digits 6
  set text [sta::redirect_string_end]
  set rows {}
  set table 0
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {!$table} {
      if {[string match "----*" $line]} { set table 1 }
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
      fail "unparsed line in the max_$kind report: $line"
    }
    lappend rows [list $pin $value $limit]
  }
  if {[llength $rows] >= $count} { fail "the max_$kind report stopped at $count pins" }
  return $rows
}

set report_count [expr {[llength [get_pins -hierarchical *]] + [dict size $ports] + 1}]
set results [dict create capacitance {} slew {} "input slew" {}]
set skipped [dict create capacitance 0 slew 0 "input slew" 0]
set limited [dict create capacitance {} slew {}]
foreach {check unit scale_to_unit} {capacitance fF 1.0 slew ps 1000.0} {
  foreach row [limit_rows $check $report_count] {
    lassign $row pin value limit
    if {[dict exists $ports $pin]} {
      dict incr skipped $check
      continue
    }
    set kind $check
    if {$check eq "slew" && ![dict exists $drivers $pin]} { set kind "input slew" }
    if {$check eq "capacitance" && ![dict exists $drivers $pin]} {
      fail "the capacitance report holds $pin, which is not a driver pin"
    }
    if {$limit <= 0.0} { fail "$check limit of $pin is $limit $unit" }
    dict set limited $check $pin 1
    dict lappend results $kind [list [expr {$value / $limit}] $pin \
      [expr {$value * $scale_to_unit}] [expr {$limit * $scale_to_unit}]]
  }
}

# COVERAGE
# OpenSTA leaves constant pins out of the capacitance check: tie cells and
# the trees of scan_mode and other pins held by case analysis.
set constant {}
set unlimited {}
dict for {name pin} $drivers {
  foreach check {capacitance slew} {
    if {[dict exists $limited $check $name]} continue
    if {$check eq "capacitance" && [sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend constant $name
    } else {
      lappend unlimited "$name ($check)"
    }
  }
}
if {[llength $unlimited] > 0} {
  fail "no limit for [llength $unlimited] driver pins: [join [lrange $unlimited 0 9] {, }]"
}

# REPORT
set units [dict create capacitance fF slew ps "input slew" ps]
set failures {}
set report [open $::env(OUT) w]
puts $report "# kind, pin, value, limit, ratio; capacitance in fF, slew in ps"
puts "pin_margin: $::env(DB) with $::env(SPEF) (*C_UNIT $spef_scale PF) and [join $constraints {, }]"
puts "pin_margin: [dict size $drivers] driver pins, [llength $constant] held constant and not checked for capacitance,\
  $idle unloaded drivers without parasitics"
puts "pin_margin: top-level ports are driven from outside the block and skipped\
  ([dict get $skipped capacitance] with a capacitance limit, [dict get $skipped slew] with a slew limit)"
dict for {kind rows} $results {
  set unit [dict get $units $kind]
  set limit_of_kind [dict get $thresholds $kind]
  set rows [lsort -real -decreasing -index 0 $rows]
  dict set results $kind $rows
  if {[llength $rows] == 0} { fail "no pin was read for $kind" }
  lassign [lindex $rows 0] ratio pin value limit
  puts [format "pin_margin: %s worst %.3f of limit at %s (%.2f %s / %.2f %s), %d pins" \
          $kind $ratio $pin $value $unit $limit $unit [llength $rows]]
  foreach row $rows {
    lassign $row ratio pin value limit
    puts $report [format "%s\t%s\t%.3f\t%.3f\t%.4f" [string map {" " _} $kind] $pin $value $limit $ratio]
    if {$ratio > $limit_of_kind} {
      lappend failures [format "%s %.3f of limit at %s (%.2f %s / %.2f %s), above %.2f" \
                          $kind $ratio $pin $value $unit $limit $unit $limit_of_kind]
    }
  }
}
foreach name [lsort $constant] {
  puts $report "constant\t$name"
}
close $report

foreach kind [dict keys $results] {
  set unit [dict get $units $kind]
  puts ""
  puts "Highest $kind ratios"
  puts [format "%-48s %-32s %10s %10s %6s" pin cell "value $unit" "limit $unit" ratio]
  foreach row [lrange [dict get $results $kind] 0 19] {
    lassign $row ratio pin value limit
    set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    puts [format "%-48s %-32s %10.2f %10.2f %6.3f" $pin $cell $value $limit $ratio]
  }
}
puts ""
puts "pin_margin: full list in $::env(OUT), [expr {[clock seconds] - $started}] s"

if {[llength $failures] > 0} {
  foreach line $failures { puts "FAIL pin_margin: $line" }
  exit 1
}
puts [format "PASS pin_margin: every pin within %.2f of its capacitance limit and %.2f of its slew limit" \
        [dict get $thresholds capacitance] [dict get $thresholds slew]]
