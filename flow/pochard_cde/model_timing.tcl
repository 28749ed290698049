set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/port_timing.tcl

read_liberty $env(MODEL)

# a top with the ports of the routed netlist around one instance of the model
set ports [netlist_ports $env(NETLIST) $design]
set names [lmap port $ports {lindex $port 2}]
set top [file rootname $env(ROWS)].v
set channel [open $top w]
puts $channel "module ${design}_view ([join $names {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $channel " $direction [string trim "$range $name"];"
}
puts $channel " $design u_macro ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $channel endmodule
close $channel
read_verilog $top
link_design ${design}_view

# the model's delay arcs are written without derates, which the constraints add here as they would at the top,
# while its checks already hold them
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# scan_en is freed in the shift mode, as the shift models were written
if {$env(SIGNOFF_MODE) eq "shift"} {
  release_input [get_ports scan_en]
}

write_port_timing $env(ROWS)
