source flow/config.tcl

read_views typical
read_db $::env(DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# WORKLOAD ACTIVITY
# The sign-off's activity file names the pins of its own netlist. Pins of
# the clock network are set again below from the clock rate and the duty of
# each clock gate's enable, so that a tree built since then is weighed with
# the same workload.
namespace eval ::so {}
source $::env(ACTIVITY)
proc gate_duty {name} {
  set name [string map {\\ {}} $name]
  set key "$name.GATE"
  if {![info exists ::so::activity($key)]} {
    regsub {_clone_[0-9]+$} $name {} base
    set key "$base.GATE"
  }
  if {![info exists ::so::activity($key)]} { error "no activity for the enable of $name" }
  return [lindex $::so::activity($key) 1]
}

# CLOCK NETWORK BY LEVEL
set block [ord::get_db_block]
set rates {clk_px 2.4e8 hclk 1.2e8 tck 4.0e7}
set levels [dict create]
set out [open $::env(OUT) w]
puts $out "clock\tlevel\tinstance\tcell\tfanout\tduty\tinternal_mw\tswitching_mw\tpin_ff\tload_ff"
foreach port {clk_px hclk tck} {
  set front [list [list [[$block findBTerm $port] getNet] 1.0 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net duty level
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set rate [expr {[dict get $rates $port] * $duty}]
        sta::set_power_pin_activity [get_pins "[$inst getName]/$pin"] $rate 0.5
        set gate [expr {$cell eq "sg13g2_slgcp_1" && $pin eq "CLK"}]
        if {!$gate && ![regexp {^sg13g2_(buf|inv|dlygate)} $cell]} continue
        set output_duty $duty
        if {$gate} { set output_duty [expr {$duty * [gate_duty [$inst getName]]}] }
        set driven 0
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set output_pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
          sta::set_power_pin_activity $output_pin [expr {[dict get $rates $port] * $output_duty}] 0.5
          set fanout [expr {[llength [[$output getNet] getITerms]] - 1}]
          lappend next [list [$output getNet] $output_duty [expr {$level + 1}] $inst $cell $fanout]
          incr driven
        }
        # A buffer with a floating output is a dummy load of the tree builder
        if {!$driven} { lappend records [list $port [expr {$level + 1}] $inst $cell 0 $output_duty] }
      }
    }
    foreach item $next {
      lassign $item net duty level inst cell fanout
      lappend records [list $port $level $inst $cell $fanout $duty]
    }
    set front $next
  }
}

# POWER
# A net's switching power is half its capacitance times the supply squared
# times its transitions per second, which gives the load that each level
# switches. The pin part is the Liberty's, and the rest is wire.
set supply 1.2
set clock_internal 0.0
set clock_switching 0.0
set level_table [dict create]
foreach record $records {
  lassign $record port level inst cell fanout duty
  lassign [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] internal switching leakage total
  set pin_load 0.0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [get_nets -of_objects [get_pins "[$inst getName]/[[$output getMTerm] getName]"]]
    set pin_load [expr {$pin_load + [$net pin_capacitance [sta::cmd_scene] max]}]
  }
  set load 0.0
  if {$duty > 0} { set load [expr {2.0 * $switching / ($supply * $supply * [dict get $rates $port] * $duty)}] }
  puts $out [format "%s\t%d\t%s\t%s\t%d\t%.4f\t%.5f\t%.5f\t%.2f\t%.2f" $port $level [$inst getName] $cell $fanout $duty [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$pin_load * 1e15}] [expr {$load * 1e15}]]
  set clock_internal [expr {$clock_internal + $internal}]
  set clock_switching [expr {$clock_switching + $switching}]
  set key "$port $level"
  if {![dict exists $level_table $key]} { dict set level_table $key {0 0 0 0 0 0.0 0.0 0.0 0.0} }
  lassign [dict get $level_table $key] buffers gates dummies sinks macro_buffers pins loads power_internal power_switching
  if {$cell eq "sg13g2_slgcp_1"} {
    incr gates
  } elseif {[string match clkbuf_macro* [$inst getName]]} {
    incr macro_buffers
  } elseif {$fanout == 0} {
    incr dummies
  } else {
    incr buffers
  }
  dict set level_table $key [list $buffers $gates $dummies [expr {$sinks + $fanout}] $macro_buffers [expr {$pins + $pin_load}] [expr {$loads + $load}] [expr {$power_internal + $internal}] [expr {$power_switching + $switching}]]
}
close $out
puts [format "%-6s %5s %7s %5s %5s %5s %6s %9s %9s %9s %9s" clock level buffers gates dummy macro loads pin_pf wire_pf int_mw sw_mw]
foreach key [lsort -dictionary [dict keys $level_table]] {
  lassign $key port level
  lassign [dict get $level_table $key] buffers gates dummies sinks macro_buffers pins loads power_internal power_switching
  puts [format "%-6s %5d %7d %5d %5d %5d %6d %9.3f %9.3f %9.3f %9.3f" $port $level $buffers $gates $dummies $macro_buffers $sinks [expr {$pins * 1e12}] [expr {($loads - $pins) * 1e12}] [expr {$power_internal * 1e3}] [expr {$power_switching * 1e3}]]
}
set sequential 0.0
set flops 0
foreach inst [get_cells -hierarchical *] {
  if {![string match *dfrbp* [get_property $inst ref_name]]} continue
  set sequential [expr {$sequential + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  incr flops
}
set dummy_loads [llength [lsearch -all -index 4 -exact $records 0]]
puts [format "clock network: %d cells (%d dummy loads), internal %.2f mW, switching %.2f mW, total %.2f mW" [llength $records] $dummy_loads [expr {$clock_internal * 1e3}] [expr {$clock_switching * 1e3}] [expr {($clock_internal + $clock_switching) * 1e3}]]
puts [format "registers: %d, %.2f mW" $flops [expr {$sequential * 1e3}]]
exit
