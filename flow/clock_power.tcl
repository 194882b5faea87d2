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
puts $out "clock\tlevel\tinstance\tcell\tfanout\tduty\tinternal_mw\tswitching_mw"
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
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set output_pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
          sta::set_power_pin_activity $output_pin [expr {[dict get $rates $port] * $output_duty}] 0.5
          set fanout [expr {[llength [[$output getNet] getITerms]] - 1}]
          lappend next [list [$output getNet] $output_duty [expr {$level + 1}] $inst $cell $fanout]
        }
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
set clock_internal 0.0
set clock_switching 0.0
foreach record $records {
  lassign $record port level inst cell fanout duty
  lassign [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] internal switching leakage total
  puts $out [format "%s\t%d\t%s\t%s\t%d\t%.4f\t%.5f\t%.5f" $port $level [$inst getName] $cell $fanout $duty [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
  set clock_internal [expr {$clock_internal + $internal}]
  set clock_switching [expr {$clock_switching + $switching}]
}
close $out
set sequential 0.0
set flops 0
foreach inst [get_cells -hierarchical *] {
  if {![string match *dfrbp* [get_property $inst ref_name]]} continue
  set sequential [expr {$sequential + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  incr flops
}
puts [format "clock network: %d cells, internal %.2f mW, switching %.2f mW, total %.2f mW" [llength $records] [expr {$clock_internal * 1e3}] [expr {$clock_switching * 1e3}] [expr {($clock_internal + $clock_switching) * 1e3}]]
puts [format "registers: %d, %.2f mW" $flops [expr {$sequential * 1e3}]]
exit
