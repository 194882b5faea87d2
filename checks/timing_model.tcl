source flow/config.tcl
set side $::env(SIDE)
set corner $::env(CORNER)
set table [open $::env(OUT) w]

# PORT QUERIES
# The slack property of a port that reaches no endpoint is not INF, so paths
# are searched instead.
proc port_paths {port side count} {
  set from_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  find_timing_paths $from_to $port -path_delay $side -group_path_count $count -endpoint_path_count 1
}

proc worst_slack {port side} {
  set worst INF
  foreach path [port_paths $port $side 1] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Earliest arrival at an output after the edge of the clock that launches it.
proc earliest_clock_to_output {port} {
  set earliest {}
  foreach path_end [port_paths $port min 1] {
    set path [$path_end path]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
      error "no launch clock in the tag of the path to [get_full_name $port]: [$path tag]"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
    if {$earliest eq "" || $delay < [lindex $earliest 1]} { set earliest [list $clock $delay] }
  }
  return $earliest
}

proc write_port_slacks {table kind ports} {
  foreach port $ports {
    puts $table "$kind [get_full_name $port] [worst_slack $port max] [worst_slack $port min]"
  }
}

proc write_clock_to_output {table} {
  foreach port [all_outputs] {
    set earliest [earliest_clock_to_output $port]
    if {$earliest ne ""} {
      puts $table "output [get_full_name $port] [lindex $earliest 0] [format %.5f [lindex $earliest 1]]"
    }
  }
}

if {$side eq "block"} {
  # ROUTED BLOCK
  read_views $corner
  read_db $::env(DB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]

  # WITH DERATES
  write_port_slacks $table derated [all_inputs -no_clocks]
  write_clock_to_output $table

  # WITHOUT DERATES
  # The model's setup and hold values were measured without derates, so both
  # sides are compared without them.
  unset_timing_derate

  # Arrival at the register that each clock's budgets count from, taken from
  # the clock edge
  foreach clock {clk_px hclk tck} {
    set pin [lindex [at_mean_arrival $clock] end]
    set period [get_property [get_clocks $clock] period]
    puts $table "reference $clock [get_full_name $pin]"
    foreach edge {rise fall} offset [list 0.0 [expr {$period / 2.0}]] {
      foreach bound {min max} {
        set arrival [get_property $pin arrival_${bound}_$edge]
        puts $table "arrival $clock $edge $bound [format %.5f [expr {$arrival - $offset}]]"
      }
    }
  }

  # Ports with a path under set_max_delay, which the model turns into setup
  # checks against a clock
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    foreach path [port_paths $port max 1000] {
      if {[$path is_path_delay]} {
        puts $table "bounded [get_full_name $port]"
        break
      }
    }
  }
  write_port_slacks $table port [concat [all_inputs -no_clocks] [all_outputs]]
} elseif {$side eq "model"} {
  # MODEL IN A TOP NETLIST
  # The late model serves the latest paths and the early one the earliest, as
  # the chip reads them.
  foreach lib [set ${corner}_libs] { read_liberty $lib }
  read_liberty -max $::env(LIB)
  read_liberty -min $::env(LIB_EARLY)
  read_verilog $::env(TOP)
  link_design sfc_top
  foreach name [list sfc_$corner sfc_${corner}_early] {
    if {[get_lib_cells -quiet $name/sfc] eq ""} {
      error "no cell sfc in the library $name"
    }
  }

  set arrivals [open $::env(ARRIVALS)]
  foreach line [split [read $arrivals] \n] {
    if {[lindex $line 0] ne "arrival"} continue
    lassign $line - clock edge bound value
    set reference_arrival($clock,$edge,$bound) $value
  }
  close $arrivals
  read_sdc checks/timing_model_top.sdc
  write_port_slacks $table port [concat [all_inputs -no_clocks] [all_outputs]]

  # The clock-to-output table sits beside the block's, which is derated.
  set block_constraints [open constraints/func.sdc]
  set derates 0
  foreach line [split [read $block_constraints] \n] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      eval $line
      incr derates
    }
  }
  close $block_constraints
  if {$derates == 0} {
    error "no set_timing_derate in constraints/func.sdc"
  }
  write_clock_to_output $table
} else {
  error "SIDE must be block or model, not $side"
}

close $table
