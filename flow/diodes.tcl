# DIODES AT THE MACRO PINS
# An SRAM's gates and drivers sit behind its pins, with wire of its own
# that the router does not see. The LEF gives each input a partial metal
# area of its own on Metal2 (12.15 um2 on 0.20 um2 of gate at A_BIST_ADDR of
# the 512x64 macro, a ratio of 60 of the 200 allowed), and OpenROAD's
# antenna check leaves it out, so a net into a macro can pass
# check_antennas and still break the rule in the GDS. Each driver inside a
# macro protects a gate outside only once its own metal joins the gate's,
# which for a route reaching the pin from Metal3 up is not at Metal2.
#
# Every signal input of a macro therefore gets an sg13g2_antennanp of its
# own in the row in front of its pin, and every gate that a macro output
# drives gets one beside its input pin. A diode there is joined on Metal1
# or Metal2, in the fragment that holds the gate. The diodes are placed
# before global routing, after the clock tree, since a diode on a clock net
# before the tree would stay on the root net, far from its pin.
proc place_macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { error "diodes: sg13g2_antennanp not found" }
  set width [$master getWidth]
  set height [$master getHeight]
  set core [$block getCoreArea]

  # One target for each macro input pin and each gate a macro output drives
  set targets {}
  set macros 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    incr macros
    set box [$macro getBBox]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} { error "diodes: [$macro getName]/[$mterm getName] has no shape" }
      switch [$mterm getIoType] {
        INPUT {
          # The row just outside the macro's edge at the pin
          if {$pin_y > $middle_y} {
            set y [$box yMax]
          } else {
            set y [expr {[$box yMin] - $height}]
          }
          lappend targets [list $net $pin_x $y $iterm]
        }
        OUTPUT {
          foreach load [$net getITerms] {
            if {[$load getInst] eq $macro || ![$load isInputSignal]} continue
            lassign [$load getAvgXY] found load_x load_y
            if {!$found} { error "diodes: [[$load getInst] getName]/[[$load getMTerm] getName] has no shape" }
            lassign [[$load getInst] getLocation] cell_x cell_y
            lappend targets [list $net $load_x $cell_y $load]
          }
        }
        default {
          error "diodes: [$macro getName]/[$mterm getName] is [$mterm getIoType]"
        }
      }
    }
  }
  if {$macros == 0} { error "diodes: the block holds no macros" }

  # Each diode starts centred on its pin and is legalized afterwards
  set count 0
  set ::macro_diode_pins {}
  foreach target $targets {
    lassign $target net x y pin
    lappend ::macro_diode_pins "macro_diode_$count" $pin
    set inst [odb::dbInst_create $block $master "macro_diode_$count"]
    [$inst findITerm A] connect $net
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  puts "diodes: $count at the pins of $macros macros"
  return $count
}

# Distance from each macro diode to the pin it serves, after legalization,
# in the session that placed the diodes
proc report_macro_diodes {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set distances {}
  foreach {name pin} $::macro_diode_pins {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "report_macro_diodes: $name is gone" }
    lassign [[$inst findITerm A] getAvgXY] found x y
    lassign [$pin getAvgXY] found pin_x pin_y
    lappend distances [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
  }
  set count [llength $distances]
  if {$count == 0} { error "report_macro_diodes: no macro diodes" }
  set distances [lsort -real $distances]
  set output [open $file w]
  puts $output "macro diodes: $count"
  puts $output [format "distance from diode pin to the pin it serves: median %.1f um, 95%% %.1f um, worst %.1f um" \
    [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {int($count * 0.95)}]] [lindex $distances end]]
  close $output
}
