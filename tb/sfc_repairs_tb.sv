`timescale 1ns/1ps
`include "sfc_tb_ahb.sv"
`include "sfc_tb_tap.sv"
`include "sfc_tb_pixels.sv"
`include "sfc_tb_vectors.sv"
`include "sfc_tb_planes.sv"

module sfc_repairs_tb;

  localparam int LINE = 1024;
  localparam int ROW_VECTORS = 128;
  localparam int LINE_WORDS = 672;
  localparam int SUBFIELDS = 14;
  localparam int CONTENT_LINES = 16;
  localparam int PLANE_MEMORY = 40960;     // words of the receiver's reference memory

  localparam logic [15:0] CONTROL = 16'h004;
  localparam logic [15:0] STATUS = 16'h008;
  localparam logic [15:0] FRAME_TIME = 16'h010;
  localparam logic [15:0] LINE_TIME = 16'h014;
  localparam logic [15:0] THRESHOLDS = 16'h018;
  localparam logic [15:0] COUNTS = 16'h01C;
  localparam logic [15:0] SUSTAIN = 16'h020;
  localparam logic [15:0] CENTERS = 16'h040;

  localparam logic [31:0] COMMIT_PENDING = 32'h01;
  localparam logic [31:0] TABLES_INVALID = 32'h02;
  localparam logic [31:0] PIXEL_RESET = 32'h04;
  localparam logic [31:0] MBIST_ACTIVE = 32'h08;
  localparam logic [31:0] FIFO_EMPTY = 32'h10;

  localparam int COMMIT_CROSSING = 16;
  localparam int DECISION_LATEST = 200;   // clk_px cycles from the last pixel's transfer to cfg_valid
  localparam int FRAME_LIMIT = 60000;
  localparam int MBIST_LONGEST = 6500;

  // CLOCKS
  real  period_px = 8.333;
  logic clk_px = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_px)) period_px = 8.333;
    high = $floor(period_px * 500.0 + 0.5) / 1000.0;
    #0.4;
    forever begin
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

  logic        px_valid;
  logic        px_ready;
  logic [23:0] px_data;
  logic        px_sof;
  logic        px_eol;
  logic        px_eof;
  logic        mv_valid;
  logic        mv_ready;
  logic [15:0] mv_data;
  logic        mv_sof;
  logic        pw_valid;
  logic        pw_ready;
  logic [63:0] pw_data;
  logic [5:0]  pw_plane;
  logic [9:0]  pw_line;
  logic [3:0]  pw_word;
  logic [31:0] cfg_word;
  logic        cfg_valid;

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        tms;
  logic        tdi;
  logic        tdo;
  logic [7:0]  scan_out;

  int          pixel_frames_begun;
  int          vector_frames_begun;

  sfc dut (
    .clk_px        (clk_px),
    .rst_px_n      (rst_px_n),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_sof        (px_sof),
    .px_eol        (px_eol),
    .px_eof        (px_eof),
    .mv_valid      (mv_valid),
    .mv_ready      (mv_ready),
    .mv_data       (mv_data),
    .mv_sof        (mv_sof),
    .pw_valid      (pw_valid),
    .pw_ready      (pw_ready),
    .pw_data       (pw_data),
    .pw_plane      (pw_plane),
    .pw_line       (pw_line),
    .pw_word       (pw_word),
    .cfg_word      (cfg_word),
    .cfg_valid     (cfg_valid),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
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

  // BENCH MODULES
  sfc_tb_pixels pixels (
    .clk                 (clk_px),
    .px_valid            (px_valid),
    .px_ready            (px_ready),
    .px_data             (px_data),
    .px_sof              (px_sof),
    .px_eol              (px_eol),
    .px_eof              (px_eof),
    .vector_frames_begun (vector_frames_begun)
  );

  sfc_tb_vectors vectors (
    .clk                (clk_px),
    .mv_valid           (mv_valid),
    .mv_ready           (mv_ready),
    .mv_data            (mv_data),
    .mv_sof             (mv_sof),
    .pixel_frames_begun (pixel_frames_begun)
  );

  assign pixel_frames_begun = pixels.started;
  assign vector_frames_begun = vectors.begun;

  sfc_tb_planes planes (
    .clk      (clk_px),
    .pw_valid (pw_valid),
    .pw_ready (pw_ready),
    .pw_data  (pw_data),
    .pw_plane (pw_plane),
    .pw_line  (pw_line),
    .pw_word  (pw_word)
  );

  sfc_tb_ahb ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  sfc_tb_tap tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // VERDICT
  string   test = "admission";
  int      errors = 0;
  realtime watchdog_ns = 2.0e6;
  string   checked[$];

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR: %s (t=%0t)", text, $time);
  endfunction

  function automatic int total_errors();
    return errors + ahb.errors + tap.errors + planes.errors;
  endfunction

  task automatic finish_run();
    $display("SUMMARY %s: %0d frames received, %0d words (%0d compared), %0d lines admitted, %0d cfg words",
             test, planes.frames_done, planes.words, planes.checked_words, lines_admitted, decisions);
    foreach (checked[i]) $display("CHECKED %s", checked[i]);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors (bench %0d, AHB %0d, TAP %0d, plane port %0d)", total_errors(), errors, ahb.errors,
               tap.errors, planes.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test, watchdog_ns));
        finish_run();
      end
    end
  end

  // CASES
  string case_name = "";
  int    case_errors = 0;

  task automatic case_begin(input string name);
    case_name = name;
    case_errors = total_errors();
  endtask

  task automatic case_end();
    $display("CASE %s: %0d errors", case_name, total_errors() - case_errors);
    if (total_errors() == case_errors) checked.push_back(case_name);
  endtask

  // CONTENT
  // Every table entry has a residual of 0, so each pixel codes to its own
  // level and no error is diffused. A word then follows from the level, the
  // table and the displacement alone.
  int window_columns = 13;
  int horizontal_clamp = 6;

  // Loop bounds kept in variables, so that Verilator does not unroll the
  // transpose of every line into straight code
  int planes_per_line = 42;
  int words_per_plane = 16;
  int bits_per_word = 64;

  function automatic logic [7:0] level_at(input int color, input int y, input int x);
    return 8'(x * (2 * color + 3) + y * 41 + color * 77) ^ 8'(x >> 5);
  endfunction

  function automatic logic [13:0] code_of(input int color, input int level);
    int unsigned mixed;
    mixed = (32'(level) + 32'(color) * 256 + 1) * 32'h9E37_79B1;
    return mixed[22:9];
  endfunction

  function automatic logic [15:0] vector_at(input int block_x, input int block_y);
    return {8'(block_x * 11 + block_y * 5 - 70), 8'(block_x * 7 - block_y * 3 - 100)};
  endfunction

  logic [41:0] code_words[CONTENT_LINES * LINE];

  task automatic make_content();
    logic [23:0] pixel;
    for (int y = 0; y < CONTENT_LINES; y++) begin
      for (int x = 0; x < LINE; x++) begin
        pixel = {level_at(0, y, x), level_at(1, y, x), level_at(2, y, x)};
        pixels.memory[y * LINE + x] = {4'h0, pixel};
        code_words[y * LINE + x] = {code_of(2, pixel[7:0]), code_of(1, pixel[15:8]), code_of(0, pixel[23:16])};
      end
    end
    for (int i = 0; i < ROW_VECTORS * ((CONTENT_LINES + 7) / 8); i++)
      vectors.memory[i] = {4'h0, vector_at(i % ROW_VECTORS, i / ROW_VECTORS)};
  endtask

  function automatic int apl_of(input int lines);
    longint sum;
    sum = 0;
    for (int y = 0; y < lines; y++)
      for (int x = 0; x < LINE; x++)
        for (int color = 0; color < 3; color++) sum += level_at(color, y, x);
    return int'((sum >> 10) / (3 * lines));
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // Port words of one frame from the centres of its page, in stream order
  // from planes.memory[first]
  function automatic void expect_words(input int first, input int lines, input logic [511:0] centres, input int page);
    logic signed [7:0] centre[SUBFIELDS];
    logic [41:0]       mask[SUBFIELDS];
    int                dx[SUBFIELDS];
    int                dy[SUBFIELDS];
    logic [41:0]       bits[LINE];
    logic [15:0]       vector;
    logic [63:0]       data;
    int                at;
    for (int s = 0; s < SUBFIELDS; s++) begin
      centre[s] = centres[32 * (4 * page + s / 4) + 8 * (s % 4) +: 8];
      mask[s] = (42'h1 << s) | (42'h1 << (s + 14)) | (42'h1 << (s + 28));
    end
    at = first;
    for (int y = 0; y < lines; y++) begin
      for (int block = 0; block < LINE / 8; block++) begin
        vector = vector_at(block, y >> 3);
        for (int s = 0; s < SUBFIELDS; s++) begin
          dx[s] = clamp((int'($signed(vector[15:8])) * int'(centre[s]) + 256) >>> 9, -horizontal_clamp,
                        horizontal_clamp);
          dy[s] = clamp((int'($signed(vector[7:0])) * int'(centre[s]) + 256) >>> 9, -1, 1);
        end
        for (int x = 8 * block; x < 8 * block + 8; x++) begin
          bits[x] = '0;
          for (int s = 0; s < SUBFIELDS; s++)
            bits[x] |= code_words[clamp(y + dy[s], 0, lines - 1) * LINE + clamp(x + dx[s], 0, LINE - 1)] & mask[s];
        end
      end
      for (int plane = 0; plane < planes_per_line; plane++) begin
        for (int word = 0; word < words_per_plane; word++) begin
          for (int i = 0; i < bits_per_word; i++) data[i] = bits[64 * word + i][plane];
          planes.memory[at] = {6'(plane), 10'(y), 4'(word), data};
          at++;
        end
      end
    end
  endfunction

  // SETTINGS
  typedef struct packed {
    logic [23:0]  frame_time;
    logic [15:0]  line_time;
    logic [23:0]  thresholds;
    logic [31:0]  counts;
    logic [95:0]  sustain;
    logic [511:0] centres;    // CENTERS words 0 to 15
  } settings_t;

  localparam settings_t RESET_SET = '{frame_time: 24'hFF_FFFF, line_time: 16'h0, thresholds: 24'hC0_8040,
                                      counts: 32'h080A_0C0E, sustain: 96'h0, centres: 512'h0};

  // Page 0 has 5 subfields and wins every decision
  function automatic settings_t kept_set();
    settings_t set;
    logic [7:0] centre;
    set = RESET_SET;
    set.counts = 32'h0303_0305;
    for (int page = 0; page < 4; page++) begin
      for (int s = 0; s < SUBFIELDS; s++) begin
        centre = 8'(17 * s - 110 + 29 * page);
        set.centres[32 * (4 * page + s / 4) + 8 * (s % 4) +: 8] = centre;
      end
    end
    return set;
  endfunction

  function automatic logic [31:0] decision(input settings_t set, input int apl, input int lines, input int number);
    int     band;
    longint need;
    int     count;
    int     best_page;
    int     best_count;
    bit     fits;
    bit     any_fits;
    band = 0;
    for (int k = 0; k < 3; k++) if (apl >= set.thresholds[8 * k +: 8]) band++;
    any_fits = 1'b0;
    best_page = -1;
    best_count = 0;
    for (int page = 0; page < 4; page++) begin
      count = set.counts[8 * page +: 4];
      need = longint'(count) * lines * set.line_time + set.sustain[24 * band +: 24];
      fits = need <= set.frame_time;
      if (fits && (!any_fits || count > best_count)) begin
        best_page = page;
        best_count = count;
      end
      any_fits |= fits;
    end
    if (!any_fits) begin
      for (int page = 0; page < 4; page++) begin
        count = set.counts[8 * page +: 4];
        if (best_page < 0 || count < best_count) begin
          best_page = page;
          best_count = count;
        end
      end
    end
    return {6'(number), 10'(lines), 8'(apl), 2'(band), 2'(best_page), 4'(best_count)};
  endfunction

  // REFERENCE
  // The bench's view of the pixel domain: the snapshot, a commit on its way,
  // the page of the next frame and the frame number since the last restart
  settings_t snapshot = RESET_SET;
  settings_t pending_set;
  bit        commit_waiting = 1'b0;
  int        page_next = 0;
  int        frame_number = 0;
  int        decisions = 0;

  // STREAM TRACKER
  // Lines and frames as the block sees them, from the transfers at its ports
  bit     watching = 1'b0;
  longint cycle = 0;
  bit     frame_open = 1'b0;
  int     column = 0;
  int     frames_closed = 0;
  int     cfg_seen = 0;
  longint last_pixel_cycle[$];
  int     lines_admitted = 0;
  int     ready_drops = 0;
  int     early_starts = 0;
  int     late_decisions = 0;
  int     stray_pixels = 0;
  int     most_decision_wait = 0;
  logic [31:0] cfg_log[$];
  bit     cfg_previous = 1'b0;

  function automatic void restart_tracker();
    frame_open = 1'b0;
    column = 0;
    frames_closed = 0;
    cfg_seen = 0;
    last_pixel_cycle.delete();
    cfg_log.delete();
  endfunction

  always @(posedge clk_px) begin
    if (watching) begin
      cycle++;

      if (cfg_valid) begin
        if (cfg_previous) fail("cfg_valid high for more than one cycle");
        cfg_log.push_back(cfg_word);
        if (cfg_seen >= frames_closed) begin
          fail($sformatf("cfg_valid with no frame ended since the last one (%0d frames, %0d cfg words)",
                         frames_closed, cfg_seen));
        end else if (cycle - last_pixel_cycle[cfg_seen] > DECISION_LATEST) begin
          late_decisions++;
          fail($sformatf("cfg_valid of frame %0d came %0d cycles after its last pixel, at most %0d expected",
                         cfg_seen, cycle - last_pixel_cycle[cfg_seen], DECISION_LATEST));
        end
        if (cfg_seen < frames_closed && cycle - last_pixel_cycle[cfg_seen] > most_decision_wait)
          most_decision_wait = int'(cycle - last_pixel_cycle[cfg_seen]);
        cfg_seen++;
      end
      cfg_previous = cfg_valid;

      // Once a line's first pixel is in, px_ready holds until its last
      if (column != 0 && !px_ready) begin
        ready_drops++;
        if (ready_drops <= 10)
          fail($sformatf("px_ready low after %0d pixels of line %0d, frame %0d", column, lines_admitted - 1,
                         frames_closed));
      end

      if (px_valid && px_ready) begin
        if (!frame_open && column == 0) begin
          if (px_sof) begin
            frame_open = 1'b1;
            if (cfg_seen < frames_closed) begin
              early_starts++;
              fail($sformatf("px_sof of frame %0d transferred %0d cycles after the last pixel of frame %0d, ahead of its cfg_valid",
                             frames_closed, cycle - last_pixel_cycle[frames_closed - 1], frames_closed - 1));
            end
          end else begin
            stray_pixels++;
          end
        end
        if (frame_open) begin
          if (column == 0) lines_admitted++;
          if (column == LINE - 1) begin
            column = 0;
            if (px_eof) begin
              frame_open = 1'b0;
              frames_closed++;
              last_pixel_cycle.push_back(cycle);
            end
          end else begin
            column++;
          end
        end
      end
    end
  end

  // BUS
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    int          tries;
    tries = 0;
    forever begin
      ahb.read(STATUS, status);
      if ((status & mask) == value) break;
      tries++;
      if (tries > limit) begin
        fail($sformatf("%s: STATUS stays 0x%08h", what, status));
        break;
      end
    end
  endtask

  // Every page of the three tables, the same on each page
  task automatic load_tables();
    int error_count;
    int wait_count;
    for (int color = 0; color < 3; color++) begin
      for (int entry = 0; entry < 1024; entry++) begin
        ahb.list_address.push_back(16'h1000 * 16'(color + 1) + 16'(4 * entry));
        ahb.list_data.push_back({18'h0, code_of(color, entry % 256)});
      end
    end
    ahb.write_list(error_count, wait_count);
    if (error_count != 0) fail($sformatf("%0d table writes got ERROR", error_count));
    wait_status(FIFO_EMPTY, FIFO_EMPTY, 200, "table writes not drained");
  endtask

  task automatic write_settings(input settings_t set);
    ahb.write(FRAME_TIME, {8'h0, set.frame_time});
    ahb.write(LINE_TIME, {16'h0, set.line_time});
    ahb.write(THRESHOLDS, {8'h0, set.thresholds});
    ahb.write(COUNTS, set.counts);
    for (int band = 0; band < 4; band++) ahb.write(SUSTAIN + 16'(4 * band), {8'h0, set.sustain[24 * band +: 24]});
    for (int word = 0; word < 16; word++) ahb.write(CENTERS + 16'(4 * word), set.centres[32 * word +: 32]);
  endtask

  task automatic commit(input settings_t set);
    wait_status(COMMIT_PENDING, 32'h0, 50, "COMMIT_PENDING before a settings write");
    write_settings(set);
    ahb.write(CONTROL, 32'h1);
    repeat (COMMIT_CROSSING) @(posedge clk_px);
    #1;
    pending_set = set;
    commit_waiting = 1'b1;
  endtask

  // FRAMES
  // Queues frames at the sources and the receiver; a commit waiting before
  // the first frame after a restart is taken when that frame is admitted
  int        word_fill = 0;
  logic [31:0] cfg_expected[$];
  int        count_expected[$];

  task automatic plan_frame(input int lines, input int want_count);
    int n;
    int apl;
    logic [31:0] expected;
    n = pixels.planned;
    if (frame_number == 0 && commit_waiting) begin
      snapshot = pending_set;
      commit_waiting = 1'b0;
    end
    if (word_fill + lines * LINE_WORDS > PLANE_MEMORY) begin
      fail("bench plane memory full");
      finish_run();
    end
    expect_words(word_fill, lines, snapshot.centres, page_next);
    pixels.plan(0, lines, 24'h0);
    vectors.plan(0, (lines + 7) / 8, 16'h0);
    planes.push_frame(word_fill, lines, n);
    word_fill += lines * LINE_WORDS;

    // Decision at its end; a commit pending then is taken first
    if (frame_number != 0 && commit_waiting) begin
      snapshot = pending_set;
      commit_waiting = 1'b0;
    end
    apl = apl_of(lines);
    expected = decision(snapshot, apl, lines, frame_number);
    cfg_expected.push_back(expected);
    count_expected.push_back(want_count);
    page_next = expected[5:4];
    frame_number++;
  endtask

  // Releases every planned frame and waits for its words and cfg_word
  task automatic run_frames(input string what);
    int waited;
    int total;
    logic [31:0] got;
    logic [31:0] expected;
    int want_count;
    total = pixels.planned;
    pixels.allowed = total;
    vectors.allowed = total;
    waited = 0;
    while (!(planes.pending_frames() == 0 && pixels.frame >= total && cfg_log.size() >= cfg_expected.size())) begin
      @(posedge clk_px);
      waited++;
      if (waited > FRAME_LIMIT * cfg_expected.size()) begin
        fail($sformatf("%s: %0d of %0d frames in, %0d frames still expected at the port (word %0d), %0d of %0d cfg words",
                       what, pixels.frame, total, planes.pending_frames(), planes.word_in_frame, cfg_log.size(),
                       cfg_expected.size()));
        finish_run();
      end
    end
    repeat (4) @(posedge clk_px);
    #1;
    if (cfg_log.size() != cfg_expected.size())
      fail($sformatf("%s: %0d cfg words for %0d frames", what, cfg_log.size(), cfg_expected.size()));
    while (cfg_expected.size() > 0 && cfg_log.size() > 0) begin
      got = cfg_log.pop_front();
      expected = cfg_expected.pop_front();
      want_count = count_expected.pop_front();
      decisions++;
      if (want_count >= 0 && got[3:0] != 4'(want_count))
        fail($sformatf("%s: cfg_word 0x%08h (frame %0d) gives count %0d, %0d expected", what, got, got[31:26],
                       got[3:0], want_count));
      if (got !== expected)
        fail($sformatf("%s: cfg_word 0x%08h (frame %0d, apl 0x%02h, page %0d, count %0d), expected 0x%08h (page %0d, count %0d)",
                       what, got, got[31:26], got[15:8], got[5:4], got[3:0], expected, expected[5:4], expected[3:0]));
    end
    cfg_log.delete();
    cfg_expected.delete();
    count_expected.delete();
    word_fill = 0;
  endtask

  // RESETS
  task automatic reset_everything();
    #1;
    rst_px_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    ahb.go_idle();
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
    #1;
    planes.enabled = 1'b1;
    tap.reset_to_idle();
    snapshot = RESET_SET;
    commit_waiting = 1'b0;
    page_next = 0;
    frame_number = 0;
    restart_tracker();
    watching = 1'b1;
  endtask

  // cfg_word reads 0 after a pixel-domain restart until the first frame ends
  task automatic after_pixel_reset(input string what);
    wait_status(PIXEL_RESET | MBIST_ACTIVE, 32'h0, 50, {what, ": pixel domain still held"});
    if (cfg_word !== 32'h0) fail($sformatf("%s: cfg_word 0x%08h after the reset, 0 expected", what, cfg_word));
    planes.abort();
    restart_tracker();
    page_next = 0;
    frame_number = 0;
  endtask

  task automatic bus_reset();
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    ahb.go_idle();
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb.aligned_at = $realtime;
    commit_waiting = 1'b0;
  endtask

  task automatic both_resets();
    @(posedge clk_px);
    #2;
    rst_px_n = 1'b0;
    hresetn = 1'b0;
    ahb.go_idle();
    repeat (32) @(posedge clk_px);
    #2;
    rst_px_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb.aligned_at = $realtime;
    commit_waiting = 1'b0;
    snapshot = RESET_SET;
    after_pixel_reset("rst_px_n with hresetn");
  endtask

  task automatic expect_bus_reset_values(input string what);
    ahb.expect_read(COUNTS, RESET_SET.counts, '1, {what, ": COUNTS"});
    ahb.expect_read(CENTERS, 32'h0, '1, {what, ": CENTERS word 0"});
    ahb.expect_read(CONTROL, 32'h0, '1, {what, ": CONTROL"});
  endtask

  // RUNS
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "admission";
    if ($value$plusargs("window_columns=%d", window_columns)) horizontal_clamp = (window_columns - 1) / 2;
    $display("run %s, clk_px period %0.3f ns", test, period_px);
    make_content();
    case (test)
      "admission": begin watchdog_ns = 1.5e6; run_admission(); end
      "snapshot":  begin watchdog_ns = 3.0e6; run_snapshot(); end
      default:     fail({"unknown test ", test});
    endcase
    if (planes.frames_done != pixels.planned)
      fail($sformatf("%0d frames planned, %0d received whole", pixels.planned, planes.frames_done));
    finish_run();
  end

  // ADMISSION
  int  gap_most = 0;
  bit  random_gaps = 1'b0;

  always @(posedge clk_px) begin
    if (random_gaps) begin
      pixels.line_gap <= $urandom_range(0, gap_most);
      pixels.frame_gap <= $urandom_range(0, gap_most);
    end
  end

  task automatic admission_case(input string name, input int lengths[$]);
    int drops;
    int early;
    int closed;
    case_begin(name);
    drops = ready_drops;
    early = early_starts;
    closed = frames_closed;
    foreach (lengths[i]) plan_frame(lengths[i], 14);
    run_frames(name);
    $display("%s: %0d frames, %0d px_ready drops inside a line, %0d early px_sof, longest decision wait %0d cycles",
             name, frames_closed - closed, ready_drops - drops, early_starts - early, most_decision_wait);
    case_end();
  endtask

  // Default settings: page 0 with 14 subfields wins every decision
  task automatic run_admission();
    reset_everything();
    load_tables();

    pixels.line_gap = 0;
    pixels.frame_gap = 0;
    admission_case("px_valid held high: each line and frame offered in the cycle after the last",
                   '{3, 2, 4, 2, 9, 2, 3});

    random_gaps = 1'b1;
    gap_most = 3;
    pixels.bubble_percent = 20;
    admission_case("random px_valid gaps of 0 to 3 cycles between lines and frames, 20% inside lines",
                   '{2, 5, 3, 2, 4, 2});
    random_gaps = 1'b0;
    pixels.bubble_percent = 0;

    if (stray_pixels != 0) fail($sformatf("%0d pixels transferred outside a frame", stray_pixels));
  endtask

  // SNAPSHOT
  // Each case starts from both resets and commits the kept set, which frame 0
  // takes at its admission, so one case's outcome does not reach the next
  task automatic fresh_snapshot(input bit first);
    if (!first) both_resets();
    commit(kept_set());
    plan_frame(2, 5);
    run_frames({case_name, ", frame after the commit"});
    wait_status(COMMIT_PENDING, 32'h0, 50, "COMMIT_PENDING after the frame that took the commit");
  endtask

  task automatic mbist_with_bus_reset(input int delay);
    logic [15:0] status;
    realtime     start;
    tap.mbist_control(2'b01);
    start = tap.update_time;
    tap.select_status();
    do begin
      tap.read_status(status);
      if ($realtime - start > 2.0 * MBIST_LONGEST * period_px) begin
        fail($sformatf("MBIST never busy (MBIST_STATUS 0x%04h)", status));
        finish_run();
      end
    end while (status[0] !== 1'b1);

    repeat (delay) @(posedge clk_px);
    bus_reset();
    expect_bus_reset_values("hresetn during MBIST");

    do begin
      tap.read_status(status);
      if ($realtime - start > 2.0 * MBIST_LONGEST * period_px) begin
        fail($sformatf("MBIST not done (MBIST_STATUS 0x%04h)", status));
        finish_run();
      end
    end while (status[0] !== 1'b0);
    if (status !== 16'h0002) fail($sformatf("MBIST_STATUS 0x%04h at the end of the test, 0x0002 expected", status));
    after_pixel_reset("MBIST");
    ahb.write(STATUS, TABLES_INVALID);
    load_tables();
  endtask

  // rst_px_n for 32 cycles, then hresetn falling 2 ns after the given clk_px
  // edge after its release. The synchronised reset ends at the second edge
  // and the exit sequence holds the pixel domain until the fifth, so the two
  // port resets never overlap while the pixel domain is still held.
  task automatic pixel_then_bus_reset(input int edges);
    @(posedge clk_px);
    #2;
    rst_px_n = 1'b0;
    repeat (32) @(posedge clk_px);
    #2;
    rst_px_n = 1'b1;
    repeat (edges) @(posedge clk_px);
    #2;
    hresetn = 1'b0;
    ahb.go_idle();
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb.aligned_at = $realtime;
    commit_waiting = 1'b0;
    expect_bus_reset_values("hresetn after rst_px_n");
    after_pixel_reset("rst_px_n then hresetn");
  endtask

  task automatic run_snapshot();
    int delays[3] = '{0, 1400, 3000};
    int edges[3] = '{2, 3, 4};
    bit first;
    reset_everything();
    load_tables();
    pixels.line_gap = 40;
    pixels.frame_gap = 1200;
    first = 1'b1;

    foreach (delays[i]) begin
      case_begin($sformatf("hresetn %0d clk_px cycles after MBIST reads busy keeps the snapshot", delays[i]));
      fresh_snapshot(first);
      first = 1'b0;
      mbist_with_bus_reset(delays[i]);
      plan_frame(2, 5);
      plan_frame(2, 5);
      run_frames(case_name);
      case_end();
    end

    foreach (edges[i]) begin
      case_begin($sformatf("hresetn falling %0d clk_px edges after rst_px_n rises keeps the snapshot", edges[i]));
      fresh_snapshot(1'b0);
      pixel_then_bus_reset(edges[i]);
      plan_frame(2, 5);
      plan_frame(2, 5);
      run_frames(case_name);
      case_end();
    end

    case_begin("rst_px_n with hresetn returns the snapshot to the reset values");
    fresh_snapshot(1'b0);
    both_resets();
    plan_frame(2, 14);
    plan_frame(2, 14);
    run_frames(case_name);
    case_end();
  endtask

endmodule
