# The kit's own Liberty for the 512x64, whose A_DOUT capacitance limit is in
# picofarads like the rest of the file.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL only declares the ports"

# PORT BUDGETS OF OUR OWN
# The locked limits budget the data interfaces. The reset of the bus domain
# follows the AHB-Lite budget, the TAP pins get half of the half period that
# the tester leaves (the specification's section Clocks and resets), scan
# pins the pixel budget in functional mode, and in shift mode every pin gets
# 10 ns of the 50 ns period.
[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
input_ns = [0.0, 8.3]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "tms"
modes = ["func", "mbist"]
input_ns = [0.0, 12.5]

[[timing.port]]
name = "tdi"
modes = ["func", "mbist"]
input_ns = [0.0, 12.5]

[[timing.port]]
name = "trst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 12.5]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist"]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# POWER AND DROP
# The workload run gives the activity, read over its traffic: from the edge
# of the first pixel transfer to the end of the cycle of the last plane word
# (52,431.636 ns and 511,538.271 + 8.333 ns). The bus setup before the first
# pixel is left out. make check-power-window finds both edges in the same
# run and fails when they differ from these. Each rail is fed only at its
# five TopMetal1 taps, three on the north edge and two on the south, at the
# centre of each tap pin.
[power]
mode = "func"
workload = "test=workload"
from_ns = 52431.636
to_ns = 511546.604
sources.VDD = [
  ["TopMetal1", 262.32, 2028.58],
  ["TopMetal1", 1115.76, 2028.58],
  ["TopMetal1", 1969.20, 2028.58],
  ["TopMetal1", 1009.08, 16.40],
  ["TopMetal1", 2289.24, 16.40],
]
sources.VSS = [
  ["TopMetal1", 689.04, 2028.58],
  ["TopMetal1", 1542.48, 2028.58],
  ["TopMetal1", 2395.92, 2028.58],
  ["TopMetal1", 369.00, 16.40],
  ["TopMetal1", 1649.16, 16.40],
]

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "px_eol"]
reason = "a slave of 32-bit words with no wait states needs neither the byte address, the burst type, the protection bits nor the NONSEQ/SEQ distinction; a line ends at its 1024th pixel whatever px_eol says (the specification, section Picture geometry)"

# FAULT BENCH
# Faults placed inside the macro models from the bench, so that the collars'
# compares and fail bits are seen to work (tb/README.rst, Fault bench).
[[extra_bench]]
top = "sfc_fault_tb"
files = ["tb/sfc_fault_injector.sv", "tb/sfc_fault_tb.sv"]
inc = ["tb"]
plusargs = ["+fault=none", "+fault=narrow_dout0", "+fault=narrow_dout1", "+fault=wide_dout0", "+fault=wide_dout1", "+fault=narrow_cell0", "+fault=wide_cell0", "+fault=pair"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_px_n"]
reason = "the pixel reset pin, synchronised on both edges in clk_px and into hclk for the bus's view of the pixel domain"

[[crossing]]
scheme = "other"
from = ["rst_px_n"]
modes = ["shift"]
reason = "in shift mode scan_mode bypasses the pixel reset synchroniser and the tester drives rst_px_n from the 20 MHz source like the other held inputs, so it is a synchronous input there, timed against clk_px with the 10 ns budget of shift mode"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP asynchronously and must rise while tms is high, so the controller stays in Test-Logic-Reset at the first tck edges after the release; its recovery and removal are timed from the falling edge of tck"

[[crossing]]
scheme = "reset"
from = ["u_regs.bus_alive"]
reason = "hresetn as an hclk flop holds it, synchronised into clk_px for the table FIFO's read side"

[[crossing]]
scheme = "synchroniser"
from = ["u_budget.commit_ack", "u_regs.commit_req", "u_mbist.mbist_hold", "u_regs.read_gray", "u_regs.read_pointer[4]", "u_regs.write_gray", "u_tap.mbist_abort_req", "u_tap.mbist_start_req"]
reason = "single-bit levels and Gray-coded FIFO pointers, each through a two-flop synchroniser; the top bit of the read pointer is its own Gray bit, and synthesis keeps one flop for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_busy", "u_mbist.mbist_done", "u_mbist.g_narrow[*].u_collar.fail", "u_mbist.g_wide[*].u_collar.fail"]
reason = "the MBIST status word, each bit through a two-flop synchroniser into tck; the bits of one change move within two clk_px cycles of each other, far less than a tck cycle, so they resolve at most one tck cycle apart, and the TAP captures only a word that two successive samples agree on"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_fifo[*].entry_value"]
reason = "a FIFO entry is read only after the synchronised write pointer shows it written, and is not written again until the synchronised read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.set_frame_time", "u_regs.set_line_time", "u_regs.set_thresholds", "u_regs.g_sustain[*].sustain", "u_regs.set_counts", "u_regs.g_centers_page[*].g_word[*].word_value"]
reason = "the settings set is copied at a frame end only while the synchronised commit request is high, and writes to it get ERROR from the request until its acknowledge returns"

[[crossing]]
scheme = "other"
from = ["u_regs.bus_run_delay[2]"]
reason = "releases the settings registers' reset only after clk_px has seen hresetn; the hclk side takes no write while hresetn is low, and the release is timed by the crossing bound"

# The kit's extra rules are left out, as a release of over 10,000 cells does.
# On this core they ran for more than 90 minutes without finishing (run 17).
[decks]
extra_rules = false
