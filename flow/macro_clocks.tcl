# Late rising-edge arrival of each clock that reaches a pin upright in one
# scene, in ns. The scene only shows in the path tag, which reads
# "<index> <scene> ^max <clock> ^ (clock prop) ...".
proc macro_clock_arrivals {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals [dict create]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) (\S) \(clock prop\)} [$path tag] -> path_scene clock edge]} continue
    if {$path_scene ne $scene || $edge ne "^"} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {![dict exists $arrivals $clock] || $time > [dict get $arrivals $clock]} { dict set arrivals $clock $time }
  }
  $paths finish
  return $arrivals
}

proc macro_clock_spread {macro what pins clock scene} {
  set times {}
  foreach pin $pins {
    set arrivals [macro_clock_arrivals $pin $scene]
    if {![dict exists $arrivals $clock]} { error "report_macro_clocks: $clock does not reach [get_full_name $pin] ($what of $macro) at $scene" }
    lappend times [dict get $arrivals $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

proc report_macro_clocks {file} {
  set block [ord::get_db_block]
  set scenes [get_scenes]

  # The path iterators see arrivals only after a timing update
  sta::worst_slack_cmd max

  # REGISTER CLOCK PINS
  # The SRAM views model A_CLK as a register clock, so every macro is left
  # out of its own capture and driver lists below.
  set register_clocks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name [$pin instance]] $pin
  }

  # MACROS
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
  }
  if {![llength $macros]} { error "report_macro_clocks: the block holds no macros" }

  set rows {}
  foreach macro [lsort $macros] {
    set clock_pin [get_pins $macro/A_CLK]
    set clocks [dict keys [macro_clock_arrivals $clock_pin [lindex $scenes 0]]]
    if {[llength $clocks] != 1} { error "report_macro_clocks: $macro/A_CLK sees [llength $clocks] clocks ($clocks)" }
    set clock [lindex $clocks 0]

    # Capture registers take A_DOUT on D, directly or through buffers only.
    # Repair puts up to three buffers in a row on the read data, so each
    # chain is followed to its end. get_fanout lists the source instance
    # among the loads, hence the seen set.
    set captures {}
    set seen [dict create $macro 1]
    set loads [get_fanout -from [get_pins $macro/A_DOUT*] -only_cells -levels 1]
    while {[llength $loads]} {
      set next {}
      foreach load $loads {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[get_property $load is_buffer]} {
          lappend next {*}[get_fanout -from [get_pins -of_objects $load -filter "direction==output"] -only_cells -levels 1]
        } elseif {[dict exists $register_clocks $name]} {
          dict set captures $name [dict get $register_clocks $name]
        }
      }
      set loads $next
    }
    if {![dict size $captures]} { error "report_macro_clocks: no capture registers found on $macro/A_DOUT" }

    # Driver registers start the paths to the address and enables
    set controls [get_pins [list $macro/A_ADDR* $macro/A_MEN $macro/A_WEN $macro/A_REN]]
    set drivers {}
    foreach start [get_fanin -to $controls -startpoints_only -only_cells] {
      set name [get_full_name $start]
      if {$name ne $macro && [dict exists $register_clocks $name]} { dict set drivers $name [dict get $register_clocks $name] }
    }
    if {![dict size $drivers]} { error "report_macro_clocks: no registers drive the address or enables of $macro" }

    set row [list $macro [dict size $captures] [dict size $drivers]]
    foreach scene $scenes {
      set arrivals [macro_clock_arrivals $clock_pin $scene]
      if {![dict exists $arrivals $clock]} { error "report_macro_clocks: $clock does not reach $macro/A_CLK at $scene" }
      set at_clock [dict get $arrivals $clock]
      set capture [macro_clock_spread $macro capture [dict values $captures] $clock $scene]
      set driver [macro_clock_spread $macro driver [dict values $drivers] $clock $scene]
      lappend row $at_clock {*}$capture {*}$driver \
        [expr {$at_clock - [lindex $capture 1]}] [expr {$at_clock - [lindex $driver 1]}]
    }
    lappend rows $row
  }

  # TABLE
  set out [open $file w]
  puts $out "# report_macro_clocks (flow/macro_clocks.tcl): late arrival of the rising clock edge in ns"
  set head1 [format "%-20s %5s %5s" "" "" ""]
  set head2 [format "%-20s %5s %5s" macro cap drv]
  foreach scene $scenes {
    append head1 [format " | %-71s" $scene]
    append head2 [format " |%8s%8s%8s%8s%8s%8s%8s%8s%8s" A_CLK cap_min cap_avg cap_max drv_min drv_avg drv_max clk-cap clk-drv]
  }
  puts $out $head1
  puts $out $head2
  foreach row $rows {
    set line [format "%-20s %5d %5d" {*}[lrange $row 0 2]]
    set values [lrange $row 3 end]
    for {set first 0} {$first < [llength $values]} {incr first 9} {
      append line [format " |%8.3f%8.3f%8.3f%8.3f%8.3f%8.3f%8.3f%8.3f%8.3f" {*}[lrange $values $first [expr {$first + 8}]]]
    }
    puts $out $line
  }
  close $out
  return [llength $rows]
}

# BALANCE POINT
# The late arrival that a macro's clock is balanced to. For most macros it is
# the mean of the capture registers. A TABLE macro is balanced to the latest
# register that starts one of its address paths, since the DR-10 loop closes
# through its address on the same edge. The mean of the capture and address
# registers left TABLE_R 0.56 ns ahead of the lane register that starts its
# worst address path once routed (run 30, -0.143 ns in the ECO's first
# round), while its read path had 0.7 ns to spare.
proc macro_balance_point {macro} {
  if {[string match u_table_* $macro]} {
    set latest ""
    foreach flop [get_fanin -to [get_pins $macro/A_ADDR*] -startpoints_only -only_cells] {
      set clock_pin [get_pins -quiet -of_objects $flop -filter "name==CLK"]
      if {![llength $clock_pin]} continue
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    if {$latest eq ""} { error "macro_balance_point: no register starts an address path of $macro" }
    return $latest
  }
  set sum 0.0
  set count 0
  foreach flop [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -only_cells] {
    set sum [expr {$sum + [get_property [get_pins -of_objects $flop -filter "name==CLK"] arrival_max_rise]}]
    incr count
  }
  if {!$count} { error "macro_balance_point: no capture registers on $macro" }
  return [expr {$sum / $count}]
}

# One more buffer at the end of a macro's clock chain, placed on the last
# one, which then drives only the new buffer.
proc lengthen_macro_chain {macro last master index} {
  set block [ord::get_db_block]
  set output [[$last findITerm X] getNet]
  set prefix [string map {. _} $macro]
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_${prefix}_$index"]
  set net [odb::dbNet_create $block "clk_macro_${prefix}_$index"]
  $net setSigType CLOCK
  foreach pin [$output getITerms] {
    if {[$pin getInst] eq $last} continue
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
