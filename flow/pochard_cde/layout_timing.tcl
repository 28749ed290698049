set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/port_timing.tcl

set corners [list $env(CORNER)]
open_stage $env(PNR_DIR) 6_final

# the tree is not marked as built, so the port delays count from the clock edge at the port and not from a
# register, and no clock path is shared between launch and capture
load_constraints $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(PNR_DIR)/6_final.spef

# a model carries no clock uncertainty
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# scan_en is freed in the shift mode, as the shift models were written
if {$env(SIGNOFF_MODE) eq "shift"} {
  release_input [get_ports scan_en]
}

# insertion over every register and memory, as the models carry it
write_port_timing $env(ROWS) state_insertion_delays
