// Shift testbench: drives every chain from a stimulus file and records scan_out each cycle.
`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CYCLES = 1;

  localparam real PERIOD = 50.0;   // tester clock, 20 MHz
  localparam real LAUNCH = 5.0;    // scan_in changes
  localparam real SAMPLE = 15.0;   // scan_out is read, after the falling edge of the last cycle
  localparam real RISE = 20.0;
  localparam real FALL = 45.0;

  logic       clock = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;
  logic [7:0] stimulus [0:CYCLES-1];

  // IDLE FUNCTIONAL INPUTS
  sfc dut (
    .clk_px        (clock),
    .rst_px_n      (1'b1),
    .px_valid      (1'b0),
    .px_ready      (),
    .px_data       (24'd0),
    .px_sof        (1'b0),
    .px_eol        (1'b0),
    .px_eof        (1'b0),
    .mv_valid      (1'b0),
    .mv_ready      (),
    .mv_data       (16'd0),
    .mv_sof        (1'b0),
    .pw_valid      (),
    .pw_ready      (1'b1),
    .pw_data       (),
    .pw_plane      (),
    .pw_line       (),
    .pw_word       (),
    .cfg_word      (),
    .cfg_valid     (),
    .hclk          (clock),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .tck           (clock),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .trst_n        (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  initial begin
    string stimulus_file;
    string response_file;
    int response;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("ERROR: +stimulus= and +response= are required");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("ERROR: cannot write %s", response_file);
      $finish;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(LAUNCH);
      scan_in = stimulus[cycle];
      #(SAMPLE - LAUNCH);
      $fwrite(response, "%b\n", scan_out);
      #(RISE - SAMPLE);
      clock = 1'b1;
      #(FALL - RISE);
      clock = 1'b0;
      #(PERIOD - FALL);
    end

    $fclose(response);
    $finish;
  end

endmodule
