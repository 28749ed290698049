set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl

# one corner a session, with the parasitics that sign-off extracted
set corners [list $env(CORNER)]
open_stage $env(PNR_DIR) 6_final
set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

# the change's paths: into the est_valid port register, from it to the port, and into DONE
set port_register {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_clk_*_sdf_* [$inst getName]] && [string match eco1_* [[[$inst findITerm D] getNet] getName]]} {
    set port_register [$inst getName]
  }
}
if {$port_register eq ""} {
  error "no spare flop carries the change's port register"
}
file delete $env(REPORT)
foreach to [list [get_pins $port_register/D] [get_ports est_valid] [get_pins {u_apb.run_done$_DFFE_PP_/D}]] {
  report_checks -path_delay $env(CHECK) -scenes $env(CORNER) -to $to -fields {slew capacitance fanout} -digits 1 \
    >> $env(REPORT)
}
