// Reset testbench: starts from unknown state, resets all three domains together and logs the outputs.
`timescale 1ns/1ps

module reset_x_tb;

  parameter real PX_PERIOD = 8.333;
  parameter real BUS_PERIOD = 16.667;
  parameter real TAP_PERIOD = 50.0;
  parameter int  PX_RESET_CYCLES = 32;
  parameter int  BUS_RESET_CYCLES = 4;
  parameter int  TAP_RESET_CYCLES = 2;
  parameter int  RUN_CYCLES = 400;          // clk_px cycles after rst_px_n rises

  // First rising edges are spread, so no two clocks share an edge early on
  localparam real PX_START = 1.0;
  localparam real BUS_START = 3.1;
  localparam real TAP_START = 7.3;
  localparam real SAMPLE_AHEAD = 1.0;       // outputs are logged this long before each rising edge
  localparam real RELEASE_DELAY = 1.0;      // hresetn rises this long after an hclk edge

  logic clk_px = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_px_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  int   log_file;
  int   px_edges = 0;
  int   bus_edges = 0;
  int   tap_edges = 0;

  wire        px_ready;
  wire        mv_ready;
  wire        pw_valid;
  wire [63:0] pw_data;
  wire [5:0]  pw_plane;
  wire [9:0]  pw_line;
  wire [3:0]  pw_word;
  wire [31:0] cfg_word;
  wire        cfg_valid;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        tdo;
  wire [7:0]  scan_out;

  // IDLE INPUTS
  sfc dut (
    .clk_px        (clk_px),
    .rst_px_n      (rst_px_n),
    .px_valid      (1'b0),
    .px_ready      (px_ready),
    .px_data       (24'd0),
    .px_sof        (1'b0),
    .px_eol        (1'b0),
    .px_eof        (1'b0),
    .mv_valid      (1'b0),
    .mv_ready      (mv_ready),
    .mv_data       (16'd0),
    .mv_sof        (1'b0),
    .pw_valid      (pw_valid),
    .pw_ready      (1'b1),
    .pw_data       (pw_data),
    .pw_plane      (pw_plane),
    .pw_line       (pw_line),
    .pw_word       (pw_word),
    .cfg_word      (cfg_word),
    .cfg_valid     (cfg_valid),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS AND SAMPLES
  // Each line holds the outputs of one domain after its rising edge number n.
  initial begin
    string log_name;
    if (!$value$plusargs("log=%s", log_name)) begin
      $display("ERROR: +log= is required");
      $finish;
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $display("ERROR: cannot write %s", log_name);
      $finish;
    end
  end

  initial begin
    #(PX_START);
    forever begin
      clk_px = 1'b1;
      px_edges++;
      #(PX_PERIOD / 2.0);
      clk_px = 1'b0;
      #(PX_PERIOD / 2.0 - SAMPLE_AHEAD);
      $fwrite(log_file, "clk_px %0d %0t px_ready=%b mv_ready=%b pw_valid=%b cfg_valid=%b cfg_word=%b pw_data=%b pw_plane=%b pw_line=%b pw_word=%b\n",
              px_edges, $realtime, px_ready, mv_ready, pw_valid, cfg_valid, cfg_word, pw_data, pw_plane, pw_line, pw_word);
      #(SAMPLE_AHEAD);
    end
  end

  initial begin
    #(BUS_START);
    forever begin
      hclk = 1'b1;
      bus_edges++;
      #(BUS_PERIOD / 2.0);
      hclk = 1'b0;
      #(BUS_PERIOD / 2.0 - SAMPLE_AHEAD);
      $fwrite(log_file, "hclk %0d %0t ahb_hreadyout=%b ahb_hresp=%b ahb_hrdata=%b\n",
              bus_edges, $realtime, ahb_hreadyout, ahb_hresp, ahb_hrdata);
      #(SAMPLE_AHEAD);
    end
  end

  initial begin
    #(TAP_START);
    forever begin
      tck = 1'b1;
      tap_edges++;
      #(TAP_PERIOD / 2.0);
      tck = 1'b0;
      #(TAP_PERIOD / 2.0 - SAMPLE_AHEAD);
      $fwrite(log_file, "tck %0d %0t tdo=%b\n", tap_edges, $realtime, tdo);
      #(SAMPLE_AHEAD);
    end
  end

  // RESETS
  // All three are asserted at time zero. hresetn rises just after an hclk
  // edge, and trst_n rises with tms held high.
  initial begin
    fork
      begin
        #(PX_RESET_CYCLES * PX_PERIOD);
        rst_px_n = 1'b1;
        $fwrite(log_file, "release rst_px_n %0t\n", $realtime);
      end
      begin
        repeat (BUS_RESET_CYCLES + 1) @(posedge hclk);
        #(RELEASE_DELAY);
        hresetn = 1'b1;
        $fwrite(log_file, "release hresetn %0t\n", $realtime);
      end
      begin
        #(TAP_RESET_CYCLES * TAP_PERIOD);
        trst_n = 1'b1;
        $fwrite(log_file, "release trst_n %0t\n", $realtime);
      end
    join
    wait (rst_px_n);
    repeat (RUN_CYCLES) @(posedge clk_px);
    #(PX_PERIOD);
    $fclose(log_file);
    $finish;
  end

endmodule
