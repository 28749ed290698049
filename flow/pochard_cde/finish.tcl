set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/reports.tcl
source $block_dir/../lib/flavours.tcl

open_stage $env(PNR_DIR) 6_eco
set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]

# final database, DEF and routed netlist; the netlist leaves out the cells without a function
save_stage $env(PNR_DIR) 6_final
write_verilog -remove_cells $physical_cells $env(PNR_DIR)/6_final.v

# parasitics and timing of the final layout
load_extracted_parasitics $env(PNR_DIR) 6_final
report_timed_stage $env(PNR_DIR) 6_final $report_corner $hold_corner
