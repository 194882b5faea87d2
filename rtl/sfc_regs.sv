// AHB-Lite register file, settings source and table-write FIFO.
module sfc_regs (
  // BUS
  input  logic                hclk,
  // hresetn is also sampled in clk_px to reset the FIFO read side
  /* verilator lint_off SYNCASYNCNET */
  input  logic                hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                ahb_hsel,
  input  logic [15:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [31:0]         ahb_hrdata,

  // TEST
  input  logic                scan_mode,
  input  logic                scan_en,

  // PIXEL DOMAIN STATE
  input  logic                clk_px,
  input  logic                rst_px_n,     // raw pin
  input  logic                mbist_hold,   // clk_px level
  input  logic                mbist_busy,   // clk_px level
  output logic                bus_reset,    // hresetn as seen in clk_px

  // TABLE-WRITE FIFO READ SIDE (clk_px)
  output logic                tw_valid,
  output logic [1:0]          tw_table,
  output logic [9:0]          tw_index,
  output logic [31:0]         tw_value,
  input  logic                tw_pop,

  // SETTINGS
  output logic [23:0]         set_frame_time,
  output logic [15:0]         set_line_time,
  output logic [27:0]         set_thresholds,     // HYSTERESIS in 27:24
  output logic [4*24-1:0]     set_sustain,
  output logic [4*4-1:0]      set_counts,
  output logic [4*14*8-1:0]   set_centers,
  output logic                commit_req,
  input  logic                commit_ack    // clk_px level
);

  localparam logic [31:0] ID_VALUE         = 32'h5346_4301;
  localparam logic [23:0] FRAME_TIME_RESET = 24'hFF_FFFF;
  localparam logic [27:0] THRESHOLDS_RESET = 28'h0C0_8040;
  localparam logic [15:0] COUNTS_RESET     = 16'h8ACE;   // 8, 10, 12, 14 from page 3 down

  localparam logic [4:0] WORD_ID         = 5'd0;
  localparam logic [4:0] WORD_CONTROL    = 5'd1;
  localparam logic [4:0] WORD_STATUS     = 5'd2;
  localparam logic [4:0] WORD_FRAME_TIME = 5'd4;
  localparam logic [4:0] WORD_LINE_TIME  = 5'd5;
  localparam logic [4:0] WORD_THRESHOLDS = 5'd6;
  localparam logic [4:0] WORD_COUNTS     = 5'd7;
  localparam int         WORD_SUSTAIN    = 8;
  localparam int         WORD_CENTERS    = 16;

  localparam int FIFO_DEPTH = 16;

  typedef enum logic [2:0] {
    PHASE_IDLE,     // no transfer, or one that completes with nothing to do
    PHASE_WRITE,    // register write, completes in its first cycle
    PHASE_PUSH,     // table write, waits while the FIFO is full
    PHASE_READ,     // register read, one wait state
    PHASE_ERROR     // first cycle of an ERROR response
  } phase_t;

  function automatic logic [4:0] gray_of(input logic [4:0] value);
    gray_of = value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] binary_of(input logic [4:0] gray);
    binary_of[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary_of[i] = binary_of[i+1] ^ gray[i];
    end
  endfunction

  // hburst, hprot and the SEQ bit of htrans carry nothing this slave uses,
  // and the byte offset is ignored because every access is a word.
  /* verilator lint_off UNUSED */
  logic unused_inputs;
  assign unused_inputs = ^{ahb_hburst, ahb_hprot, ahb_htrans[0], ahb_haddr[1:0]};
  /* verilator lint_on UNUSED */

  // CROSSINGS INTO HCLK
  logic [4:0] read_gray;    // FIFO read pointer, clk_px
  logic pixel_run_sync;
  logic mbist_hold_sync;
  logic mbist_busy_sync;
  logic commit_ack_sync;
  logic [4:0] read_gray_bus;

  // The pin clears this synchroniser at once, so table writes see a pixel
  // reset within two hclk edges. The release takes two edges more.
  sfc_sync u_pixel_reset_sync (
    .clk   (hclk),
    .rst_n (rst_px_n),
    .d     (1'b1),
    .q     (pixel_run_sync)
  );

  sfc_sync u_mbist_hold_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (mbist_hold),
    .q     (mbist_hold_sync)
  );

  sfc_sync u_mbist_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (mbist_busy),
    .q     (mbist_busy_sync)
  );

  sfc_sync u_commit_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  sfc_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (read_gray),
    .q     (read_gray_bus)
  );

  // Registered once more because the synchroniser output falls asynchronously.
  logic pixel_reset;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pixel_reset <= 1'b0;
    end else begin
      pixel_reset <= !pixel_run_sync || mbist_hold_sync;
    end
  end

  // BUS RESET IN CLK_PX
  // The crossing starts at an hclk flop rather than at the pin, so it is
  // timed like every other hclk to clk_px crossing.
  logic bus_alive;
  logic bus_run_px;
  logic [2:0] bus_run_delay;
  logic settings_reset_n;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_alive <= 1'b0;
    end else begin
      bus_alive <= 1'b1;
    end
  end

  sfc_sync u_bus_reset_sync (
    .clk   (clk_px),
    .rst_n (1'b1),
    .d     (bus_alive),
    .q     (bus_run_px)
  );

  assign bus_reset = !bus_run_px;

  always_ff @(posedge clk_px) begin
    bus_run_delay <= {bus_run_delay[1:0], bus_run_px};
  end

  // The settings registers take their reset values only once clk_px has seen
  // hresetn through five flops. commit_req falls at once, so the budget stops
  // copying (at most three clk_px edges later) before any setting changes.
  assign settings_reset_n = scan_mode ? hresetn : (hresetn || bus_run_delay[2]);

  // COMMIT STATE
  logic commit_pending;

  assign commit_pending = commit_req || commit_ack_sync;

  // ADDRESS PHASE DECODE
  phase_t      phase;
  logic [4:0]  phase_word;
  logic        phase_register;
  logic [1:0]  phase_table;
  logic [9:0]  phase_index;

  logic address_valid;
  logic register_space;
  logic table_space;
  logic settings_word;
  logic size_error;
  logic commit_completing;
  logic settings_frozen;

  assign address_valid = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
  assign register_space = ahb_haddr[15:7] == '0;
  assign table_space = ahb_haddr[15:14] == 2'b00 && ahb_haddr[13:12] != 2'b00;
  assign settings_word = register_space && (ahb_haddr[6] || (ahb_haddr[5] ^ ahb_haddr[4]));
  assign size_error = ahb_hsize != 3'b010;

  // A COMMIT write in its data phase freezes the settings for the next address phase
  assign commit_completing = phase == PHASE_WRITE && phase_word == WORD_CONTROL && ahb_hwdata[0];
  assign settings_frozen = commit_pending || commit_completing;

  // FIFO WRITE SIDE STATE
  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] fifo_used;
  logic       push;
  logic       room_next;
  logic       fifo_empty;

  assign push = phase == PHASE_PUSH && ahb_hreadyout;
  assign fifo_used = write_pointer - binary_of(read_gray_bus);
  assign room_next = !(fifo_used[4] || (push && fifo_used[3:0] == 4'hF));
  assign fifo_empty = write_gray == read_gray_bus;

  // DATA PHASE AND RESPONSE
  logic [31:0] read_data;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase <= PHASE_IDLE;
      phase_word <= '0;
      phase_register <= 1'b0;
      phase_table <= '0;
      phase_index <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else if (ahb_hreadyout) begin
      ahb_hresp <= 1'b0;
      if (address_valid) begin
        phase_word <= ahb_haddr[6:2];
        phase_register <= register_space;
        phase_table <= {ahb_haddr[13] && ahb_haddr[12], ahb_haddr[13] && !ahb_haddr[12]};
        phase_index <= ahb_haddr[11:2];
        if (size_error
            || (ahb_hwrite && settings_word && settings_frozen)
            || (ahb_hwrite && table_space && pixel_reset)) begin
          phase <= PHASE_ERROR;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (!ahb_hwrite) begin
          phase <= PHASE_READ;
          ahb_hreadyout <= 1'b0;
        end else if (table_space) begin
          phase <= PHASE_PUSH;
          ahb_hreadyout <= room_next;
        end else if (register_space) begin
          phase <= PHASE_WRITE;
          ahb_hreadyout <= 1'b1;
        end else begin
          phase <= PHASE_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      end else begin
        phase <= PHASE_IDLE;
        ahb_hreadyout <= 1'b1;
      end
    end else begin
      case (phase)
        PHASE_READ: begin
          phase <= PHASE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hrdata <= read_data;
        end
        PHASE_ERROR: begin
          phase <= PHASE_IDLE;
          ahb_hreadyout <= 1'b1;
        end
        PHASE_PUSH: begin
          // A pixel reset while the write waits turns it into an ERROR, so the bus cannot hang
          if (pixel_reset) begin
            phase <= PHASE_ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            ahb_hreadyout <= room_next;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // WORD WRITE ENABLES
  logic [31:0] write_enable;

  always_comb begin
    write_enable = '0;
    if (phase == PHASE_WRITE) begin
      write_enable[phase_word] = 1'b1;
    end
  end

  // CONTROL AND STATUS
  logic tables_invalid;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      commit_req <= 1'b0;
      tables_invalid <= 1'b0;
    end else begin
      if (commit_req && commit_ack_sync) begin
        commit_req <= 1'b0;
      end else if (write_enable[WORD_CONTROL] && ahb_hwdata[0] && !commit_pending) begin
        commit_req <= 1'b1;
      end

      // Set for the whole test, so a clear written during it does not hide
      // it. The hold alone would also set it after every pixel reset. The
      // clear waits for the hold as well, because a pixel reset ends busy at
      // once while MBIST_ACTIVE still reads 1.
      if (mbist_busy_sync) begin
        tables_invalid <= 1'b1;
      end else if (write_enable[WORD_STATUS] && ahb_hwdata[1] && !mbist_hold_sync) begin
        tables_invalid <= 1'b0;
      end
    end
  end

  // SETTINGS REGISTERS
  logic frame_time_clock;
  logic line_time_clock;
  logic thresholds_clock;
  logic counts_clock;

  sfc_clock_gate u_frame_time_gate (
    .clk       (hclk),
    .enable    (write_enable[WORD_FRAME_TIME]),
    .scan_en   (scan_en),
    .gated_clk (frame_time_clock)
  );

  sfc_clock_gate u_line_time_gate (
    .clk       (hclk),
    .enable    (write_enable[WORD_LINE_TIME]),
    .scan_en   (scan_en),
    .gated_clk (line_time_clock)
  );

  sfc_clock_gate u_thresholds_gate (
    .clk       (hclk),
    .enable    (write_enable[WORD_THRESHOLDS]),
    .scan_en   (scan_en),
    .gated_clk (thresholds_clock)
  );

  sfc_clock_gate u_counts_gate (
    .clk       (hclk),
    .enable    (write_enable[WORD_COUNTS]),
    .scan_en   (scan_en),
    .gated_clk (counts_clock)
  );

  always_ff @(posedge frame_time_clock or negedge settings_reset_n) begin
    if (!settings_reset_n) begin
      set_frame_time <= FRAME_TIME_RESET;
    end else begin
      set_frame_time <= ahb_hwdata[23:0];
    end
  end

  always_ff @(posedge line_time_clock or negedge settings_reset_n) begin
    if (!settings_reset_n) begin
      set_line_time <= '0;
    end else begin
      set_line_time <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge thresholds_clock or negedge settings_reset_n) begin
    if (!settings_reset_n) begin
      set_thresholds <= THRESHOLDS_RESET;
    end else begin
      set_thresholds <= ahb_hwdata[27:0];
    end
  end

  always_ff @(posedge counts_clock or negedge settings_reset_n) begin
    if (!settings_reset_n) begin
      set_counts <= COUNTS_RESET;
    end else begin
      set_counts <= {ahb_hwdata[27:24], ahb_hwdata[19:16], ahb_hwdata[11:8], ahb_hwdata[3:0]};
    end
  end

  for (genvar band = 0; band < 4; band++) begin : g_sustain
    logic sustain_clock;
    logic [23:0] sustain;

    sfc_clock_gate u_gate (
      .clk       (hclk),
      .enable    (write_enable[WORD_SUSTAIN + band]),
      .scan_en   (scan_en),
      .gated_clk (sustain_clock)
    );

    always_ff @(posedge sustain_clock or negedge settings_reset_n) begin
      if (!settings_reset_n) begin
        sustain <= '0;
      end else begin
        sustain <= ahb_hwdata[23:0];
      end
    end

    assign set_sustain[band*24 +: 24] = sustain;
  end

  // Word k of page p holds centres 4k to 4k+3, so each page is one contiguous field
  for (genvar p = 0; p < 4; p++) begin : g_centers_page
    for (genvar k = 0; k < 4; k++) begin : g_word
      localparam int WIDTH = (k == 3) ? 16 : 32;
      logic word_clock;
      logic [WIDTH-1:0] word_value;

      sfc_clock_gate u_gate (
        .clk       (hclk),
        .enable    (write_enable[WORD_CENTERS + 4*p + k]),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
      );

      always_ff @(posedge word_clock or negedge settings_reset_n) begin
        if (!settings_reset_n) begin
          word_value <= '0;
        end else begin
          word_value <= ahb_hwdata[WIDTH-1:0];
        end
      end

      assign set_centers[p*112 + 32*k +: WIDTH] = word_value;
    end
  end

  // READ MULTIPLEXER
  logic [16*32-1:0] center_read;

  for (genvar p = 0; p < 4; p++) begin : g_center_read
    assign center_read[p*128 +: 128] = {16'd0, set_centers[p*112 +: 112]};
  end

  always_comb begin
    read_data = '0;
    if (phase_register) begin
      case (phase_word)
        WORD_ID:         read_data = ID_VALUE;
        WORD_CONTROL:    read_data = {31'd0, commit_pending};
        WORD_STATUS:     read_data = {27'd0, fifo_empty, mbist_hold_sync, pixel_reset, tables_invalid, commit_pending};
        WORD_FRAME_TIME: read_data = {8'd0, set_frame_time};
        WORD_LINE_TIME:  read_data = {16'd0, set_line_time};
        WORD_THRESHOLDS: read_data = {4'd0, set_thresholds};
        WORD_COUNTS:     read_data = {4'd0, set_counts[15:12], 4'd0, set_counts[11:8],
                                      4'd0, set_counts[7:4], 4'd0, set_counts[3:0]};
        5'd8, 5'd9, 5'd10, 5'd11: read_data = {8'd0, set_sustain[phase_word[1:0]*24 +: 24]};
        default:         read_data = phase_word[4] ? center_read[phase_word[3:0]*32 +: 32] : '0;
      endcase
    end
  end

  // FIFO STORAGE AND WRITE POINTER
  logic [FIFO_DEPTH*44-1:0] fifo_entries;

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_fifo
    logic entry_write;
    logic entry_clock;
    logic [43:0] entry_value;

    assign entry_write = push && write_pointer[3:0] == slot;

    sfc_clock_gate u_gate (
      .clk       (hclk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= {phase_table, phase_index, ahb_hwdata};
    end

    assign fifo_entries[slot*44 +: 44] = entry_value;
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= gray_of(write_pointer + 5'd1);
    end
  end

  // FIFO READ SIDE (CLK_PX)
  // The write pointer passes one flop more than hresetn, so when hresetn clears
  // it the read side is in reset before the cleared value arrives.
  logic [4:0] write_gray_sync;
  logic [4:0] write_gray_px;
  logic [4:0] read_pointer;
  logic [4:0] read_next;

  sfc_sync #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk   (clk_px),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_next = read_pointer + {4'd0, tw_pop && tw_valid};

  always_ff @(posedge clk_px) begin
    if (bus_reset) begin
      write_gray_px <= '0;
      read_pointer <= '0;
      read_gray <= '0;
      tw_valid <= 1'b0;
    end else begin
      write_gray_px <= write_gray_sync;
      read_pointer <= read_next;
      read_gray <= gray_of(read_next);
      tw_valid <= gray_of(read_next) != write_gray_px;
    end
  end

  assign {tw_table, tw_index, tw_value} = fifo_entries[read_pointer[3:0]*44 +: 44];

endmodule
