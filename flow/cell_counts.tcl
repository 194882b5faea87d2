# Placed cells of a database by the step that added them, with the buffers
# of the repairs split by the net that they carry: the scan enable, a reset,
# or any other net. Fill cells are not counted.
set build $::env(BUILD)
set stage [expr {[info exists ::env(COUNT_STAGE)] ? $::env(COUNT_STAGE) : "final/sfc"}]
read_db $build/$stage.odb
set block [ord::get_db_block]

# NAMES OF INSERTED CELLS
# Each step names its cells, in the order in which they are tried
set kinds {
  {spare_*_tie*         "spare cells, their tie cells"}
  {spare_*              "spare cells"}
  {macro_diode_*        "diodes at macro pins"}
  {ANTENNA_*            diodes}
  {tie_*                "tie cells"}
  {scan_lockup_*        "scan lockup latches"}
  {clkbuf_macro_*       "macro clock buffers"}
  {clkbuf_*             "clock tree buffers"}
  {clkload*             "clock tree buffers"}
  {delaybuf_*           "clock tree buffers"}
  {*_split_*            "clock tree buffers"}
  {*_clone_*            "clock gate clones"}
  {hold*                "hold cells"}
  {eco_drive_*          "ECO buffers on long routed wires"}
  {eco_antenna_*        "ECO buffers beside antenna gates"}
  {input*               "port buffers"}
  {output*              "port buffers"}
  {wire*                "repair buffers, placement"}
  {place*               "repair buffers, placement"}
  {fanout*              "repair buffers, placement"}
  {max_length*          "repair buffers, after placement"}
  {load_slew*           "repair buffers, after placement"}
  {max_cap*             "repair buffers, after placement"}
  {split*               "timing repair"}
  {rebuffer*            "timing repair"}
}

# The net that a buffer carries, found by going up through buffers
proc root_driver {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return [$driver getName] }
    set inst $driver
  }
  return ""
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  set kind "synthesis"
  foreach entry $kinds {
    if {[string match [lindex $entry 0] $name]} {
      set kind [lindex $entry 1]
      break
    }
  }
  if {[string match "repair buffers*" $kind]} {
    set root [root_driver $inst]
    if {$root eq "scan_en"} {
      set kind "$kind, scan enable"
    } elseif {[regexp {reset|resetn|rst_|_sync\.q|bus_alive|trst_n} $root]} {
      set kind "$kind, resets"
    } else {
      set kind "$kind, other nets"
    }
  }
  dict incr counts $kind
  incr total
}

set report [open $build/reports/cell_counts.txt w]
puts $report [format "%-48s %7s" "cells of $stage.odb" count]
foreach kind [lsort [dict keys $counts]] {
  puts $report [format "%-48s %7d" $kind [dict get $counts $kind]]
}
puts $report [format "%-48s %7d" "total (macros and fill left out)" $total]
close $report
puts [exec cat $build/reports/cell_counts.txt]
