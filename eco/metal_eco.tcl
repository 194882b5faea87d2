# Metal-only ECO: binds a patch netlist to free spare cells of the base's
# final database, joins it at its cut points and routes the changed nets.
# No cell is added, moved or removed.
source flow/config.tcl
set build $::env(BUILD)
set patch_netlist $::env(PATCH_NETLIST)
set eco_name $::env(ECO_NAME)
source $::env(CUTS)

read_views slow
read_db $::env(BASE_DB)
set_thread_count $threads
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set report [open $build/reports/${eco_name}_bind.txt w]

# PATCH NETLIST
# Yosys's gate-level Verilog: port declarations, cells with named pin
# connections, and assignments between nets.
set stream [open $patch_netlist]
set text [read $stream]
close $stream
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
set statements [split [string map {"\n" " "} $text] ";"]

proc bits {range name} {
  if {$range eq ""} { return [list $name] }
  regexp {\[(\d+):(\d+)\]} $range -> high low
  set result {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend result "$name\[$bit\]" }
  return $result
}

set inputs {}
set outputs {}
set patch_cells {}
set aliases [dict create]
foreach statement $statements {
  set statement [string trim $statement]
  if {[regexp {^(input|output)\s+(\[\d+:\d+\])?\s*\\?(\S+)$} $statement -> direction range name]} {
    foreach bit [bits $range $name] { lappend ${direction}s $bit }
  } elseif {[regexp {^assign\s+\\?(\S+)\s*=\s*\\?(\S+)$} $statement -> left right]} {
    dict set aliases $left $right
  } elseif {[regexp {^(sg13g2_\w+)\s+\\?(\S+)\s*\((.*)\)$} $statement -> master name pins]} {
    set connections {}
    foreach {whole pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^\s)]+)\s*\)} $pins] {
      lappend connections $pin $net
    }
    lappend patch_cells [list $name $master $connections]
  } elseif {$statement ne "" && ![regexp {^(module|endmodule|wire)\y} $statement]} {
    error "eco: cannot read '$statement' in $patch_netlist"
  }
}
puts $report "patch: [llength $patch_cells] cells, [llength $inputs] inputs, [llength $outputs] outputs"

# A patch net that an assignment renames is the net it names
proc patch_net {name} {
  for {set depth 0} {$depth < 10 && [dict exists $::aliases $name]} {incr depth} {
    set name [dict get $::aliases $name]
  }
  return $name
}
source eco/eco_procs.tcl

# SPARES
set free_spares [free_spare_cells $block]
set spares_before [dict create]
dict for {key list} $free_spares { dict set spares_before $key [llength $list] }

# CUT POINTS
# A base net by name, a top port's net behind its port buffer, or the net on
# the D pin of the flop that drives a named net.
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}



proc flop_of {name} {
  set net [find_net $name]
  if {$net eq "NULL"} { error "eco: no net $name in the base" }
  set driver [driver_of $net]
  if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} { error "eco: $name is not driven by a flop" }
  return [$driver getInst]
}

proc base_net {reference} {
  if {[string match D:* $reference]} {
    set net [[[flop_of [string range $reference 2 end]] findITerm D] getNet]
    if {$net eq "NULL"} { error "eco: $reference has no net" }
    return $net
  }
  set bterm [$::block findBTerm $reference]
  if {$bterm ne "NULL"} {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver [driver_of [$bterm getNet]]
      if {$driver eq ""} { error "eco: output port $reference has no port buffer" }
      return [[[$driver getInst] findITerm A] getNet]
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
    if {[llength $loads] != 1} { error "eco: port $reference has [llength $loads] loads, not its port buffer alone" }
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  set net [find_net $reference]
  if {$net eq "NULL"} { error "eco: no net $reference in the base" }
  return $net
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}

# The nets that carry a base net's value: the net and those below its
# buffers
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} { lappend nets $out }
    }
  }
  return $nets
}

# PLACES AND BINDING
# A chain of drive-1 spares is only as fast as its wires. Bound greedily
# from its inputs, ECO 1's band logic strayed over the groups and its stages
# drove 20 to 80 fF each (-0.996 ns at slow on run 37's routed layout). Each
# patch cell therefore gets a place first, where its nets pull it between
# the base's drivers and loads, and the cells on the longest paths take
# the free spares nearest their places ahead of the others.
# Patch inputs: a base net, or a new register by its name
set register_names {}
foreach register $eco_registers { lappend register_names [lindex $register 0] }
set input_net [dict create]
set input_register [dict create]
foreach {port reference} $eco_inputs {
  if {$reference in $register_names} {
    dict set input_register $port $reference
  } else {
    dict set input_net $port [base_net $reference]
  }
}
foreach port $inputs {
  if {![dict exists $input_net $port] && ![dict exists $input_register $port]} { error "eco: input $port has no cut point" }
}

proc net_place {net} {
  set driver [driver_of $net]
  if {$driver ne ""} { return [center_of [$driver getInst]] }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "eco: net [$net getName] has neither driver nor port"
}

proc mean_place {places} {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

# Patch nets: each one's movable members (patch cells and new registers)
# and fixed places (base drivers and the cut registers)
set output_pins {X Y Q}
set members [dict create]
set fixed [dict create]
set driver_cell [dict create]
foreach cell $patch_cells {
  lassign $cell name master connections
  foreach {pin net} $connections {
    set net [patch_net $net]
    dict lappend members $net $name
    if {$pin in $output_pins} { dict set driver_cell $net $name }
  }
}
dict for {port net} $input_net { dict lappend fixed $port [net_place $net] }
foreach {register d_port} $eco_cuts { dict lappend fixed [patch_net $d_port] [center_of [flop_of $register]] }
foreach register $eco_registers {
  lassign $register name domain d_port reset
  dict lappend members [patch_net $d_port] $name
  dict lappend members $name $name
  if {$reset ne ""} { dict lappend fixed "reset:$name" [net_place [base_net $reset]] }
  dict lappend members "reset:$name" $name
}
dict for {port register} $input_register { dict lappend members [patch_net $port] $register }

set nets_of [dict create]
dict for {net list} $members {
  foreach name [lsort -unique $list] { dict lappend nets_of $name $net }
}

# A new register is also drawn to the base registers of its name
set peer_place [dict create]
foreach register $eco_registers {
  lassign $register name domain d_port reset
  regsub {\[\d+\]$} $name {} stem
  set peers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
    set peer [string map {\\ {}} [[$q getNet] getName]]
    if {[regsub {\[\d+\]$} $peer {} peer] && $peer eq $stem} { lappend peers [center_of $inst] }
  }
  if {[llength $peers]} { dict set peer_place $name [mean_place $peers] }
}

# Logic depth from the cut inputs and to the cut outputs
set depth [dict create]
set pending $patch_cells
while {[llength $pending] > 0} {
  set next {}
  foreach cell $pending {
    lassign $cell name master connections
    set level 0
    set ready 1
    foreach {pin net} $connections {
      if {$pin in $output_pins} continue
      set net [patch_net $net]
      if {[dict exists $driver_cell $net]} {
        set from [dict get $driver_cell $net]
        if {![dict exists $depth $from]} { set ready 0; break }
        set level [expr {max($level, [dict get $depth $from] + 1)}]
      }
    }
    if {$ready} { dict set depth $name $level } else { lappend next $cell }
  }
  if {[llength $next] == [llength $pending]} { error "eco: the patch netlist has a loop" }
  set pending $next
}
set height [dict create]
foreach entry [lsort -integer -decreasing -index 0 [lmap cell $patch_cells { list [dict get $depth [lindex $cell 0]] $cell }]] {
  lassign [lindex $entry 1] name master connections
  set level [expr {[dict exists $height $name] ? [dict get $height $name] : 0}]
  foreach {pin net} $connections {
    if {$pin in $output_pins} continue
    set net [patch_net $net]
    if {![dict exists $driver_cell $net]} continue
    set from [dict get $driver_cell $net]
    set old [expr {[dict exists $height $from] ? [dict get $height $from] : 0}]
    dict set height $from [expr {max($old, $level + 1)}]
  }
}
set longest 0
set criticality [dict create]
foreach cell $patch_cells {
  set name [lindex $cell 0]
  set length [expr {[dict get $depth $name] + ([dict exists $height $name] ? [dict get $height $name] : 0) + 1}]
  dict set criticality $name $length
  set longest [expr {max($longest, $length)}]
}
foreach register $eco_registers { dict set criticality [lindex $register 0] $longest }

# A net pulls its members towards the mean of its other pins, harder on the
# longer paths. Every member starts at the mean of the fixed places.
proc net_weight {net} {
  set weight 1.0
  foreach name [dict get $::members $net] {
    set weight [expr {max($weight, 1.0 + 3.0 * pow([dict get $::criticality $name] / double($::longest), 2))}]
  }
  return $weight
}
set all_fixed {}
dict for {net places} $fixed { lappend all_fixed {*}$places }
set anchor [mean_place $all_fixed]
set place_of [dict create]
dict for {name nets} $nets_of { dict set place_of $name $anchor }

# The base must still hold twice what the patch takes of each type within
# 250 um of the budget controller's and the registers' flops, counted as the
# placement counted against the first synthesis of the patch
set boxes {}
foreach pattern {u_budget.* u_regs.*} {
  set box {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [center_of $inst] x y
    set box [expr {$box eq "" ? [list $x $y $x $y] : [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
      [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
  }
  lappend boxes $box
}
set needs [dict create]
foreach cell $patch_cells { dict incr needs [lindex $cell 1] }
foreach register $eco_registers { dict incr needs "sg13g2_sdfrbpq_1:[lindex $register 1]" }
set short 0
dict for {key need} $needs {
  set near 0
  if {[dict exists $free_spares $key]} {
    foreach inst [dict get $free_spares $key] {
      lassign [center_of $inst] x y
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1)) <= 250 * $dbu} { incr near; break }
      }
    }
  }
  puts $report [format "reach %-24s %4d free within 250 um, the patch takes %3d" $key $near $need]
  if {$near < 2 * $need} { set short 1 }
}
flush $report
if {$short} { error "eco: fewer than twice the patch's spares of some type within 250 um" }
set weight_of [dict create]
dict for {net list} $members { dict set weight_of $net [net_weight $net] }

proc pulled_place {name places} {
  set sum_x 0.0
  set sum_y 0.0
  set total 0.0
  foreach net [dict get $::nets_of $name] {
    set others {}
    foreach member [lsort -unique [dict get $::members $net]] {
      if {$member ne $name} { lappend others [dict get $places $member] }
    }
    if {[dict exists $::fixed $net]} { lappend others {*}[dict get $::fixed $net] }
    if {[llength $others] == 0} continue
    lassign [mean_place $others] x y
    set weight [dict get $::weight_of $net]
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    set total [expr {$total + $weight}]
  }
  if {[dict exists $::peer_place $name]} {
    lassign [dict get $::peer_place $name] x y
    set sum_x [expr {$sum_x + 2.0 * $x}]
    set sum_y [expr {$sum_y + 2.0 * $y}]
    set total [expr {$total + 2.0}]
  }
  if {$total == 0} { return [dict get $places $name] }
  return [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
}

for {set round 0} {$round < 200} {incr round} {
  dict for {name nets} $nets_of { dict set place_of $name [pulled_place $name $place_of] }
}

# Binding: registers first, being one to a group, then the patch cells
# from the longest paths down. Two passes then move each cell to a nearer
# free spare where its bound neighbours now pull it.
set master_of [dict create]
foreach cell $patch_cells { dict set master_of [lindex $cell 0] [lindex $cell 1] }
foreach register $eco_registers {
  lassign $register name domain d_port reset
  dict set master_of $name "sg13g2_sdfrbpq_1:$domain"
}
set order {}
foreach register $eco_registers { lappend order [list [expr {$longest + 1}] [lindex $register 0]] }
foreach cell $patch_cells { lappend order [list [dict get $criticality [lindex $cell 0]] [lindex $cell 0]] }
set order [lmap entry [lsort -integer -decreasing -index 0 $order] { lindex $entry 1 }]

set bound [dict create]
set ideal $place_of
foreach name $order {
  set spare [take_spare [dict get $master_of $name] {*}[dict get $ideal $name]]
  dict set bound $name $spare
  dict set place_of $name [center_of $spare]
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach name $order {
    lassign [pulled_place $name $place_of] x y
    lassign [dict get $place_of $name] bx by
    set key [dict get $master_of $name]
    set old [dict get $bound $name]
    dict lappend ::free_spares $key $old
    set spare [take_spare $key $x $y]
    if {$spare ne $old} {
      $old setDoNotTouch 1
      dict set bound $name $spare
      dict set place_of $name [center_of $spare]
    }
  }
}

foreach name $order {
  lassign [dict get $ideal $name] x y
  lassign [dict get $place_of $name] sx sy
  puts $report [format "bind %-28s %-22s %-30s path %2d, %6.1f um from its place" $name [dict get $master_of $name] \
    [[dict get $bound $name] getName] [dict get $criticality $name] [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]]
}

# CONNECTIONS
# The incremental global route starts ahead of the first edit, so that it
# sees every net that the edits change. Started after them, it left the
# changed nets without guides (DRT-0222 on the trial of run 35's layout).
set_route_layers
global_route -start_incremental

# New nets take the ECO's name; a register's output net takes the RTL's.
set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }


set patch_nets [dict create]
proc new_net {name} {
  if {[dict exists $::patch_nets $name]} { return [dict get $::patch_nets $name] }
  set net_name "${::eco_name}_[regsub -all {[^A-Za-z0-9_]} $name _]"
  set net [odb::dbNet_create $::block $net_name]
  if {$net eq "NULL"} { error "eco: net $net_name exists already" }
  dict set ::patch_nets $name $net
  return $net
}

# A net's loads keep to the fanout limit. A pin takes the net of the buffer
# tree with a free load nearest to it. Where every net of the tree is full, a
# spare buffer takes the nearest net's nearest load and the new pin.
proc join_load {iterm net} {
  lassign [center_of [$iterm getInst]] x y
  set best ""
  set best_distance 0
  set nearest ""
  set nearest_distance 0
  foreach candidate [buffer_tree $net] {
    lassign [net_place $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $candidate
      set nearest_distance $distance
    }
    if {[load_count $candidate] >= $::fanout_limit} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    # The branch takes the ECO's own load nearest to the new pin, or else
    # the nearest base load that is neither a clock nor a clock gate's pin.
    set moved ""
    set moved_rank {}
    foreach load [$nearest getITerms] {
      if {[$load isOutputSignal]} continue
      if {[$load isClocked] || [string match sg13g2_*lgcp* [[[$load getInst] getMaster] getName]]} continue
      lassign [center_of [$load getInst]] lx ly
      set rank [list [expr {![string match spare_* [[$load getInst] getName]]}] [expr {abs($lx - $x) + abs($ly - $y)}]]
      if {$moved eq "" || [lindex $rank 0] < [lindex $moved_rank 0]
          || ([lindex $rank 0] == [lindex $moved_rank 0] && [lindex $rank 1] < [lindex $moved_rank 1])} {
        set moved $load
        set moved_rank $rank
      }
    }
    if {$moved eq ""} { error "eco: no load of [$nearest getName] can move to a branch" }
    set buffer [take_spare sg13g2_buf_4 $x $y]
    set best [new_net "[$nearest getName]_branch_[$buffer getName]"]
    attach $moved $best
    attach [$buffer findITerm A] $nearest
    attach [$buffer findITerm X] $best
    puts $::report "fanout: buffer [$buffer getName] on [$nearest getName] takes [[$moved getInst] getName]"
  }
  attach $iterm $best
}

# Registers: the spare flop's output net is renamed after the RTL register,
# its data comes from the patch and its reset from the named net, within the
# fanout limit like every other load (run 35's trial put a fourth load too
# many on u_regs.settings_reset_n, 12 against 8).
foreach register $eco_registers {
  lassign $register name domain d_port reset
  set flop [dict get $bound $name]
  if {[find_net $name] ne "NULL"} { error "eco: a net $name exists already" }
  set q [[$flop findITerm Q] getNet]
  if {$q eq "NULL"} { error "eco: spare [$flop getName] has no output net" }
  $q rename [db_name $name]
  touch $q
  dict for {port register_name} $input_register {
    if {$register_name eq $name} { dict set input_net $port $q }
  }
  if {$reset ne ""} { join_load [$flop findITerm RESET_B] [base_net $reset] }
  puts $report "register $name on [$flop getName] ($domain)"
}

proc patch_signal {name} {
  set name [patch_net $name]
  if {[dict exists $::input_net $name]} { return [dict get $::input_net $name] }
  if {[regexp {^1'b([01])$} $name -> value]} { error "eco: constant $name in the patch" }
  return [new_net $name]
}

# Outputs first, so that every patch net has its driver when its loads join
foreach direction {output input} {
  foreach cell $patch_cells {
    lassign $cell name master connections
    set spare [dict get $bound $name]
    foreach {pin net} $connections {
      set iterm [$spare findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
      if {[$iterm isOutputSignal] != ($direction eq "output")} continue
      if {$direction eq "output"} {
        attach $iterm [patch_signal $net]
      } else {
        join_load $iterm [patch_signal $net]
      }
    }
  }
}

# Data pins of the new registers and of the cut base registers
foreach register $eco_registers {
  lassign $register name domain d_port reset
  join_load [[dict get $bound $name] findITerm D] [patch_signal $d_port]
}
foreach {register d_port} $eco_cuts {
  join_load [[flop_of $register] findITerm D] [patch_signal $d_port]
}

# A patch net must have a driver
dict for {name net} $patch_nets {
  if {[driver_of $net] eq ""} { error "eco: patch net $name has no driver" }
}

foreach spare [dict values $bound] { $spare setDoNotTouch 1 }

# ROUTING
# The touched nets lose their wires and are routed again on the signal
# layers. Nets of the base that the router moves aside are routed again too.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build/reports/${eco_name}_congestion.rpt

# ESTIMATE
# Setup at slow on the global routes, to judge a binding before the long
# detailed route
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
estimate_parasitics -global_routing
puts $report ""
foreach register $eco_registers { lappend endpoints [dict get $bound [lindex $register 0]] }
foreach {register d_port} $eco_cuts { lappend endpoints [flop_of $register] }
foreach inst $endpoints {
  set path [find_timing_paths -to [get_pins [$inst getName]/D] -path_delay max]
  set slack [expr {[llength $path] ? [format %.3f [sta::time_sta_ui [[lindex $path 0] slack]]] : "-"}]
  puts $report [format "estimate %-30s setup %8s ns at slow on global routes" [$inst getName] $slack]
}
flush $report
detailed_route -output_drc $build/reports/${eco_name}_drc.rpt -droute_end_iter 64 -verbose 1

# The antenna rounds run in processes of their own (antenna_round.tcl), since
# the detailed router keeps its own copy of each routed net from one call to
# the next in a process and writes it back over a wire set by script. The
# stage hands them its database and the figures of its report.
set stream [open $build/eco_state.tcl w]
puts $stream [list set spares_before $spares_before]
puts $stream [list set bound_count [dict size $bound]]
puts $stream [list set touched_count [dict size $touched]]
puts $stream [list set antenna_repairs [dict create]]
puts $stream [list set held_nets {}]
puts $stream [list set antenna_done 0]
close $stream
close $report
write_db $build/eco_round.odb
