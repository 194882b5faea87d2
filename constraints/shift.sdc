source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives clk_px, hclk and tck from one 20 MHz source, so the three
# clocks are one timing domain in shift mode.
create_clock -name clk_px -period 50.0 [get_ports clk_px]
create_clock -name hclk -period 50.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [get_clocks {clk_px hclk tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_px hclk tck}]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift mode bypasses the pixel reset synchroniser. scan_en stays free, so its
# tree to every scan enable and clock gate test pin is timed with the shift
# and capture cycles between its changes.
set_case_analysis 1 [get_ports scan_mode]

# FUNCTIONAL DATA ACROSS CLOCKS
# Paths from one clock tree into another that end on a D pin are the
# crossings of functional mode, and get no hold check here. The scan test
# pulses one clock at a time in a capture cycle, so such a path never
# launches and captures in the same capture. Chain hops between trees end on
# scan inputs, behind a lockup latch, and stay timed.
foreach from {clk_px hclk tck} {
  foreach to {clk_px hclk tck} {
    if {$from eq $to} continue
    set data_pins [get_pins -of_objects [all_registers -clock $to -edge_triggered] -filter "lib_pin_name == D"]
    set_false_path -hold -from [get_clocks $from] -to $data_pins
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# SCAN PORTS
set outside [at_mean_arrival clk_px]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# OTHER PORTS
# The tester holds the functional pins steady during shift. They keep the
# same 10 ns budget so that no endpoint is left without a constraint.
set held_inputs [get_ports {rst_px_n px_valid px_data[*] px_sof px_eol px_eof mv_valid mv_data[*] mv_sof pw_ready}]
set_input_delay {*}$outside -max 10.0 $held_inputs
set_input_delay {*}$outside -min 0.0 $held_inputs
set held_outputs [get_ports {px_ready mv_ready pw_valid pw_data[*] pw_plane[*] pw_line[*] pw_word[*] cfg_word[*] cfg_valid}]
set_output_delay {*}$outside -max 10.0 $held_outputs
set_output_delay {*}$outside -min 0.0 $held_outputs

set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$outside -max 10.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 10.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 10.0 [get_ports {tms tdi trst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$outside -max 10.0 [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]
