set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl

# one corner a session, with the stage's extracted parasitics; estimates would not do for a 30 ps window
set corners [list $env(CORNER)]
set stage $env(STAGE)
set spef $env(PNR_DIR)/$stage.spef
if {![file exists $spef]} {
  error "$stage has no extracted parasitics at $spef"
}
open_stage $env(PNR_DIR) $stage
set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
set lines [list "corner $env(CORNER)" "stage $stage" "parasitics $spef"]
lappend lines [format "mean_clock_arrival clk %.3f" [mean_clock_arrival clk]]

# register clock pins, early and late
foreach clock {clk pclk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "[get_full_name $pin] has no $clock arrival"
    }
    lappend lines [format "arrival %s %s %.3f %.3f" $clock [get_full_name $pin] $early $late]
  }
}

# port registers: reached from an input or reaching an output, without the clocks, scan and resets
set skipped [get_ports {clk pclk scan_en scan_in[*] scan_out[*] rst_n prst_n}]
set registers {}
foreach inst [get_fanout -from [delete_from_list [all_inputs] $skipped] -endpoints_only -only_cells] {
  lappend registers [get_full_name $inst]
}
foreach inst [get_fanin -to [delete_from_list [all_outputs] $skipped] -startpoints_only -only_cells] {
  lappend registers [get_full_name $inst]
}
foreach name [lsort -unique $registers] {
  lappend lines "port_register $name"
}

set file [open $env(ARRIVALS) w]
puts $file [join $lines \n]
close $file
puts "[llength $lines] lines written to $env(ARRIVALS)"
