source flow/config.tcl
set build $::env(BUILD)

read_views slow
read_verilog $build/synth/sfc.v
link_design sfc
read_sdc constraints/func.sdc

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# ROUTING TRACKS
# Signal tracks follow the cells' own grid, 0.48 um across and 0.42 um up,
# on every layer up to Metal5. The platform's tracks miss the pin grid on the
# vertical layers, which costs the router access points and time.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# The core snaps to the site and row grid, so the macros use the snapped box
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set core_height [expr {$core_top - $core_bottom}]

# MACROS
# Two columns of three facing pairs against the west and east core edges.
# The lower macro of a pair is mirrored (FS) so that both pin rows face the
# logic strip between them. The strips share out the height that the six
# macros leave, in whole rows, so the pairs need no snapping to the rows.
set block [ord::get_db_block]
set row_height 3.78
set site_width 0.48
set wide_master [[ord::get_db] findMaster $wide_sram]
set macro_width [expr {[$wide_master getWidth] / 1000.0}]
set macro_height [expr {[$wide_master getHeight] / 1000.0}]
# Pairs that meet back to back keep one row apart. The SRAM's n-well and
# Metal2 reach its outline, so abutted macros break the kit's n-well and
# Metal2 spacing along the whole seam (run 17).
set back_gap $row_height
set strip [expr {floor(($core_height - 6 * $macro_height - 2 * $back_gap) / 3.0 / $row_height) * $row_height}]

proc place_sram {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "macro $name is not in the netlist" }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
}

proc snap {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 0.5) * $step}]
}

# A macro side edge under a TopMetal1 strap gets two TopVia1 arrays there,
# one from the macro's Metal5 mesh and one from a rail's via stack, and they
# overlap (run 17: 560 TopVia1 markers). Every side edge therefore keeps 3 um
# clear of the straps.
set strap_step [expr {$tm1_pitch / 2.0}]
proc clear_of_straps {x} {
  global core_left tm1_offset tm1_width strap_step
  set phase [expr {fmod($x - $core_left - $tm1_offset, $strap_step)}]
  if {$phase < 0} { set phase [expr {$phase + $strap_step}] }
  set margin [expr {$tm1_width / 2.0 + 3.0}]
  return [expr {$phase >= $margin && $phase <= $strap_step - $margin}]
}

set west_x $core_left
set east_x [snap [expr {$core_right - $macro_width}] $site_width $core_left]
if {$east_x + $macro_width > $core_right} { set east_x [expr {$east_x - $site_width}] }
set columns [list \
  $west_x {u_table_r.u_sram u_table_g.u_sram u_table_b.u_sram u_errors.u_sram u_line0.u_sram u_line1.u_sram} \
  $east_x {u_plane0.u_sram u_plane1.u_sram u_plane2.u_sram u_plane3.u_sram u_line2.u_sram u_line3.u_sram}]
set pair_pitch [expr {2 * $macro_height + $strip + $back_gap}]
set strip_bottoms {}
foreach {x names} $columns {
  for {set pair 0} {$pair < 3} {incr pair} {
    set lower_y [expr {$core_bottom + $pair * $pair_pitch}]
    set upper_y [expr {$lower_y + $macro_height + $strip}]
    place_sram [lindex $names [expr {2 * $pair}]] $x $lower_y MX
    place_sram [lindex $names [expr {2 * $pair + 1}]] $x $upper_y R0
    lappend strip_bottoms [expr {$lower_y + $macro_height}]
  }
}
foreach edge [list [expr {$west_x + $macro_width}] $east_x] {
  if {![clear_of_straps $edge]} { error "macro edge at x $edge um lies under a TopMetal1 strap" }
}
set top_y [expr {$core_top - $macro_height}]
if {$top_y - [lindex $strip_bottoms 2] - $strip - $macro_height > 2 * $row_height} {
  puts "note: [expr {$top_y - [lindex $strip_bottoms 2] - $strip}] um left above the top pair"
}

# Vector buffers sit against the north edge in the centre, pins facing south
set narrow_master [[ord::get_db] findMaster $narrow_sram]
set narrow_width [expr {[$narrow_master getWidth] / 1000.0}]
set narrow_height [expr {[$narrow_master getHeight] / 1000.0}]
set centre_left [expr {$west_x + $macro_width}]
set centre_right $east_x
# The gap between them is wider than the TopMetal1 pitch, so that the rows
# in it always meet a strap of each rail, and it is chosen with the position
# so that all four side edges stay clear of the straps.
set narrow_gap [snap 123.2 $site_width 0.0]
set centred [snap [expr {($centre_left + $centre_right - 2 * $narrow_width - $narrow_gap) / 2.0}] $site_width $core_left]
set narrow_x ""
for {set step 0} {$step < 200 && $narrow_x eq ""} {incr step} {
  foreach candidate [list [expr {$centred + $step * $site_width}] [expr {$centred - $step * $site_width}]] {
    set second [snap [expr {$candidate + $narrow_width + $narrow_gap}] $site_width $core_left]
    set edges [list $candidate [expr {$candidate + $narrow_width}] $second [expr {$second + $narrow_width}]]
    set clear 1
    foreach edge $edges { if {![clear_of_straps $edge]} { set clear 0 } }
    if {$clear} {
      set narrow_x $candidate
      set narrow_second $second
      break
    }
  }
}
if {$narrow_x eq ""} { error "no position keeps the vector buffers' edges clear of the straps" }
set narrow_y [expr {$core_top - $narrow_height}]
place_sram u_vectors0.u_sram $narrow_x $narrow_y R0
place_sram u_vectors1.u_sram $narrow_second $narrow_y R0

# Rows under and beside the macros are removed with a small halo. Above and
# below a macro the halo must take out a row whose n-well would come within
# the kit's 1.8 um of the macro's own (the vector buffers sit off the row
# grid).
cut_rows -halo_width_x 2.0 -halo_width_y 2.5

# PINS
# Pixels enter beside the tables, planes leave beside the plane buffers,
# vectors enter at the north centre and everything else at the south centre.
set strip0_low [lindex $strip_bottoms 0]
set strip0_high [expr {$strip0_low + $strip}]
set east_low [lindex $strip_bottoms 3]
set east_high [expr {[lindex $strip_bottoms 4] + $strip}]
set centre_low [expr {$centre_left + 40.0}]
set centre_high [expr {$centre_right - 40.0}]

set_io_pin_constraint -pin_names [get_ports {px_*}] -region left:$strip0_low-$strip0_high
set_io_pin_constraint -pin_names [get_ports {pw_*}] -region right:$east_low-$east_high
set_io_pin_constraint -pin_names [get_ports {mv_*}] -region top:$centre_low-$centre_high
set south_ports [get_ports {ahb_* hclk hresetn cfg_* tck tms tdi tdo trst_n scan_* clk_px rst_px_n}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$centre_low-$centre_high
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2.0

write_db $build/floorplan.odb
