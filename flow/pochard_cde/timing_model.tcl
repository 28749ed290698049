set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/port_timing.tcl

# one corner a session, since with several loaded every model gets the slow corner's clock-to-output
set corners [list $env(CORNER)]
open_stage $env(PNR_DIR) 6_final
set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(PNR_DIR)/6_final.spef

# the shift models free scan_en, which the mode holds high, so that they carry its own setup and hold against both
# clocks. Every other arc is the same in the two modes.
if {$env(SIGNOFF_MODE) eq "shift"} {
  release_input [get_ports scan_en]
}

write_timing_model -scene $env(CORNER) -library_name $env(LIBRARY) $env(MODEL)
