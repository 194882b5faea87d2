`timescale 1ns/1ps
`include "sfc_tb_tap.sv"

// Outputs of the TAP's status synchroniser; a netlist run passes its own net names
`ifndef STATUS_BUSY
`define STATUS_BUSY dut.u_tap.busy_sync
`endif
`ifndef STATUS_DONE
`define STATUS_DONE dut.u_tap.done_sync
`endif

// The synchroniser's own output flops, written directly in Verilator builds
`ifndef STATUS_BUSY_FLOP
`define STATUS_BUSY_FLOP dut.u_tap.u_status_sync.q[0]
`endif
`ifndef STATUS_DONE_FLOP
`define STATUS_DONE_FLOP dut.u_tap.u_status_sync.q[1]
`endif

module sfc_status_tb;

  localparam int MBIST_LONGEST = 6500;
  localparam int LOOP = 6;                // tck cycles from one Capture-DR to the next
  localparam int PHASES_MOST = 12;        // tests a direction may take to meet every phase
  localparam realtime TCK_PERIOD = 50.0;
  localparam realtime WATCHDOG_NS = 3.0e6;

  // CLOCKS
  // clk_px can be stopped low and given single pulses, to hold an MBIST start
  // in the engine's request synchroniser while the TAP moves to MBIST_STATUS
  real  period_px = 8.333;
  logic clk_px = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit   px_running = 1'b1;
  int   px_pulses = 0;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_px)) period_px = 8.333;
    high = $floor(period_px * 500.0 + 0.5) / 1000.0;
    #0.4;
    forever begin
      if (!px_running && px_pulses == 0) wait (px_running || px_pulses > 0);
      if (!px_running) px_pulses--;
      clk_px = 1'b1;
      #(high);
      clk_px = 1'b0;
      #(period_px - high);
    end
  end

  initial begin
    #3.1;
    forever begin
      hclk = 1'b1;
      #8.333;
      hclk = 1'b0;
      #8.334;
    end
  end

  initial begin
    #11.7;
    forever begin
      tck = 1'b1;
      #25.0;
      tck = 1'b0;
      #25.0;
    end
  end

  // DESIGN
  logic        rst_px_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        trst_n = 1'b1;

  logic        px_ready;
  logic        mv_ready;
  logic        pw_valid;
  logic [63:0] pw_data;
  logic [5:0]  pw_plane;
  logic [9:0]  pw_line;
  logic [3:0]  pw_word;
  logic [31:0] cfg_word;
  logic        cfg_valid;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic [7:0]  scan_out;

  sfc dut (
    .clk_px        (clk_px),
    .rst_px_n      (rst_px_n),
    .px_valid      (1'b0),
    .px_ready      (px_ready),
    .px_data       (24'h0),
    .px_sof        (1'b0),
    .px_eol        (1'b0),
    .px_eof        (1'b0),
    .mv_valid      (1'b0),
    .mv_ready      (mv_ready),
    .mv_data       (16'h0),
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
    .ahb_haddr     (16'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'h0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  sfc_tb_tap tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // VERDICT
  int    errors = 0;
  string first_error = "";
  string checked[$];

  function automatic void fail(input string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= 40) $display("ERROR: %s (t=%0t)", text, $time);
  endfunction

  task automatic finish_run();
    foreach (checked[i]) $display("CHECKED %s", checked[i]);
    if (errors == 0 && tap.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      if (first_error == "") first_error = "TAP IR capture";
      $display("BENCH FAIL: %s (%0d errors, TAP %0d)", first_error, errors, tap.errors);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run not finished after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // DELAYED STATUS BIT
  // Every change of the chosen synchroniser output is held back by one tck
  // cycle, 1 ns after the edge that makes it, so every tck flop downstream
  // sees the old value at exactly one more edge.
  //
  // Icarus and a netlist run force the output net and release it 1 ns after
  // the next edge. A Verilator build keeps the readers of that net on the
  // flop's variable, so a force there is never seen by the TAP (checked on
  // release 1.3, where the forced runs passed). The flop's variable is
  // overwritten instead, and the flop loads the new value again at the next
  // edge.
  localparam int DELAY_NONE = 0;
  localparam int DELAY_BUSY = 1;
  localparam int DELAY_DONE = 2;

  int      delayed = DELAY_NONE;
  bit      holding = 1'b0;
  logic    busy_seen = 1'b0;
  logic    done_seen = 1'b0;
  realtime change_time = 0.0;
  int      changes = 0;
  int      holds = 0;

  initial begin
    realtime edge_time;
    logic    busy_now;
    logic    done_now;
    forever begin
      @(posedge tck);
      edge_time = $realtime;
      #1;
`ifndef VERILATOR
      if (holding) begin
        if (delayed == DELAY_BUSY) release `STATUS_BUSY;
        else release `STATUS_DONE;
        holding = 1'b0;
      end
      #0;
`endif
      busy_now = `STATUS_BUSY;
      done_now = `STATUS_DONE;
      if (busy_now !== busy_seen || done_now !== done_seen) begin
        change_time = edge_time;
        changes++;
        if (delayed == DELAY_BUSY && busy_now !== busy_seen) begin
          holds++;
`ifdef VERILATOR
          `STATUS_BUSY_FLOP = busy_seen;
`else
          if (busy_seen) force `STATUS_BUSY = 1'b1;
          else force `STATUS_BUSY = 1'b0;
          holding = 1'b1;
`endif
        end
        if (delayed == DELAY_DONE && done_now !== done_seen) begin
          holds++;
`ifdef VERILATOR
          `STATUS_DONE_FLOP = done_seen;
`else
          if (done_seen) force `STATUS_DONE = 1'b1;
          else force `STATUS_DONE = 1'b0;
          holding = 1'b1;
`endif
        end
        busy_seen = busy_now;
        done_seen = done_now;
      end
    end
  end

  int tck_edges = 0;
  int resume_at = 0;
  bit resume_armed = 1'b0;

  always @(posedge tck) tck_edges++;

  // clk_px runs again 3 ns after the tck edge numbered resume_at
  initial begin
    forever begin
      wait (resume_armed && tck_edges >= resume_at);
      #3;
      px_running = 1'b1;
      resume_armed = 1'b0;
    end
  end

  // CAPTURE LOOP
  // Select-DR, Capture-DR, Shift-DR (busy out), Shift-DR (done out), Exit1-DR,
  // Update-DR and back to Select-DR: one Capture-DR every six tck cycles,
  // with both bits of that capture read at TDO
  task automatic capture(output logic busy, output logic done, output realtime captured_at);
    tap.clock_tms(1'b0);
    tap.clock_tms(1'b0);
    captured_at = $realtime;
    tap.step(1'b0, 1'b0, busy);
    tap.step(1'b1, 1'b0, done);
    tap.clock_tms(1'b1);
    tap.clock_tms(1'b1);
  endtask

  // Select-DR to Run-Test/Idle without a shift
  task automatic leave_loop();
    tap.clock_tms(1'b0);
    tap.clock_tms(1'b1);
    tap.clock_tms(1'b1);
    tap.clock_tms(1'b0);
  endtask

  // Residue, modulo the loop, of the tck edges from a status change to a capture
  function automatic int phase_of(input realtime captured_at, input realtime changed_at);
    int edges;
    edges = int'((captured_at - changed_at) / TCK_PERIOD);
    return ((edges % LOOP) + LOOP) % LOOP;
  endfunction

  // ONE TEST
  // The start is shifted in with clk_px stopped, and one clk_px pulse takes
  // the request into the engine's synchroniser. clk_px runs again once the
  // capture loop is going, `resume` tck edges into it, so the start and the
  // end of the test both fall inside the loop at a phase set by `resume`.
  bit          completed_before = 1'b0;
  bit [LOOP-1:0] start_phases;
  bit [LOOP-1:0] end_phases;
  int          reads_total = 0;

  task automatic observed_test(input int resume, input string what);
    logic [15:0] status;
    logic        busy;
    logic        done;
    realtime     captured_at;
    realtime     start_change;
    realtime     end_change;
    int          stage;           // 0 before the start, 1 running, 2 done
    int          after_end;
    int          resume_edge;
    int          reads;
    int          change_count;

    px_running = 1'b0;
    #20;
    tap.mbist_control(2'b01);
    #5;
    px_pulses = 1;
    #(2.0 * period_px);
    tap.select_status();
    tap.clock_tms(1'b1);

    stage = 0;
    after_end = 0;
    reads = 0;
    resume_edge = tck_edges + 2 * LOOP + resume;
    change_count = changes;
    start_change = -1.0;
    end_change = -1.0;
    resume_at = resume_edge;
    resume_armed = 1'b1;

    while (after_end < 4) begin
      capture(busy, done, captured_at);
      reads++;

      // Change times of the synchroniser outputs: the start, then the end
      if (changes > change_count) begin
        if (start_change < 0.0) start_change = change_time;
        else if (end_change < 0.0 && change_time > start_change) end_change = change_time;
        change_count = changes;
      end

      if (busy === 1'b1 && done === 1'b1)
        fail($sformatf("%s: MBIST_STATUS captured busy 1 with done 1", what));
      else if (busy === 1'b0 && done === 1'b0 && (completed_before || stage == 2))
        fail($sformatf("%s: MBIST_STATUS captured busy 0 with done 0 after a completed test", what));
      else if (busy !== 1'b0 && busy !== 1'b1 || done !== 1'b0 && done !== 1'b1)
        fail($sformatf("%s: MBIST_STATUS captured busy %b done %b", what, busy, done));

      case (stage)
        0: if (busy === 1'b1) stage = 1;
        1: if (busy === 1'b0) stage = 2;
        default: ;
      endcase
      if (stage == 0 && done === 1'b0 && completed_before && start_change < 0.0)
        fail($sformatf("%s: done cleared before any change of the synchroniser outputs", what));
      if (stage == 2) begin
        after_end++;
        if (done !== 1'b1) fail($sformatf("%s: busy fell without done", what));
      end
      if (stage == 1 && done === 1'b1) fail($sformatf("%s: done read while the test runs", what));

      // Phases met by the captures near each change
      if (start_change >= 0.0 && captured_at > start_change && captured_at - start_change <= LOOP * TCK_PERIOD)
        start_phases[phase_of(captured_at, start_change)] = 1'b1;
      if (end_change >= 0.0 && captured_at > end_change && captured_at - end_change <= LOOP * TCK_PERIOD)
        end_phases[phase_of(captured_at, end_change)] = 1'b1;

      if (reads * LOOP * TCK_PERIOD > 2.0 * MBIST_LONGEST * period_px + 100.0 * TCK_PERIOD) begin
        fail($sformatf("%s: no end of test after %0d captures (stage %0d, busy %b, done %b)", what, reads, stage,
                       busy, done));
        finish_run();
      end
    end
    leave_loop();
    reads_total += reads;

    tap.read_status(status);
    if (status !== 16'h0002) fail($sformatf("%s: MBIST_STATUS 0x%04h after the test, 0x0002 expected", what, status));
    if (start_change < 0.0 || end_change < 0.0)
      fail($sformatf("%s: the synchroniser outputs changed %0d times, a start and an end expected", what,
                     changes - change_count));
    $display("%s: resume %0d, %0d captures, start phases %b, end phases %b, %0d tck cycles from start to end",
             what, resume, reads, start_phases, end_phases, int'((end_change - start_change) / TCK_PERIOD));
    completed_before = 1'b1;
  endtask

  // Runs tests with the delay on one bit until the captures have met every
  // phase of the loop against both the start and the end. Each test captures
  // in every sixth tck cycle from before the start to after the end, so a
  // capture at offset d from a change is also taken at d + 6k. Once every
  // residue modulo six is met, every tck cycle around the change has had a
  // capture, in one test or another.
  task automatic sweep(input int which, input string name);
    string what;
    int    tests;
    int    base;
    int    errors_before;
    int    holds_before;
    errors_before = errors + tap.errors;
    holds_before = holds;
    delayed = which;
    start_phases = '0;
    end_phases = '0;
    tests = 0;
    base = 0;
    while (!(&start_phases && &end_phases)) begin
      if (tests == PHASES_MOST) begin
        fail($sformatf("%s: after %0d tests the captures met start phases %b and end phases %b", name, tests,
                       start_phases, end_phases));
        break;
      end
      what = $sformatf("%s, test %0d", name, tests);
      observed_test((base + tests) % LOOP, what);
      tests++;
    end
    delayed = DELAY_NONE;
    if (holds - holds_before != 2 * tests)
      fail($sformatf("%s: %0d changes held back in %0d tests, two a test expected", name, holds - holds_before, tests));
    $display("%s: %0d tests, %0d changes held back, start phases %b, end phases %b", name, tests,
             holds - holds_before, start_phases, end_phases);
    if (errors + tap.errors == errors_before) checked.push_back(name);
  endtask

  // RUN
  task automatic reset_all();
    #1;
    rst_px_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    repeat (40) @(posedge clk_px);
    @(negedge tck);
    #2;
    trst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(posedge clk_px);
    #2;
    rst_px_n = 1'b1;
    repeat (8) @(posedge clk_px);
    tap.reset_to_idle();
  endtask

  initial begin
    logic [15:0] status;
    reset_all();
    busy_seen = `STATUS_BUSY;
    done_seen = `STATUS_DONE;

    tap.select_status();
    tap.read_status(status);
    if (status !== 16'h0000) fail($sformatf("MBIST_STATUS 0x%04h after reset, 0x0000 expected", status));

    delayed = DELAY_NONE;
    observed_test(0, "first test, no delay");
    sweep(DELAY_DONE, "done one tck cycle behind busy");
    sweep(DELAY_BUSY, "busy one tck cycle behind done");
    $display("SUMMARY %0d captures of MBIST_STATUS", reads_total);
    finish_run();
  end

endmodule
