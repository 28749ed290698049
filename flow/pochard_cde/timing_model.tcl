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

# the writer takes insertion from the latency report, over the register clock pins alone; what every register and
# memory clock pin adds to it, with the derates, is kept beside the model for the step that derates it
set writer [dict create]
foreach row [insertion_delays] {
  lassign $row kind port clock edge value
  dict set writer [list $kind $clock $edge] $value
}
set offsets {}
foreach row [state_insertion_delays] {
  lassign $row kind port clock edge value
  set offset [expr {$value - [dict get $writer [list $kind $clock $edge]]}]

  # a difference under the model's 0.01 ps is rounding in taking the edge's time off the arrival
  if {abs($offset) < 0.01} {
    set offset 0
  }
  if {($kind eq "insertion early" && $offset > 0.01) || ($kind eq "insertion late" && $offset < -0.01)} {
    error "the latency report reaches past the registers and memories, by $offset ps in the $kind of $clock $edge"
  }
  lappend offsets [join [list $kind $clock $edge [format %.3f $offset]] \t]
}
set channel [open [file rootname $env(MODEL)].insertion.tsv w]
puts $channel [join $offsets \n]
close $channel

write_timing_model -scene $env(CORNER) -library_name $env(LIBRARY) $env(MODEL)
