source flow/config.tcl
set build $::env(BUILD)
set final $build/final
file mkdir $final

read_views slow
read_db $build/eco.odb
global_connect

# DATABASE, LAYOUT AND NETLIST
# The DEF is written before extraction, which drops the router's patches.
write_db $final/sfc.odb
write_def $final/sfc.def
write_verilog -remove_cells [concat $fill_cells sg13g2_antennanp] $final/sfc.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells sg13g2_antennanp] $final/sfc_pg.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $final/sfc.lef

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/sfc.spef
