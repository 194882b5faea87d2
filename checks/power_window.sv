// Traffic window of the workload run, for the power check's window.
`timescale 1ns/1ps
module power_window (
  input logic clk_px,
  input logic px_valid,
  input logic px_ready,
  input logic pw_valid
);

  realtime first_pixel = -1.0;
  realtime last_word = -1.0;

  always @(posedge clk_px) begin
    if (px_valid && px_ready && first_pixel < 0.0) first_pixel = $realtime;
    if (pw_valid) last_word = $realtime;
  end

  final $display("POWER_WINDOW first_pixel_ns %.3f last_word_ns %.3f", first_pixel, last_word);

endmodule

bind sfc_tb power_window u_power_window (
  .clk_px   (clk_px),
  .px_valid (px_valid),
  .px_ready (px_ready),
  .pw_valid (pw_valid)
);
