set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl

# one corner a session, with the parasitics that sign-off extracted where they are given
set corners [list $env(CORNER)]
open_stage $env(PNR_DIR) 6_final
set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

# the worst paths of clk, one for each endpoint
report_checks -path_delay $env(CHECK) -scenes $env(CORNER) -group_path_count $env(COUNT) -endpoint_path_count 1 \
  -from [all_registers -clock clk] -to [all_registers -clock clk] -fields {slew capacitance fanout} -digits 1 \
  > $env(REPORT)
