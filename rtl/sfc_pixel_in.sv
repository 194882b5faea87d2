// Pixel input port with frame markers, line counters and line admission.
module sfc_pixel_in (
  input  logic        clk,
  input  logic        rst,

  // PIXEL PORT
  input  logic        px_valid,
  output logic        px_ready,
  input  logic [23:0] px_data,
  input  logic        px_sof,
  // The line length is fixed, so the end of a line is taken from the column count.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        px_eol,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        px_eof,

  // PIXEL STREAM
  output logic        pix_valid,
  output logic [23:0] pix_data,
  output logic [9:0]  pix_x,
  output logic [9:0]  pix_y,
  output logic        pix_sol,
  output logic        pix_eol,
  output logic        pix_first_line,
  output logic        pix_eof,
  output logic        frame_start,
  output logic        frame_end,
  output logic [9:0]  lines,

  // ADMISSION
  input  logic        pw_half_free,
  input  logic        corr_done,
  input  logic        vec_synced,
  input  logic        vec_row_ready,
  input  logic        budget_ready,
  output logic [6:0]  want_row,
  output logic        want_frame
);

  localparam logic [9:0] LAST_X = 10'd1023;
  localparam logic [9:0] LAST_Y = 10'd767;

  // PIN REGISTERS
  logic        pin_valid;
  logic        pin_ready;
  logic [23:0] pin_data;
  logic        pin_sof;
  logic        pin_eof;

  // SKID SLOTS
  logic        slot_valid [2];
  logic [23:0] slot_data  [2];
  logic        slot_sof   [2];
  logic        slot_eof   [2];

  // FRAME STATE
  logic        frame_open;
  logic        line_open;              // current line admitted, pixels flow
  logic        armed;                  // next px_sof may start a frame
  logic        line_busy;              // corrector has not finished the last line
  logic        flush_pending;          // frame ended, last-line flush outstanding
  logic [9:0]  column;
  logic [9:0]  line;

  // HEAD PIXEL
  logic        arrived;
  logic        head_valid;
  logic [23:0] head_data;
  logic        head_sof;
  logic        head_eof;
  logic        line_take;
  logic        start_take;
  logic        drop;
  logic        consume;
  logic        line_finish;
  logic        frame_finish;
  logic        arm;
  logic        armed_now;
  logic        admit_line;

  // NEXT STATE
  logic        frame_open_next;
  logic        line_open_next;
  logic        armed_next;
  logic        pop;
  logic        push;
  logic [1:0]  occupied;
  logic [1:0]  occupied_next;
  logic [9:0]  column_next;
  logic [10:0] counted;
  logic        line_full;
  logic        want_pixels;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= px_valid;
      pin_ready <= px_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= px_data;
    pin_sof  <= px_sof;
    pin_eof  <= px_eof;
  end

  // HEAD PIXEL
  // The oldest waiting pixel goes first, otherwise the one just captured.
  assign arrived    = pin_valid && pin_ready;
  assign head_valid = slot_valid[0] || arrived;
  assign head_data  = slot_valid[0] ? slot_data[0] : pin_data;
  assign head_sof   = slot_valid[0] ? slot_sof[0]  : pin_sof;
  assign head_eof   = slot_valid[0] ? slot_eof[0]  : pin_eof;

  // ADMISSION
  assign arm        = !frame_open && !armed && !line_busy && vec_synced && budget_ready;
  assign armed_now  = armed || arm;
  assign admit_line = frame_open && !line_open && !line_busy && pw_half_free && vec_row_ready;

  // A pixel outside a frame is dropped unless it carries px_sof. A px_sof
  // pixel is dropped before the vector unit is synced, and otherwise waits
  // until the frame is armed.
  assign line_take    = head_valid && frame_open && line_open;
  assign start_take   = head_valid && !frame_open && armed_now && head_sof;
  assign drop         = head_valid && !frame_open && (!head_sof || (!armed_now && !vec_synced));
  assign consume      = line_take || start_take || drop;
  assign line_finish  = line_take && (column == LAST_X);
  assign frame_finish = line_finish && (head_eof || (line == LAST_Y));

  assign frame_open_next = start_take || (frame_open && !frame_finish);
  assign line_open_next  = start_take || admit_line || (line_open && !line_finish);
  assign armed_next      = armed_now && !start_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open    <= 1'b0;
      line_open     <= 1'b0;
      armed         <= 1'b0;
      line_busy     <= 1'b0;
      flush_pending <= 1'b0;
      want_frame    <= 1'b0;
    end else begin
      frame_open    <= frame_open_next;
      line_open     <= line_open_next;
      armed         <= armed_next;
      line_busy     <= (line_busy && !corr_done) || arm || admit_line;
      flush_pending <= (flush_pending && !corr_done) || frame_finish;
      if (flush_pending && corr_done) begin
        want_frame <= !want_frame;
      end
    end
  end

  // COUNTERS
  // The column wraps to 0 at the end of every line, so it is 0 whenever no
  // line is in progress. The line stays at the last line after a frame ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
      line   <= '0;
    end else if (start_take) begin
      column <= 10'd1;
      line   <= '0;
    end else if (line_take) begin
      column <= column + 10'd1;
      if (line_finish && !frame_finish) begin
        line <= line + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      want_row <= '0;
    end else if (flush_pending) begin
      want_row <= line[9:3];
    end else if (line == 10'd0) begin
      want_row <= '0;
    end else begin
      want_row <= 7'((line - 10'd1) >> 3);
    end
  end

  // SKID SLOTS
  // Outside a frame ready is decided a cycle ahead, so when vec_synced rises
  // a px_sof pixel and the one after it can arrive before the frame is armed.
  // They wait here.
  assign occupied      = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign pop           = consume && slot_valid[0];
  assign push          = arrived && !(consume && !slot_valid[0]);
  assign occupied_next = occupied - {1'b0, pop} + {1'b0, push};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid[0] <= 1'b0;
      slot_valid[1] <= 1'b0;
    end else begin
      slot_valid[0] <= (occupied_next != 2'd0);
      slot_valid[1] <= (occupied_next == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      slot_data[0] <= slot_data[1];
      slot_sof[0]  <= slot_sof[1];
      slot_eof[0]  <= slot_eof[1];
    end
    if (push && ((occupied - {1'b0, pop}) == 2'd0)) begin
      slot_data[0] <= pin_data;
      slot_sof[0]  <= pin_sof;
      slot_eof[0]  <= pin_eof;
    end
    if (push && ((occupied - {1'b0, pop}) != 2'd0)) begin
      slot_data[1] <= pin_data;
      slot_sof[1]  <= pin_sof;
      slot_eof[1]  <= pin_eof;
    end
  end

  // READY
  // Outside a frame, pixels are taken for discarding only while a px_sof
  // could also start a frame at once, so a px_sof that meets the rise of
  // vec_synced never has to wait.
  assign want_pixels = (frame_open_next && line_open_next)
                       || (!frame_open_next && (armed_next || (!vec_synced && budget_ready)));

  // Ready falls in the cycle after the transfer that completes a line, so
  // the pixels behind the pin registers and the one at the pin in this
  // cycle are counted with the line. px_valid goes straight from its pin
  // into this decision.
  assign column_next = start_take ? 10'd1 : column + {9'd0, line_take};
  assign counted     = {1'b0, column_next} + {9'd0, occupied_next};
  assign line_full   = frame_open_next && line_open_next
                       && (counted[10] || (counted[9:0] == LAST_X && px_valid && px_ready));

  always_ff @(posedge clk) begin
    if (rst) begin
      px_ready <= 1'b0;
    end else begin
      px_ready <= want_pixels && !line_full;
    end
  end

  // PIXEL STREAM
  always_ff @(posedge clk) begin
    if (rst) begin
      pix_valid   <= 1'b0;
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
    end else begin
      pix_valid   <= line_take || start_take;
      frame_start <= start_take;
      frame_end   <= frame_finish;
    end
  end

  always_ff @(posedge clk) begin
    pix_data       <= head_data;
    pix_x          <= column;
    pix_y          <= start_take ? 10'd0 : line;
    pix_sol        <= (column == 10'd0);
    pix_eol        <= (column == LAST_X);
    pix_first_line <= start_take || (line == 10'd0);
    pix_eof        <= frame_finish;
    if (frame_finish) begin
      lines <= line + 10'd1;
    end
  end

endmodule
