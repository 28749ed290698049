set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/port_timing.tcl

read_liberty $env(MODEL)

# a top with the ports of the routed netlist around one instance of the model
set netlist [open $env(NETLIST)]
set inside 0
set ports {}
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp "^\\s*module\\s+$design\\M" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend ports $name
    lappend declarations " $direction $range$name;"
  } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $netlist
if {[llength $ports] == 0} {
  error "no ports of $design in $env(NETLIST)"
}
set top [file rootname $env(ROWS)].v
set channel [open $top w]
puts $channel "module ${design}_view ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel " $design u_macro ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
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

write_port_timing $env(ROWS)
