set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/reports.tcl
source $block_dir/../lib/flavours.tcl

open_stage $env(PNR_DIR) 4_groute
set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]

# fill
# fillers and decaps go in before detailed routing, which then routes around their metal
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
set_thread_count $route_threads
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $env(PNR_DIR)/5_route.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $env(PNR_DIR)/5_route.antenna.rpt]
set_thread_count $threads
puts "router violations $violations, antenna violations $antennas"

# the database is written before extraction, which drops the router's patches; a rejected one is kept for a look
if {$violations > 0 || $antennas > 0} {
  save_stage $env(PNR_DIR) 5_route_rejected
  error "detailed routing left $violations violations and $antennas antenna violations"
}
save_stage $env(PNR_DIR) 5_route
load_extracted_parasitics $env(PNR_DIR) 5_route
report_timed_stage $env(PNR_DIR) 5_route $report_corner $hold_corner
