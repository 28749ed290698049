set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl

# one corner a session, since with several loaded every model gets the slow corner's clock-to-output
set corners [list $env(CORNER)]
open_stage $env(PNR_DIR) 6_final
set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(PNR_DIR)/6_final.spef

write_timing_model -corner $env(CORNER) -library_name ${design}_$env(CORNER) $env(MODEL)
