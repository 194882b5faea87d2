include = ["signoff/sfc.limits.toml", "signoff/sfc_common.toml"]
design = "design.json"

# Tool time-outs are three times the defaults: the decks and the gate-level
# bench take long on 45,000 cells, 14 macros and 590,000 filler cells.
patience = 3

[files]
synth = "build/sfc/synth/sfc.v"
odb = "build/sfc/final/sfc.odb"
gds = "build/sfc/final/sfc.gds"

# HAND-OFF VIEWS
# The abstract, the late and early timing models and the constraints of each
# mode, committed with make views-commit.
[[rebuilt]]
committed = "views/sfc.lef"
built = "build/sfc/final/sfc.lef"

[[rebuilt]]
committed = "views/sfc_*.lib"
built = "build/sfc/final/sfc_*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/sfc/final/*.sdc"

# EXTRA BENCHES
# They count for coverage and mutants but not at a release, so make signoff
# also runs them as an own check on the RTL and the final netlist.
[[extra_bench]]
top = "sfc_hysteresis_tb"
files = ["tb/sfc_hysteresis_tb.sv"]
inc = ["tb"]
plusargs = ["+test=bands", "+test=resets", "+test=registers"]

[[extra_bench]]
top = "sfc_repairs_tb"
files = ["tb/sfc_repairs_tb.sv"]
inc = ["tb"]
plusargs = ["+test=admission", "+test=snapshot"]
