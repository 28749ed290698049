set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl

# one corner a session, with the parasitics that sign-off extracted where they are given
set corners [list $env(CORNER)]
open_stage $env(PNR_DIR) 6_final
set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

# the worst paths of the mode into registers and memories, one for each endpoint, from registers, memories and
# inputs, under every bound of the constraints, the crossings' included: the endpoints of sign-off's setup and hold
# figures, whose paths into output ports it reports apart
set memory_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"]
report_checks -path_delay $env(CHECK) -scenes $env(CORNER) -group_path_count $env(COUNT) -endpoint_path_count 1 \
  -to [concat [all_registers -data_pins] $memory_inputs] -fields {slew capacitance fanout} -digits 1 \
  > $env(REPORT)

# the slack of every endpoint within ENDPOINT_WINDOW ps of the worst, for the summary by register group
if {[info exists env(ENDPOINTS)]} {
  report_checks -path_delay $env(CHECK) -scenes $env(CORNER) -group_path_count 100000 -endpoint_path_count 1 \
    -to [concat [all_registers -data_pins] $memory_inputs] -slack_max [expr {[worst_slack -$env(CHECK)] + \
    $env(ENDPOINT_WINDOW)}] -format end -digits 1 > $env(ENDPOINTS)
}
