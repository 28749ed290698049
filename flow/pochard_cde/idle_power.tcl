set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl

# typical corner, routed netlist and its parasitics
foreach lib $liberty(TT) {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $design
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

# the memories draw their Liberty power alone, with nothing added for their macros
read_saif -scope $env(SAIF_SCOPE) $env(SAIF)
report_activity_annotation -report_unannotated
report_power

# every cell's power, in W
set rows [open $env(ROWS) w]
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $rows [join [list [get_full_name $inst] $internal $switching $leakage] \t]
}
close $rows
