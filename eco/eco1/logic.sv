// Band hysteresis logic of ECO 1, cut at named registers and nets of the base.
module eco1_logic (
  // HYSTERESIS REGISTERS (HCLK)
  input  logic [3:0] hwdata,              // ahb_hwdata[27:24]
  input  logic       thresholds_write,    // THRESHOLDS clock gate enable
  input  logic [3:0] hysteresis,
  output logic [3:0] hysteresis_next,

  // READ DATA (HCLK)
  input  logic [3:0] read_data,           // base D of ahb_hrdata[27:24]
  input  logic       hreadyout,
  input  logic       phase_read,
  input  logic       phase_register,
  input  logic [4:0] phase_word,
  output logic [3:0] read_data_next,

  // SNAPSHOT (CLK_PX)
  input  logic       take,
  input  logic [3:0] snap_hysteresis,
  output logic [3:0] snap_hysteresis_next,

  // BAND DECISION (CLK_PX)
  input  logic        rst_n_sync,
  input  logic        mbist_hold,
  input  logic        band_state,
  input  logic        snapshot_valid,
  input  logic [7:0]  apl,
  input  logic [23:0] thresholds,         // snapshot, T3 T2 T1
  input  logic [2:0]  counted,
  input  logic [1:0]  band,
  output logic [2:0]  counted_next,
  output logic [1:0]  band_next
);

  // HYSTERESIS REGISTERS
  // The spare flops sit on the ungated hclk, so the clock gate's enable
  // becomes a recirculation.
  assign hysteresis_next = thresholds_write ? hwdata : hysteresis;

  // READ DATA
  logic thresholds_read;

  assign thresholds_read = !hreadyout && phase_read && phase_register && phase_word == 5'd6;
  assign read_data_next = read_data | (thresholds_read ? hysteresis : 4'd0);

  // SNAPSHOT
  assign snap_hysteresis_next = take ? hysteresis : snap_hysteresis;

  // THRESHOLD COMPARES
  // Until the first snapshot the thresholds are the reset values 0x40, 0x80
  // and 0xC0 and HYSTERESIS is 0, so those compares need apl[7:6] alone.
  logic [8:0] apl_raised;
  logic [2:0] reached_snapshot;
  logic [2:0] reached_reset;
  logic [2:0] reached;

  assign apl_raised = {1'b0, apl} + {5'd0, snap_hysteresis};

  for (genvar k = 0; k < 3; k++) begin : g_threshold
    assign reached_snapshot[k] = apl >= thresholds[8*k +: 8]
                                 || (counted[k] && apl_raised >= {1'b0, thresholds[8*k +: 8]});
  end

  assign reached_reset = {apl[7] && apl[6], apl[7], apl[7] || apl[6]};
  assign reached = snapshot_valid ? reached_snapshot : reached_reset;

  // BAND AND COUNTED BITS
  // func_rst has no named net, so it is rebuilt from its two sources
  // (scan_mode is 0 in functional mode).
  logic func_rst;
  logic [1:0] band_sum;

  assign func_rst = !rst_n_sync || mbist_hold;
  assign band_sum = 2'(reached[0]) + 2'(reached[1]) + 2'(reached[2]);
  assign band_next = (band_state && !func_rst) ? band_sum : band;
  assign counted_next = func_rst ? 3'd0 : (band_state ? reached : counted);

endmodule
