source flow/config.tcl

set out $::env(BUILD)/synth
set slow_cells [lindex $slow_libs 0]
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# READ
foreach lib $slow_libs { yosys read_liberty -lib $lib }
# A patched copy of the RTL may stand in for rtl/ (RTL_DIR)
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
yosys read_slang --ignore-assertions --top sfc {*}[lsort [glob $rtl_dir/*.sv]]
yosys hierarchy -top sfc

# Each MBIST collar keeps its own registers so that it can sit at its macro.
# They hold the same broadcast step, and merging them left one flop driving
# the BIST pins of macros across the die.
yosys proc
yosys setattr -set keep 1 t:\$dff t:\$adff %u n:*u_collar* %i

# Register arrays become plain registers here. Left as memories, a small
# array was widened and folded into fewer, wider words, and its flops no
# longer carried the RTL's element names.
yosys memory_map

# GENERIC SYNTHESIS
yosys synth -top sfc -flatten -booth -run begin:fine
yosys opt -full
yosys synth -top sfc -run fine:check

# Flip-flops keep their RTL names, so that equivalence and scan scripts can
# match them.
yosys splitnets
yosys rename -wire t:\$_*DFF*

# MAPPING
yosys dfflibmap -liberty $slow_cells {*}$dont_use_args
yosys opt_clean
yosys abc -D 8333 -liberty $slow_cells {*}$dont_use_args
yosys opt_clean -purge

# TIES AND BUFFERS
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys setundef -zero
yosys insbuf -buf sg13g2_buf_1 A X
yosys opt_clean -purge

# REPORTS AND NETLIST
yosys tee -o $out/stat.txt stat -liberty $slow_cells
yosys check -assert
yosys write_verilog -noattr -noexpr -nohex -nodec $out/sfc.v
