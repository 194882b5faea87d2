source flow/config.tcl
set build $::env(BUILD)

read_views {slow fast}
read_db $build/place.odb
read_sdc constraints/func.sdc
free_scan_enable
set_wire_parasitics
set_thread_count $threads
set_dont_use $dont_use
set_routing_layers -signal $signal_bottom-$signal_top

# CLOCK GATE CLONES
# A clock gate with more than 64 registers, or with registers spread over more
# than 1,000 um of half-perimeter, is split into clones, one for each group of
# at most 32 neighbouring registers within a 100 um tile, so that every gated
# branch is short and about as deep as a capture register row's. Left whole,
# the plane writer's two gates of 1,300 registers grew deep trees of their
# own, which the tree builder could only match by padding the other branches
# with delay buffers (run 9: 1.2 ns of spread at slow). A collecting word's 42
# registers lie along the hold bank over up to 1,540 um, and left whole one
# buf_4 leaf below the gate drove six of them over 470 um, at 396 ps of
# clock-pin slew at typical against 150 ps (run 31). Clones share the enable
# and scan enable nets, which are buffered again below.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gate_limit 64
set gate_group 32
set gate_span [expr {1000 * [$block getDbUnitsPerMicron]}]
set tile [expr {100 * [$block getDbUnitsPerMicron]}]
set clones 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} continue
  set gated [[$gate findITerm GCLK] getNet]
  set tiles [dict create]
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" [list $y $x $iterm]
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength [$gated getITerms]] <= $gate_limit + 1 && $span <= $gate_span} continue
  set groups {}
  dict for {key sinks} $tiles {
    set sinks [lsort -integer -index 1 $sinks]
    set sinks [lsort -integer -index 0 $sinks]
    set count [expr {([llength $sinks] + $gate_group - 1) / $gate_group}]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * [llength $sinks] / $count}]
      set last [expr {($part + 1) * [llength $sinks] / $count - 1}]
      lappend groups [lrange $sinks $first $last]
    }
  }
  if {[llength $groups] < 2} continue

  # The original gate keeps the first group and moves to its centroid
  set sum_x 0
  set sum_y 0
  foreach sink [lindex $groups 0] {
    lassign $sink y x iterm
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [lindex $groups 0]]
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $gate setPlacementStatus PLACED

  foreach group [lrange $groups 1 end] {
    set name "[$gate getName]_clone_$clones"
    set clone [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink y x iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock gates: $clones clones added"

# Distance from each gate to its farthest register
set report [open $build/reports/cts_gates.txt w]
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} continue
  lassign [$gate getLocation] gate_x gate_y
  set farthest 0
  set sinks 0
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance > $farthest} { set farthest $distance }
    incr sinks
  }
  puts $report [format "%-60s %5d sinks %8.1f um" [$gate getName] $sinks [expr {$farthest / 1000.0}]]
}
close $report
detailed_placement
estimate_parasitics -placement
repair_design

# MACRO CLOCK PINS
# The tree builder gives the macros a tree of their own and balances it with
# delay buffers against the registers. After routing that balance was lost:
# in run 20 TABLE_B was clocked 0.53 ns and ERRORS 0.37 ns after their
# capture registers, behind six delay buffers. The macros' clock pins are
# therefore left out of the tree and hung on the register tree afterwards,
# near their own capture registers (below).
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} { lappend clock_nets [[$port getNet] getName] }
  }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni $clock_nets} continue
    lappend macro_clock_pins [list $inst $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "macro clocks: [llength $macro_clock_pins] pins taken off the tree"

# CLOCK TREES
# The kit's fanout limit of 8 binds the tree too, so leaves take at most
# eight sinks. The clock gates form the tree builder's macro tree, which is
# clustered as tightly as the registers. The tree builder balances with the
# buffers that it is given, and with buf_8 in its list it placed buf_8 at
# every level: in run 28 the 2,595 tree buffers and 248 delay buffers of
# clk_px drew 27.5 mW, most of them driving five register pins over 50 um.
# Sink clusters now take buf_2 and may span 80 um, and long segments buf_4.
# Branch buffers take the root's buf_8. With a buf_4 root the branches were
# buf_4 too, and clock pins reached 0.18 ns of slew at typical against the
# 0.15 ns limit. Swapping sizes after the tree was built left the TABLE
# macros' clocks 0.3 ns ahead of their address registers.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -sink_clustering_buffer sg13g2_buf_2 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# MACROS ON THE REGISTER TREE
# Each macro's clock pins are driven by a buffer of their own from the net
# that clocks the gate of the macro's capture registers, placed at the
# macro's A_CLK pin. The TABLE capture registers have no gate, and their
# macro hangs on the net that feeds the leaf buffer of the first capture
# register found, which clocks 13 to 48 of the 64 in run 31. The buffer
# chain is lengthened below until the macro's clock arrives with its balance
# point. The chain only adds delay at light load, so it is made of buf_2.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_2]
proc capture_clock_net {macro} {
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {$flop eq $macro} continue
      set net [[$flop findITerm CLK] getNet]
      set leaf ""
      for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
        if {$driver eq ""} break
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} { return [[$driver findITerm CLK] getNet] }
        if {$leaf eq ""} { set leaf $driver }
        set net [[$driver findITerm A] getNet]
      }
      if {$leaf eq ""} break
      return [[$leaf findITerm A] getNet]
    }
  }
  error "macro clocks: no clock tree found above the capture registers of [$macro getName]"
}
set macro_clock_buffers [dict create]
foreach entry $macro_clock_pins {
  lassign $entry macro iterm
  set name [$macro getName]
  if {[dict exists $macro_clock_buffers $name]} {
    $iterm connect [[[lindex [dict get $macro_clock_buffers $name] end] findITerm X] getNet]
    continue
  }
  set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_macro_[string map {. _} $name]_0"]
  [$buffer findITerm A] connect [capture_clock_net $macro]
  set net [odb::dbNet_create $block "clk_macro_[string map {. _} $name]_0"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  set clock_pin [$macro findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set macro_clock_buffers $name [list $buffer]
}

# CLOCK FANOUT AND LONG BRANCHES
# The tree builder left the hclk register tree's root driving 16 buffers and
# hung a few registers on a branch buffer 700 um away (run 17). A clock
# buffer with more than eight loads gets a twin of the same size that takes
# the half of its loads to the east of their median, and long clock wires
# are buffered afterwards.
set clock_fanout_limit 8
set splits 0
for {set pass 0} {$pass < 4} {incr pass} {
  set found 0
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_* [$buffer getName]]} continue
    set output [$buffer findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] <= $clock_fanout_limit} continue
    set loads [lsort -integer -index 0 $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set name "[$buffer getName]_split_$splits"
    set twin [odb::dbInst_create $block [$buffer getMaster] $name]
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    set twin_net [odb::dbNet_create $block "${name}_net"]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach load $moved {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $twin_net
      incr sum_x $x
      incr sum_y $y
    }
    $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    incr splits
    incr found
  }
  if {$found == 0} break
}
puts "clock fanout: $splits buffers split"
repair_clock_nets -max_wire_length 500
detailed_placement


# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $build/reports/cts_latency.txt

# MACRO CLOCK BALANCE
# A buffer is added in front of a macro's clock pins while its clock arrives
# more than half a buffer earlier than its balance point at the slow corner
# (flow/macro_clocks.tcl): the mean of its capture registers, or for a TABLE
# macro the latest register that starts an address path. The macro's read
# path and the DR-10 address loop close on the same edge, so neither side
# gets useful skew.
source flow/macro_clocks.tcl
set added 0
for {set pass 0} {$pass < 8} {incr pass} {
  set found 0
  foreach name [dict keys $macro_clock_buffers] {
    set early [expr {[macro_balance_point $name] - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
    set chain [dict get $macro_clock_buffers $name]
    set last [lindex $chain end]
    set step [expr {[get_property [get_pins [$last getName]/X] arrival_max_rise] - [get_property [get_pins [$last getName]/A] arrival_max_rise]}]
    if {$early < $step / 2} continue
    dict lappend macro_clock_buffers $name [lengthen_macro_chain $name $last $clock_buffer [llength $chain]]
    incr added
    incr found
  }
  if {$found == 0} break
  detailed_placement
  estimate_parasitics -placement
}
puts "macro clocks: $added buffers added for balance"
report_macro_clocks $build/reports/cts_macro_clocks.txt
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 > $build/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 > $build/reports/cts_hold.txt
report_wns > $build/reports/cts_summary.txt
report_tns >> $build/reports/cts_summary.txt
report_worst_slack -min >> $build/reports/cts_summary.txt
report_design_area >> $build/reports/cts_summary.txt

write_db $build/cts.odb
