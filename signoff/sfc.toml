include = "signoff/sfc.limits.toml"
design = "design.json"

[files]
synth = "build/sfc/synth/sfc.v"
odb = "build/sfc/final/sfc.odb"
gds = "build/sfc/final/sfc.gds"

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
# The workload run gives the activity. Each rail is fed only at its five
# TopMetal1 taps, three on the north edge and two on the south, at the centre
# of each tap pin.
[power]
mode = "func"
workload = "test=workload"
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
