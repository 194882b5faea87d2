include = ["signoff/sfc.limits.toml", "signoff/sfc_common.toml"]
name = "sfc-eco1"
design = "build/sfc_eco1/src/design.json"
patience = 3

# The patched copy's synthesis is the reference of the equivalence check,
# which so proves the reconnected spares against the changed RTL.
[files]
synth = "build/sfc_eco1/synth/sfc.v"
odb = "build/sfc_eco1/final/sfc.odb"
gds = "build/sfc_eco1/final/sfc.gds"

# METAL-ONLY CHANGE
# The base layers, cells and places are kept, and of the metal the grid's
# top layers too: only the signal layers Metal1 to Metal5 and their vias may
# change.
[frozen]
start = "build/sfc/final/sfc.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 1 joins spare cells of the base by routing on the signal layers alone"

# HYSTERESIS BENCH
# A bench top of its own in the patched copy, since the main bench already
# has its twelve runs (eco/README.rst, ECO 1).
[[extra_bench]]
top = "sfc_hysteresis_tb"
files = ["build/sfc_eco1/src/tb/sfc_hysteresis_tb.sv"]
inc = ["build/sfc_eco1/src/tb"]
plusargs = ["+test=bands", "+test=resets", "+test=registers"]

# HAND-OFF VIEWS
# ECO 1's abstract, timing models and constraints, committed with make
# eco1-views-commit.
[[rebuilt]]
committed = "views/eco1/sfc.lef"
built = "build/sfc_eco1/final/sfc.lef"

[[rebuilt]]
committed = "views/eco1/sfc_*.lib"
built = "build/sfc_eco1/final/sfc_*.lib"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "build/sfc_eco1/final/*.sdc"
