// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST registers.
module sfc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST ENGINE
  output logic        mbist_start_req,
  output logic        mbist_abort_req,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [13:0] mbist_fail
);

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h1053_5001;

  // CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [2:0]  request_age;     // tck cycles since Update-DR of MBIST_CTRL
  logic        busy_sync;
  logic        done_sync;
  logic [13:0] fail_sync;
  logic [15:0] status_last;
  logic [15:0] status_held;

  // STATUS SYNCHRONISERS
  sfc_sync #(
    .WIDTH (16)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_fail, mbist_done, mbist_busy}),
    .q     ({fail_sync, done_sync, busy_sync})
  );

  // The status bits change together in clk_px but resolve one by one here,
  // so a mix of old and new bits can last one tck cycle. Capture-DR reads
  // only a word that two successive samples agree on.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_last <= '0;
      status_held <= '0;
    end else begin
      status_last <= {fail_sync, done_sync, busy_sync};
      if ({fail_sync, done_sync, busy_sync} == status_last) begin
        status_held <= status_last;
      end
    end
  end

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register, with TDI entering at the
  // top bit of the selected length.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= IDCODE;
        IR_MBIST_CTRL:   dr_shift <= 32'd0;
        IR_MBIST_STATUS: dr_shift <= {16'd0, status_held};
        default:         dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_CTRL:   dr_shift[1:0] <= {tdi, dr_shift[1]};
        IR_MBIST_STATUS: dr_shift[15:0] <= {tdi, dr_shift[15:1]};
        default:         dr_shift[0] <= tdi;
      endcase
    end
  end

  // MBIST REQUESTS
  // Each request lasts exactly 8 tck cycles whatever busy shows. A start that
  // the engine could not take (pixel reset, test running) then falls by
  // itself, so the engine sees it low and takes the next start.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start_req <= 1'b0;
      mbist_abort_req <= 1'b0;
      request_age <= 3'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start_req <= 1'b0;
      mbist_abort_req <= 1'b0;
      request_age <= 3'd0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      mbist_start_req <= dr_shift[0];
      mbist_abort_req <= dr_shift[1];
      request_age <= 3'd0;
    end else if (mbist_start_req || mbist_abort_req) begin
      request_age <= request_age + 3'd1;
      if (request_age == 3'd7) begin
        mbist_start_req <= 1'b0;
        mbist_abort_req <= 1'b0;
      end
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
