set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/reports.tcl
source $block_dir/../lib/flavours.tcl

open_stage $env(PNR_DIR) 3_clock
set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]

# global route
# the router writes its congestion report only where an edge overflows
set congestion $env(PNR_DIR)/4_groute.congestion.rpt
file delete $congestion
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_timed_stage $env(PNR_DIR) 4_groute_unrepaired $report_corner $hold_corner

# repair on the global routes
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
restore_lvt $slvt_target $lvt_margin
repair_timing -setup {*}[tool_option small_repair]
detailed_placement
check_placement -verbose
# the first route's congestion markers are dropped, since the router would report them again as its own
file delete $congestion
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing

# antennas
# the kit's technology LEF states no antenna rules and its library has no diode, so the check is expected to stay
# clean here and any violation stops the flow
set antennas [check_antennas -report_file $env(PNR_DIR)/4_groute.antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules on the global routes"
}

# detailed routing starts only from routes without overflow and from timing that is nearly met; a rejected
# database is kept for a look
set overflow [expr {[file exists $congestion] ? [count_markers $congestion] : 0}]
set worst [report_timed_stage $env(PNR_DIR) 4_groute $report_corner $hold_corner]
puts "global route overflow on $overflow gcell edges"
if {$overflow > 0 || [lindex $worst 0] < -$route_setup_allowance || [lindex $worst 1] < 0} {
  save_stage $env(PNR_DIR) 4_groute_rejected
  error [format "global routes overflow on %d edges or miss timing (setup %.1f ps, hold %.1f ps): detailed routing\
    is not started" $overflow {*}$worst]
}
save_stage $env(PNR_DIR) 4_groute
