set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl

open_stage $env(PNR_DIR) 6_final
set ::clock_tree_built 1

# the port budgets take their reference register from the clock arrivals at all three corners, so the
# parasitics are read ahead of the constraints
read_spef $env(PNR_DIR)/6_final.spef
load_constraints $env(SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $env(MODE_SDC)
