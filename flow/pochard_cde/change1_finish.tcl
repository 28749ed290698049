set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/reports.tcl
source $block_dir/../lib/flavours.tcl

# the revision's final database from the change's DEF with the new wiring spliced in
read_timing_libraries
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $env(PNR_DIR)/change_routed.def
set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]

save_stage $env(PNR_DIR) 6_final
write_verilog -remove_cells $physical_cells $env(PNR_DIR)/6_final.v

drt::check_drc -output_file $env(PNR_DIR)/6_final.drc.rpt
set markers [count_markers $env(PNR_DIR)/6_final.drc.rpt]
puts "router violations on the revision: $markers"

load_extracted_parasitics $env(PNR_DIR) 6_final
lassign [report_timed_stage $env(PNR_DIR) 6_final $report_corner $hold_corner] setup hold

# the change's own paths at the slow and fast corners: into the port register and out of it, and into DONE
set port_flop {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_clk_*_sdf_* [$inst getName]] && [string match eco1_* [[[$inst findITerm D] getNet] getName]]} {
    set port_flop [$inst getName]
  }
}
set paths $env(PNR_DIR)/change_paths.rpt
file delete $paths
foreach {corner check} [list $report_corner max $hold_corner min] {
  foreach to [list [get_pins $port_flop/D] [get_ports est_valid] [get_pins {u_apb.run_done$_DFFE_PP_/D}]] {
    report_checks -path_delay $check -corner $corner -to $to -format full_clock_expanded -fields {cap slew fanout} \
      -digits 1 >> $paths
  }
}

if {$markers > 0} {
  error "the revision has $markers router violations"
}
