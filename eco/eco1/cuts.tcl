# Inputs. The read data bits take the net now on each flop's D pin, before
# the cut below moves the pin. ahb_hreadyout is the output port, which stands
# for the Q net of its register behind the port buffer.
set eco_inputs {
  hwdata[0] ahb_hwdata[24]
  hwdata[1] ahb_hwdata[25]
  hwdata[2] ahb_hwdata[26]
  hwdata[3] ahb_hwdata[27]
  thresholds_write u_regs.u_thresholds_gate.enable
  hysteresis[0] u_regs.set_thresholds[24]
  hysteresis[1] u_regs.set_thresholds[25]
  hysteresis[2] u_regs.set_thresholds[26]
  hysteresis[3] u_regs.set_thresholds[27]
  read_data[0] D:u_regs.ahb_hrdata[24]
  read_data[1] D:u_regs.ahb_hrdata[25]
  read_data[2] D:u_regs.ahb_hrdata[26]
  read_data[3] D:u_regs.ahb_hrdata[27]
  hreadyout ahb_hreadyout
  phase_read u_regs.phase[4]
  phase_register u_regs.phase_register
  phase_word[0] u_regs.phase_index[0]
  phase_word[1] u_regs.phase_index[1]
  phase_word[2] u_regs.phase_index[2]
  phase_word[3] u_regs.phase_index[3]
  phase_word[4] u_regs.phase_index[4]
  take u_budget.take
  snap_hysteresis[0] u_budget.snap_thresholds[24]
  snap_hysteresis[1] u_budget.snap_thresholds[25]
  snap_hysteresis[2] u_budget.snap_thresholds[26]
  snap_hysteresis[3] u_budget.snap_thresholds[27]
  rst_n_sync u_px_reset.rst_n_sync
  mbist_hold mbist_hold
  band_state u_budget.state[6]
  snapshot_valid u_budget.snapshot_valid
  apl[0] u_budget.apl[0]
  apl[1] u_budget.apl[1]
  apl[2] u_budget.apl[2]
  apl[3] u_budget.apl[3]
  apl[4] u_budget.apl[4]
  apl[5] u_budget.apl[5]
  apl[6] u_budget.apl[6]
  apl[7] u_budget.apl[7]
  thresholds[0] u_budget.snap_thresholds[0]
  thresholds[1] u_budget.snap_thresholds[1]
  thresholds[2] u_budget.snap_thresholds[2]
  thresholds[3] u_budget.snap_thresholds[3]
  thresholds[4] u_budget.snap_thresholds[4]
  thresholds[5] u_budget.snap_thresholds[5]
  thresholds[6] u_budget.snap_thresholds[6]
  thresholds[7] u_budget.snap_thresholds[7]
  thresholds[8] u_budget.snap_thresholds[8]
  thresholds[9] u_budget.snap_thresholds[9]
  thresholds[10] u_budget.snap_thresholds[10]
  thresholds[11] u_budget.snap_thresholds[11]
  thresholds[12] u_budget.snap_thresholds[12]
  thresholds[13] u_budget.snap_thresholds[13]
  thresholds[14] u_budget.snap_thresholds[14]
  thresholds[15] u_budget.snap_thresholds[15]
  thresholds[16] u_budget.snap_thresholds[16]
  thresholds[17] u_budget.snap_thresholds[17]
  thresholds[18] u_budget.snap_thresholds[18]
  thresholds[19] u_budget.snap_thresholds[19]
  thresholds[20] u_budget.snap_thresholds[20]
  thresholds[21] u_budget.snap_thresholds[21]
  thresholds[22] u_budget.snap_thresholds[22]
  thresholds[23] u_budget.snap_thresholds[23]
  counted[0] u_budget.threshold_counted[0]
  counted[1] u_budget.threshold_counted[1]
  counted[2] u_budget.threshold_counted[2]
  band[0] u_budget.band[0]
  band[1] u_budget.band[1]
}

# New registers on spare flops. Only the HYSTERESIS flops have an
# asynchronous reset, the pixel domain clears through D.
set eco_registers {
  {u_regs.set_thresholds[24] hclk hysteresis_next[0] u_regs.settings_reset_n}
  {u_regs.set_thresholds[25] hclk hysteresis_next[1] u_regs.settings_reset_n}
  {u_regs.set_thresholds[26] hclk hysteresis_next[2] u_regs.settings_reset_n}
  {u_regs.set_thresholds[27] hclk hysteresis_next[3] u_regs.settings_reset_n}
  {u_budget.snap_thresholds[24] clk_px snap_hysteresis_next[0] {}}
  {u_budget.snap_thresholds[25] clk_px snap_hysteresis_next[1] {}}
  {u_budget.snap_thresholds[26] clk_px snap_hysteresis_next[2] {}}
  {u_budget.snap_thresholds[27] clk_px snap_hysteresis_next[3] {}}
  {u_budget.threshold_counted[0] clk_px counted_next[0] {}}
  {u_budget.threshold_counted[1] clk_px counted_next[1] {}}
  {u_budget.threshold_counted[2] clk_px counted_next[2] {}}
}

# Base registers whose D pin moves to the ECO logic
set eco_cuts {
  u_budget.band[0] band_next[0]
  u_budget.band[1] band_next[1]
  u_regs.ahb_hrdata[24] read_data_next[0]
  u_regs.ahb_hrdata[25] read_data_next[1]
  u_regs.ahb_hrdata[26] read_data_next[2]
  u_regs.ahb_hrdata[27] read_data_next[3]
}
