source flow/config.tcl
set build $::env(BUILD)
set final $build/final
set corner $::env(CORNER)

# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the chip level.
read_views $corner
read_db $final/sfc.odb
read_spef $final/sfc.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The model carries the tree's latency but neither a source latency nor the
# driving cell of the constraints, which the chip adds itself.
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]
write_timing_model -library_name sfc_$corner $final/sfc_$corner.lib
