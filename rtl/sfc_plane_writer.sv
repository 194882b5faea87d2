// Plane writer: corner-turns corrected code words into bit planes and streams them east.
module sfc_plane_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        out_valid,
  input  logic [41:0] out_bits,
  input  logic [9:0]  out_x,
  input  logic [9:0]  out_y,
  input  logic        out_eol,
  output logic        pw_half_free,

  output logic        pw_valid,
  input  logic        pw_ready,
  output logic [63:0] pw_data,
  output logic [5:0]  pw_plane,
  output logic [9:0]  pw_line,
  output logic [3:0]  pw_word,

  output logic        plane0_men,
  output logic        plane0_wen,
  output logic        plane0_ren,
  output logic [8:0]  plane0_addr,
  output logic [63:0] plane0_din,
  output logic [63:0] plane0_bm,
  input  logic [63:0] plane0_dout,

  output logic        plane1_men,
  output logic        plane1_wen,
  output logic        plane1_ren,
  output logic [8:0]  plane1_addr,
  output logic [63:0] plane1_din,
  output logic [63:0] plane1_bm,
  input  logic [63:0] plane1_dout,

  output logic        plane2_men,
  output logic        plane2_wen,
  output logic        plane2_ren,
  output logic [8:0]  plane2_addr,
  output logic [63:0] plane2_din,
  output logic [63:0] plane2_bm,
  input  logic [63:0] plane2_dout,

  output logic        plane3_men,
  output logic        plane3_wen,
  output logic        plane3_ren,
  output logic [8:0]  plane3_addr,
  output logic [63:0] plane3_din,
  output logic [63:0] plane3_bm,
  input  logic [63:0] plane3_dout
);

  localparam int PLANES = 42;
  localparam int PIXELS = 32;           // pixels per staging bank
  localparam int MACROS = 4;
  localparam int GROUPS = 11;           // planes per macro, rounded up
  localparam int BANK_BITS = PLANES * PIXELS;

  // LINE HALVES
  logic       line_start;
  logic       next_half;                // half that the next output line fills
  logic [1:0] half_free;
  logic [1:0] half_written;
  logic [9:0] half_line [2];

  // STAGING
  logic                        bank_full;
  logic                        hold_clk;
  logic [BANK_BITS-1:0]        collect_next;
  logic [BANK_BITS-1:0]        hold_bank;
  logic                        hold_half;       // half of the line being filled
  logic [3:0]                  hold_word;
  logic                        hold_upper;      // x[5], upper 32 bits of the word
  logic                        hold_last;
  logic [31:0]                 hold_plane [MACROS][GROUPS];

  // DRAIN
  logic              drain_start;
  logic              drain_open;
  logic              drain_half;
  logic              drain_last;
  logic              drain_complete;
  logic [MACROS-1:0] write_pending;
  logic [MACROS-1:0] write_done;
  logic [MACROS-1:0] write_final;
  logic [MACROS-1:0] write_load;
  logic [MACROS-1:0] write_remaining;
  logic [MACROS-1:0] write_upper;
  logic [3:0]        write_index [MACROS];
  logic [3:0]        load_index [MACROS];
  logic [31:0]       write_data [MACROS];
  logic [8:0]        write_address [MACROS];

  // STREAM
  logic              ready_pin;         // pw_ready captured at the pin
  logic              stream_active;
  logic              stream_start;
  logic              stream_final;
  logic              stream_half;
  logic [5:0]        stream_plane;
  logic [3:0]        stream_word;
  logic [MACROS-1:0] read_select;
  logic [MACROS-1:0] read_now;
  logic              read_issue;
  logic [8:0]        read_address;

  // READ PIPELINE
  logic        issue_valid;
  logic [5:0]  issue_plane;
  logic [3:0]  issue_word;
  logic [9:0]  issue_line;
  logic        capture_valid;
  logic [5:0]  capture_plane;
  logic [3:0]  capture_word;
  logic [9:0]  capture_line;
  logic [63:0] capture_data;

  // MACRO SIDE
  logic [MACROS-1:0] macro_men;
  logic [MACROS-1:0] macro_wen;
  logic [MACROS-1:0] macro_ren;
  logic [8:0]        macro_addr [MACROS];
  logic [63:0]       macro_din [MACROS];
  logic [63:0]       macro_bm [MACROS];
  logic [63:0]       macro_dout [MACROS];

  // LINE HALVES
  assign line_start = out_valid & (out_x == 10'd0);
  assign pw_half_free = half_free[next_half];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_half <= 1'b0;
      half_free <= 2'b11;
      half_written <= 2'b00;
    end else begin
      if (read_issue & stream_final) begin
        half_free[stream_half] <= 1'b1;
      end
      if (line_start) begin
        half_free[next_half] <= 1'b0;
        next_half <= ~next_half;
      end
      if (drain_complete & drain_last) begin
        half_written[drain_half] <= 1'b1;
      end
      if (stream_start) begin
        half_written[stream_half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      half_line[next_half] <= out_y;
    end
  end

  // STAGING
  // Pixel x mod 32 is written into word x mod 32 of the collecting bank, and
  // each word has a clock gate of its own, so a word is clocked once in 32
  // pixels. Lines are admitted whole, so words 0 to 30 always hold the
  // current group when the hold bank takes them with the 32nd pixel.
  assign bank_full = out_valid & (out_x[4:0] == 5'd31);

  for (genvar j = 0; j < PIXELS - 1; j++) begin : g_collect
    logic              word_clk;
    logic [PLANES-1:0] word;

    sfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (out_valid & (out_x[4:0] == 5'(j))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= out_bits;
    end

    assign collect_next[j * PLANES +: PLANES] = word;
  end

  assign collect_next[BANK_BITS-1 -: PLANES] = out_bits;

  sfc_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (bank_full),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_bank <= collect_next;
    hold_half <= ~next_half;
    hold_word <= out_x[9:6];
    hold_upper <= out_x[5];
    hold_last <= out_eol;
  end

  // Group g of macro m is plane 4g+m. The two missing planes (42, 43) read zero.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int j = 0; j < PIXELS; j++) begin
          if (4 * g + m < PLANES) begin
            hold_plane[m][g][j] = hold_bank[j * PLANES + 4 * g + m];
          end else begin
            hold_plane[m][g][j] = 1'b0;
          end
        end
      end
    end
  end

  // DRAIN
  // A macro writes its next half in every cycle in which the port does not
  // read it. Port reads take at most 16 of any 32 cycles on one macro, so the
  // 11 writes of a bank finish before the next bank is held.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write_done[m] = write_pending[m] & ~read_now[m];
      write_final[m] = write_index[m] == ((m < 2) ? 4'd10 : 4'd9);
      write_load[m] = drain_start | (write_done[m] & ~write_final[m]);
      write_remaining[m] = write_pending[m] & ~(write_done[m] & write_final[m]);
      if (drain_start) begin
        load_index[m] = 4'd0;
      end else begin
        load_index[m] = write_index[m] + 4'd1;
      end
    end
  end

  assign drain_complete = drain_open & (write_remaining == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_start <= 1'b0;
      drain_open <= 1'b0;
      drain_half <= 1'b0;
      drain_last <= 1'b0;
      write_pending <= '0;
    end else begin
      drain_start <= bank_full;
      if (drain_complete) begin
        drain_open <= 1'b0;
      end
      if (drain_start) begin
        drain_open <= 1'b1;
        drain_half <= hold_half;
        drain_last <= hold_last;
      end
      write_pending <= write_load | write_remaining;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (write_load[m]) begin
        write_index[m] <= load_index[m];
        write_data[m] <= hold_plane[m][load_index[m]];
        write_address[m] <= {hold_half, load_index[m], hold_word};
        write_upper[m] <= hold_upper;
      end
    end
  end

  // STREAM
  assign read_issue = ready_pin & stream_active;
  assign stream_final = (stream_plane == 6'd41) & (stream_word == 4'd15);
  assign stream_start = ~stream_active & half_written[stream_half];
  assign read_address = {stream_half, stream_plane[5:2], stream_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_pin <= 1'b0;
      stream_active <= 1'b0;
      stream_half <= 1'b0;
      stream_plane <= 6'd0;
      stream_word <= 4'd0;
      read_select <= '0;
    end else begin
      ready_pin <= pw_ready;
      if (stream_start) begin
        stream_active <= 1'b1;
        stream_plane <= 6'd0;
        stream_word <= 4'd0;
        read_select <= 4'b0001;
      end else if (read_issue) begin
        stream_word <= stream_word + 4'd1;
        if (stream_word == 4'd15) begin
          stream_plane <= stream_plane + 6'd1;
          read_select <= {read_select[MACROS-2:0], read_select[MACROS-1]};
        end
        if (stream_final) begin
          stream_active <= 1'b0;
          stream_half <= ~stream_half;
          read_select <= '0;
        end
      end
    end
  end

  // MACRO SIDE
  // The pin register reaches the enables through one gate and the address
  // through one multiplexer, with no register between, to keep the port
  // pipeline at four stages. A read wins over a staging write on the same
  // macro, and the write is tried again in the next cycle.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      read_now[m] = ready_pin & read_select[m];
      macro_ren[m] = read_now[m];
      macro_wen[m] = write_pending[m] & ~read_now[m];
      macro_men[m] = read_now[m] | write_pending[m];
      if (read_now[m]) begin
        macro_addr[m] = read_address;
      end else begin
        macro_addr[m] = write_address[m];
      end
      macro_din[m] = {write_data[m], write_data[m]};
      macro_bm[m] = {{32{write_upper[m]}}, {32{~write_upper[m]}}};
    end
  end

  assign plane0_men = macro_men[0];
  assign plane0_wen = macro_wen[0];
  assign plane0_ren = macro_ren[0];
  assign plane0_addr = macro_addr[0];
  assign plane0_din = macro_din[0];
  assign plane0_bm = macro_bm[0];

  assign plane1_men = macro_men[1];
  assign plane1_wen = macro_wen[1];
  assign plane1_ren = macro_ren[1];
  assign plane1_addr = macro_addr[1];
  assign plane1_din = macro_din[1];
  assign plane1_bm = macro_bm[1];

  assign plane2_men = macro_men[2];
  assign plane2_wen = macro_wen[2];
  assign plane2_ren = macro_ren[2];
  assign plane2_addr = macro_addr[2];
  assign plane2_din = macro_din[2];
  assign plane2_bm = macro_bm[2];

  assign plane3_men = macro_men[3];
  assign plane3_wen = macro_wen[3];
  assign plane3_ren = macro_ren[3];
  assign plane3_addr = macro_addr[3];
  assign plane3_din = macro_din[3];
  assign plane3_bm = macro_bm[3];

  assign macro_dout[0] = plane0_dout;
  assign macro_dout[1] = plane1_dout;
  assign macro_dout[2] = plane2_dout;
  assign macro_dout[3] = plane3_dout;

  // READ PIPELINE
  // Macro read and wrapper capture. The tags travel with the read.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      issue_valid <= read_issue;
      capture_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_plane <= stream_plane;
    issue_word <= stream_word;
    issue_line <= half_line[stream_half];
    capture_plane <= issue_plane;
    capture_word <= issue_word;
    capture_line <= issue_line;
  end

  assign capture_data = macro_dout[capture_plane[1:0]];

  // PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      pw_valid <= 1'b0;
      pw_plane <= 6'd0;
      pw_line <= 10'd0;
      pw_word <= 4'd0;
    end else begin
      pw_valid <= capture_valid;
      if (capture_valid) begin
        pw_plane <= capture_plane;
        pw_line <= capture_line;
        pw_word <= capture_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    pw_data <= capture_data;
  end

endmodule
