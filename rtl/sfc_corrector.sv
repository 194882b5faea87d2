// Motion corrector: line buffers, three-line window and per-plane gather.
module sfc_corrector #(
  parameter int WINDOW_COLUMNS = 17
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // CODE STREAM
  input  logic          code_valid,
  input  logic [41:0]   code_word,
  input  logic [9:0]    code_x,
  input  logic [9:0]    code_y,
  input  logic          code_sol,
  input  logic          code_eol,
  input  logic          code_first_line,
  input  logic          code_eof,

  // OUTPUT STREAM
  output logic          out_valid,
  output logic [41:0]   out_bits,
  output logic [9:0]    out_x,
  output logic [9:0]    out_y,
  output logic          out_eol,

  // FLOW CONTROL
  input  logic          pw_half_free,
  input  logic          vec_row_ready,   // block row of the last-line flush is loaded
  output logic          corr_done,

  // DISPLACEMENTS
  output logic          line_begin,
  output logic [9:0]    line_y,
  output logic          block_next,
  output logic          line_end,
  output logic          line_last,
  input  logic [14*5-1:0] disp_dx,
  input  logic [14*2-1:0] disp_dy,

  // LINE BUFFERS
  output logic          line0_men,
  output logic          line0_wen,
  output logic          line0_ren,
  output logic [8:0]    line0_addr,
  output logic [63:0]   line0_din,
  output logic [63:0]   line0_bm,
  output logic          line1_men,
  output logic          line1_wen,
  output logic          line1_ren,
  output logic [8:0]    line1_addr,
  output logic [63:0]   line1_din,
  output logic [63:0]   line1_bm,
  output logic          line2_men,
  output logic          line2_wen,
  output logic          line2_ren,
  output logic [8:0]    line2_addr,
  output logic [63:0]   line2_din,
  output logic [63:0]   line2_bm,
  output logic          line3_men,
  output logic          line3_wen,
  output logic          line3_ren,
  output logic [8:0]    line3_addr,
  output logic [63:0]   line3_din,
  output logic [63:0]   line3_bm,
  // Bits 63:42 of a line word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   line0_dout,
  input  logic [63:0]   line1_dout,
  input  logic [63:0]   line2_dout,
  input  logic [63:0]   line3_dout
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int HALF          = (WINDOW_COLUMNS - 1) / 2;
  localparam int SELECT_WIDTH  = $clog2(WINDOW_COLUMNS);
  localparam int SPAN          = 2 * HALF;
  localparam logic [10:0] LINE_PIXELS = 11'd1024;
  localparam logic [10:0] LAST_COLUMN = 11'(1023 + HALF);

  typedef enum logic [1:0] {
    ST_CODE,                             // columns come from the code stream
    ST_SWEEP,                            // columns come from the sweep counter
    ST_WAIT                              // last line of a frame waits for its flush
  } state_t;

  // SEQUENCER
  state_t       state;
  logic [10:0]  sweep_column;
  logic         sweep_reads;             // sweep is the last-line flush
  logic         frame_last_line;
  logic [9:0]   last_line_y;
  logic         older_pair;              // pair holding line y-1
  logic         pipeline_idle;
  logic         flush_start;

  // LINE ATTRIBUTES
  logic         line_output;
  logic         top_clamp;
  logic         bottom_clamp;

  // NEW COLUMN
  logic         new_valid;
  logic [10:0]  new_column;
  logic         new_read;
  logic         new_write;
  logic         new_done;

  // ISSUE STAGE
  logic         issue_valid;
  logic [10:0]  issue_column;
  logic         issue_write;
  logic         issue_pair;
  logic         issue_done;
  logic [41:0]  issue_code;

  // ACCESS STAGE
  logic         access_valid;
  logic [10:0]  access_column;
  logic         access_pair;
  logic         access_done;
  logic [41:0]  access_code;

  // ENTER STAGE
  logic         enter_valid;
  logic [10:0]  enter_column;
  logic         enter_pair;
  logic         enter_done;
  logic [41:0]  enter_code;
  logic [SELECT_WIDTH-1:0] enter_low;
  logic [SELECT_WIDTH-1:0] enter_high;
  logic [41:0]  top_in;
  logic [41:0]  middle_in;

  // GATHER STAGE
  logic         gather_valid;
  logic [9:0]   gather_x;
  logic [SELECT_WIDTH-1:0] column_select [14];   // ring slot
  logic [SELECT_WIDTH-1:0] oldest_slot;           // ring slot of column x-H
  logic [SELECT_WIDTH-1:0] first_slot;            // the same after the column enters
  logic [WINDOW_COLUMNS-1:0] slot_clk;
  logic [1:0]   row_select [14];
  logic [41:0]  gathered;

  // LINE BUFFER PORTS
  logic         buffer_men  [4];
  logic         buffer_wen  [4];
  logic         buffer_ren  [4];
  logic [8:0]   buffer_addr [4];
  logic [41:0]  buffer_dout [4];

  // NEW COLUMN
  always_comb begin
    new_valid  = 1'b0;
    new_column = {1'b0, code_x};
    new_read   = 1'b0;
    new_write  = 1'b0;
    case (state)
      ST_CODE: begin
        new_valid = code_valid;
        new_read  = code_valid;
        new_write = code_valid;
      end
      ST_SWEEP: begin
        new_valid  = 1'b1;
        new_column = sweep_column;
        new_read   = sweep_reads && (sweep_column < LINE_PIXELS);
      end
      default: ;
    endcase
  end

  // The code line of a frame's last line reports done only after its flush.
  assign new_done = (state == ST_SWEEP) && (sweep_column == LAST_COLUMN) && !frame_last_line;

  // The flush starts on an empty pipeline, so the line_end of the line
  // before it reaches the vectors unit ahead of the flush's line_begin.
  assign pipeline_idle = !issue_valid && !access_valid && !enter_valid && !gather_valid && !out_valid;
  assign flush_start   = (state == ST_WAIT) && pipeline_idle && pw_half_free && vec_row_ready;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= ST_CODE;
      sweep_column    <= '0;
      sweep_reads     <= 1'b0;
      frame_last_line <= 1'b0;
      older_pair      <= 1'b0;
    end else begin
      case (state)
        ST_CODE: begin
          if (code_valid && code_eol) begin
            state           <= ST_SWEEP;
            sweep_column    <= LINE_PIXELS;
            sweep_reads     <= 1'b0;
            frame_last_line <= code_eof;
            older_pair      <= !older_pair;
          end
        end
        ST_SWEEP: begin
          sweep_column <= sweep_column + 11'd1;
          if ((sweep_column == LAST_COLUMN) && frame_last_line) begin
            state <= ST_WAIT;
          end else if (sweep_column == LAST_COLUMN) begin
            state <= ST_CODE;
          end
        end
        ST_WAIT: begin
          if (flush_start) begin
            state           <= ST_SWEEP;
            sweep_column    <= '0;
            sweep_reads     <= 1'b1;
            frame_last_line <= 1'b0;
          end
        end
        default: state <= ST_CODE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == ST_CODE) && code_valid && code_eol) begin
      last_line_y <= code_y;
    end
  end

  // LINE ATTRIBUTES
  // They change only when column 0 of a line enters, and the pipeline
  // always holds a single line, so every stage reads them directly.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_output  <= 1'b0;
      top_clamp    <= 1'b0;
      bottom_clamp <= 1'b0;
      line_last    <= 1'b0;
      line_y       <= '0;
    end else if ((state == ST_CODE) && code_valid && code_sol) begin
      line_output  <= !code_first_line;
      top_clamp    <= (code_y == 10'd1);
      bottom_clamp <= 1'b0;
      line_last    <= 1'b0;
      line_y       <= code_y - 10'd1;
    end else if (flush_start) begin
      line_output  <= 1'b1;
      top_clamp    <= (last_line_y == 10'd0);
      bottom_clamp <= 1'b1;
      line_last    <= 1'b1;
      line_y       <= last_line_y;
    end
  end

  assign out_y    = line_y;
  assign line_end = out_eol;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_begin <= 1'b0;
    end else begin
      line_begin <= ((state == ST_CODE) && code_valid && code_sol && !code_first_line) || flush_start;
    end
  end

  // PIPELINE VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid  <= 1'b0;
      access_valid <= 1'b0;
      enter_valid  <= 1'b0;
      gather_valid <= 1'b0;
      issue_write  <= 1'b0;
      issue_done   <= 1'b0;
      access_done  <= 1'b0;
      enter_done   <= 1'b0;
    end else begin
      issue_valid  <= new_valid;
      access_valid <= issue_valid;
      enter_valid  <= access_valid;
      gather_valid <= enter_valid && line_output && (enter_column >= 11'(HALF));
      issue_write  <= new_valid && new_write;
      issue_done   <= new_valid && new_done;
      access_done  <= issue_valid && issue_done;
      enter_done   <= access_valid && access_done;
    end
  end

  // PIPELINE DATA
  always_ff @(posedge clk) begin
    issue_column  <= new_column;
    issue_pair    <= older_pair;
    issue_code    <= code_word;
    access_column <= issue_column;
    access_pair   <= issue_pair;
    access_code   <= issue_code;
    enter_column  <= access_column;
    enter_pair    <= access_pair;
    enter_code    <= access_code;
    gather_x      <= 10'(enter_column - 11'(HALF));
  end

  // Window index limits of the column one stage ahead, so that the select
  // clamp in the enter stage is only two compares.
  always_ff @(posedge clk) begin
    if (access_column < 11'(SPAN)) begin
      enter_low <= SELECT_WIDTH'(11'(SPAN) - access_column);
    end else begin
      enter_low <= '0;
    end
    if (access_column >= LINE_PIXELS) begin
      enter_high <= SELECT_WIDTH'(11'(1023 + SPAN) - access_column);
    end else begin
      enter_high <= SELECT_WIDTH'(SPAN);
    end
  end

  // LINE BUFFER ACCESS
  // A column reads both macros of its parity. In the next cycle the same
  // column writes its code word into the older pair at the same address.
  // Consecutive columns alternate parity, so the two never meet on a macro.
  for (genvar m = 0; m < 4; m++) begin : g_buffer
    logic read_hit;
    logic write_hit;

    assign read_hit  = new_valid && new_read && (new_column[0] == m[0]);
    assign write_hit = issue_valid && issue_write && (issue_column[0] == m[0]) && (issue_pair == m[1]);

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_men[m] <= 1'b0;
        buffer_wen[m] <= 1'b0;
        buffer_ren[m] <= 1'b0;
      end else begin
        buffer_men[m] <= read_hit || write_hit;
        buffer_wen[m] <= write_hit && !read_hit;
        buffer_ren[m] <= read_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (read_hit) begin
        buffer_addr[m] <= new_column[9:1];
      end
    end
  end

  assign line0_men  = buffer_men[0];
  assign line0_wen  = buffer_wen[0];
  assign line0_ren  = buffer_ren[0];
  assign line0_addr = buffer_addr[0];
  assign line0_din  = {22'd0, access_code};
  assign line0_bm   = '1;
  assign line1_men  = buffer_men[1];
  assign line1_wen  = buffer_wen[1];
  assign line1_ren  = buffer_ren[1];
  assign line1_addr = buffer_addr[1];
  assign line1_din  = {22'd0, access_code};
  assign line1_bm   = '1;
  assign line2_men  = buffer_men[2];
  assign line2_wen  = buffer_wen[2];
  assign line2_ren  = buffer_ren[2];
  assign line2_addr = buffer_addr[2];
  assign line2_din  = {22'd0, access_code};
  assign line2_bm   = '1;
  assign line3_men  = buffer_men[3];
  assign line3_wen  = buffer_wen[3];
  assign line3_ren  = buffer_ren[3];
  assign line3_addr = buffer_addr[3];
  assign line3_din  = {22'd0, access_code};
  assign line3_bm   = '1;

  assign buffer_dout[0] = line0_dout[41:0];
  assign buffer_dout[1] = line1_dout[41:0];
  assign buffer_dout[2] = line2_dout[41:0];
  assign buffer_dout[3] = line3_dout[41:0];

  // ENTERING COLUMN
  assign top_in    = buffer_dout[{enter_pair, enter_column[0]}];
  assign middle_in = buffer_dout[{!enter_pair, enter_column[0]}];

  // SELECT COMPUTATION
  // A window column is held in a ring slot, so the select of window column c
  // is slot (first_slot + c) mod WINDOW_COLUMNS.
  function automatic logic [SELECT_WIDTH-1:0] ring_slot(input logic [SELECT_WIDTH-1:0] column);
    logic [SELECT_WIDTH:0] sum;
    sum = {1'b0, column} + {1'b0, first_slot};
    if (sum >= (SELECT_WIDTH+1)'(WINDOW_COLUMNS)) begin
      sum = sum - (SELECT_WIDTH+1)'(WINDOW_COLUMNS);
    end
    return sum[SELECT_WIDTH-1:0];
  endfunction

  logic select_clk;

  sfc_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (enter_valid),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  for (genvar s = 0; s < 14; s++) begin : g_select
    logic signed [6:0] target;
    logic signed [6:0] lower;
    logic signed [6:0] upper;
    logic              negative;
    logic              positive;
    logic [SELECT_WIDTH-1:0] column;

    assign target   = 7'(HALF) + {{2{disp_dx[5*s+4]}}, disp_dx[5*s +: 5]};
    assign lower    = {{(7-SELECT_WIDTH){1'b0}}, enter_low};
    assign upper    = {{(7-SELECT_WIDTH){1'b0}}, enter_high};
    assign negative = disp_dy[2*s+1];
    assign positive = !disp_dy[2*s+1] && disp_dy[2*s];

    always_comb begin
      if (target < lower) begin
        column = enter_low;
      end else if (target > upper) begin
        column = enter_high;
      end else begin
        column = target[SELECT_WIDTH-1:0];
      end
    end

    always_ff @(posedge select_clk) begin
      column_select[s] <= ring_slot(column);

      if (negative && !top_clamp) begin
        row_select[s] <= 2'd0;
      end else if (positive && !bottom_clamp) begin
        row_select[s] <= 2'd2;
      end else begin
        row_select[s] <= 2'd1;
      end
    end
  end

  // Block b is in use until the select of its last column is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      block_next <= 1'b0;
    end else begin
      block_next <= access_valid && line_output
                    && (access_column >= 11'(HALF + 7))
                    && (access_column <= 11'(HALF + 1015))
                    && (3'(access_column - 11'(HALF)) == 3'd7);
    end
  end

  // WINDOW RING
  // An entering column overwrites the oldest one in its ring slot instead of
  // shifting the window, so each slot is clocked once in WINDOW_COLUMNS
  // columns. Every slot has its own clock gate across the 42 slices.
  assign first_slot = (oldest_slot == SELECT_WIDTH'(WINDOW_COLUMNS - 1)) ? '0 : oldest_slot + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_slot <= '0;
    end else if (enter_valid) begin
      oldest_slot <= first_slot;
    end
  end

  for (genvar k = 0; k < WINDOW_COLUMNS; k++) begin : g_slot
    sfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (enter_valid & (oldest_slot == SELECT_WIDTH'(k))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[k])
    );
  end

  // WINDOW AND GATHER
  // Each code bit owns a 3 x WINDOW_COLUMNS slice and its multiplexer.
  for (genvar p = 0; p < 42; p++) begin : g_slice
    logic [WINDOW_COLUMNS-1:0] top_row;
    logic [WINDOW_COLUMNS-1:0] middle_row;
    logic [WINDOW_COLUMNS-1:0] bottom_row;

    for (genvar k = 0; k < WINDOW_COLUMNS; k++) begin : g_column
      logic top_bit;
      logic middle_bit;
      logic bottom_bit;

      always_ff @(posedge slot_clk[k]) begin
        top_bit    <= top_in[p];
        middle_bit <= middle_in[p];
        bottom_bit <= enter_code[p];
      end

      assign top_row[k]    = top_bit;
      assign middle_row[k] = middle_bit;
      assign bottom_row[k] = bottom_bit;
    end

    sfc_gather #(
      .WINDOW_COLUMNS (WINDOW_COLUMNS)
    ) u_gather (
      .top           (top_row),
      .middle        (middle_row),
      .bottom        (bottom_row),
      .column_select (column_select[p % 14]),
      .row_select    (row_select[p % 14]),
      .bit_out       (gathered[p])
    );
  end

  // OUTPUT
  logic output_clk;

  sfc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (gather_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_bits <= gathered;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_eol   <= 1'b0;
      corr_done <= 1'b0;
    end else begin
      out_valid <= gather_valid;
      out_eol   <= gather_valid && (gather_x == 10'd1023);
      corr_done <= enter_valid && enter_done;
    end
  end

  always_ff @(posedge clk) begin
    out_x <= gather_x;
  end

endmodule
