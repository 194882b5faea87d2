// March C- memory BIST engine for all 14 macros.
module sfc_mbist (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // TEST ACCESS PORT
  input  logic               mbist_start_req,
  input  logic               mbist_abort_req,
  output logic               mbist_busy,
  output logic               mbist_done,
  output logic [13:0]        mbist_fail,
  output logic               mbist_hold,

  // 512x64 MACROS
  output logic [11:0]        bist_en,
  output logic [11:0]        bist_men,
  output logic [11:0]        bist_wen,
  output logic [11:0]        bist_ren,
  output logic [12*9-1:0]    bist_addr,
  output logic [11:0]        bist_background,
  input  logic [12*64-1:0]   wide_dout,

  // 256x16 MACROS
  output logic [1:0]         nbist_en,
  output logic [1:0]         nbist_men,
  output logic [1:0]         nbist_wen,
  output logic [1:0]         nbist_ren,
  output logic [2*8-1:0]     nbist_addr,
  output logic [1:0]         nbist_background,
  input  logic [2*16-1:0]    narrow_dout
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    ENTER = 3'd1,
    RUN   = 3'd2,
    DRAIN = 3'd3,
    LEAVE = 3'd4
  } state_t;

  state_t      state;
  logic [1:0]  timer;
  logic        start_sync;
  logic        abort_sync;
  logic        armed;           // request seen low since reset or the last start
  logic        complete;        // every March element has been issued
  logic        select;          // BIST select towards the collars

  logic [2:0]  element;
  logic [8:0]  index;
  logic        second;          // second operation of a two-operation element
  logic        single;
  logic        down;
  logic        last_step;

  logic        step_men;
  logic        step_wen;
  logic        step_ren;
  logic [8:0]  step_addr;
  logic        step_background;
  logic        step_clear;

  logic        collar_clk;

  // REQUEST SYNCHRONISERS
  sfc_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({mbist_abort_req, mbist_start_req}),
    .q     ({abort_sync, start_sync})
  );

  // A start is taken only after the request has been seen low, so a level left
  // high across a reset of either domain never starts a test by itself.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (state == IDLE && armed && start_sync && !abort_sync) begin
      armed <= 1'b0;
    end else if (!start_sync) begin
      armed <= 1'b1;
    end
  end

  // MARCH SEQUENCE
  // Elements 0..5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  assign single = (element == 3'd0) || (element == 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_step = (element == 3'd5) && (index == 9'd511);

  always_ff @(posedge clk) begin
    if (rst || state != RUN) begin
      element <= 3'd0;
      index <= 9'd0;
      second <= 1'b0;
    end else if (!single && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      index <= index + 9'd1;
      if (index == 9'd511) begin
        element <= element + 3'd1;
      end
    end
  end

  // CONTROL
  // Every change of the BIST select has the enables low in the cycle before and
  // after it, and the hold high from a cycle before until a cycle after the
  // collars show it. A reset therefore leaves a test through the same exit as
  // an abort instead of clearing the state at once.
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        select <= 1'b0;
        mbist_hold <= 1'b0;
        mbist_busy <= 1'b0;
        timer <= 2'd0;
        if (!rst && armed && start_sync && !abort_sync) begin
          mbist_hold <= 1'b1;
          mbist_busy <= 1'b1;
          mbist_done <= 1'b0;
          complete <= 1'b0;
          state <= ENTER;
        end
      end
      ENTER: begin
        timer <= timer + 2'd1;
        if (rst || abort_sync) begin
          state <= DRAIN;
        end else if (timer == 2'd0) begin
          select <= 1'b1;
        end else begin
          state <= RUN;
        end
      end
      RUN: begin
        if (rst || abort_sync) begin
          state <= DRAIN;
        end else if (last_step) begin
          complete <= 1'b1;
          state <= DRAIN;
        end
      end
      DRAIN: begin
        select <= 1'b0;
        timer <= 2'd0;
        state <= LEAVE;
      end
      LEAVE: begin
        timer <= timer + 2'd1;
        if (timer == 2'd1) begin
          mbist_hold <= 1'b0;
        end
        if (timer == 2'd3) begin
          mbist_busy <= 1'b0;
          mbist_done <= complete;
          state <= IDLE;
        end
      end
      default: begin
        state <= DRAIN;
      end
    endcase

    // A reset sends every state through the exit, the one sequence that is
    // safe from any of them, and holds the pixel domain until the exit ends.
    // Forcing these three also gives them a known value from power-up.
    if (rst) begin
      mbist_done <= 1'b0;
      complete <= 1'b0;
      mbist_hold <= 1'b1;
      mbist_busy <= 1'b0;
      state <= DRAIN;
    end
  end

  // STEP BROADCAST
  assign step_men = (state == RUN);
  assign step_wen = (state == RUN) && ((element == 3'd0) || (!single && second));
  assign step_ren = (state == RUN) && ((element == 3'd5) || (!single && !second));
  assign step_addr = down ? ~index : index;
  assign step_background = ((element == 3'd1) || (element == 3'd3)) ? second :
                           ((element == 3'd2) || (element == 3'd4)) ? !second : 1'b0;
  assign step_clear = (state == ENTER);

  // COLLARS
  // Collar clocks run only during a test and in reset.
  sfc_clock_gate u_collar_gate (
    .clk       (clk),
    .enable    (mbist_busy || rst),
    .scan_en   (scan_en),
    .gated_clk (collar_clk)
  );

  for (genvar m = 0; m < 12; m++) begin : g_wide
    sfc_mbist_collar #(
      .WIDTH     (64),
      .ADDR_BITS (9)
    ) u_collar (
      .clk             (collar_clk),
      .rst             (rst),
      .step_en         (select),
      .step_men        (step_men),
      .step_wen        (step_wen),
      .step_ren        (step_ren),
      .step_addr       (step_addr),
      .step_background (step_background),
      .step_clear      (step_clear),
      .bist_en         (bist_en[m]),
      .bist_men        (bist_men[m]),
      .bist_wen        (bist_wen[m]),
      .bist_ren        (bist_ren[m]),
      .bist_addr       (bist_addr[m*9 +: 9]),
      .bist_background (bist_background[m]),
      .dout            (wide_dout[m*64 +: 64]),
      .fail            (mbist_fail[m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_narrow
    sfc_mbist_collar #(
      .WIDTH     (16),
      .ADDR_BITS (8)
    ) u_collar (
      .clk             (collar_clk),
      .rst             (rst),
      .step_en         (select),
      .step_men        (step_men),
      .step_wen        (step_wen),
      .step_ren        (step_ren),
      .step_addr       (step_addr),
      .step_background (step_background),
      .step_clear      (step_clear),
      .bist_en         (nbist_en[m]),
      .bist_men        (nbist_men[m]),
      .bist_wen        (nbist_wen[m]),
      .bist_ren        (nbist_ren[m]),
      .bist_addr       (nbist_addr[m*8 +: 8]),
      .bist_background (nbist_background[m]),
      .dout            (narrow_dout[m*16 +: 16]),
      .fail            (mbist_fail[12 + m])
    );
  end

endmodule
