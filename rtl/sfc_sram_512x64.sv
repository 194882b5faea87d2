// Wrapper of one 512x64 SRAM macro with its read-data register.
module sfc_sram_512x64 #(
  parameter bit GATED_CAPTURE = 1'b1  // read data register clocked only after a read
) (
  input  logic        clk,
  input  logic        scan_en,

  // FUNCTIONAL PORT
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_background
);

  logic [63:0] sram_dout;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_background}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ DATA CAPTURE
  // A_DOUT changes only after a read, so a register clocked in every cycle
  // holds the same value as one clocked after reads alone. The TABLE macros
  // are read in most cycles and their capture registers start the error
  // loop, so they take the free-running clock and no gate skews them.
  if (GATED_CAPTURE) begin : g_gated_capture
    logic read_issued;
    logic dout_clk;

    always_ff @(posedge clk) begin
      read_issued <= bist_en ? (bist_men && bist_ren) : (men && ren);
    end

    sfc_clock_gate u_dout_gate (
      .clk       (clk),
      .enable    (read_issued),
      .scan_en   (scan_en),
      .gated_clk (dout_clk)
    );

    always_ff @(posedge dout_clk) begin
      dout <= sram_dout;
    end
  end else begin : g_free_capture
    // Only the gated capture reads the scan enable.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_scan_en;
    assign unused_scan_en = scan_en;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      dout <= sram_dout;
    end
  end

  // MACRO RULES
  // The macro allows no access in the cycle before or after A_BIST_EN changes.
  assert property (@(posedge clk) (bist_en == $past(bist_en)) || (!men && !bist_men && !$past(men) && !$past(bist_men)));

endmodule
