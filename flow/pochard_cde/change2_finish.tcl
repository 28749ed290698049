set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/reports.tcl
source $block_dir/../lib/flavours.tcl
source $block_dir/change2_lib.tcl

# the revision's final database from the change's DEF with the new wiring spliced in
read_timing_libraries
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $env(PNR_DIR)/change_routed.def
set block [ord::get_db_block]

# fill and supplies; the change filled its own gaps before routing, so no fill is left to place
set cells [llength [$block getInsts]]
filler_placement -prefix eco2_FILLER_ $fill_cells
set new_fill [expr {[llength [$block getInsts]] - $cells}]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
puts "change 2: $new_fill fill cells placed after routing"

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

# each memory's clock arrival against revision 1's, earliest and latest at SS and at FF, and the slew at its gates'
# clock pins and at its pin at TT
set base {}
set file [open $env(PNR_DIR)/change_base_arrivals.tsv]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set base [lindex $fields 0] [lrange $fields 1 end]
}
close $file
set earliest [earliest_insertion $base]
set gate_of {}
foreach inst [$block getInsts] {
  if {![regexp {\.u_(clock|read|write)_gate\.u_cell$} [$inst getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      dict set gate_of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$inst getName]
    }
  }
}

# a memory off by more than the tolerance, or by more than the insertion's tolerance from the block's earliest
# insertion of revision 1, or whose gate's clock pin is over the slew limit, takes another feed in the next pass,
# which gets this pass's error against the prediction
set arrival_tolerance 4.0
set insertion_tolerance 9.0
set slew_limit 55.0
set change_pass [expr {[info exists env(CHANGE_PASS)] ? $env(CHANGE_PASS) : 1}]
set feedback_path $env(PNR_DIR)/change_feedback.tsv
if {$change_pass == 1 || ![file exists $feedback_path]} {
  set feedback [open $feedback_path w]
  puts $feedback "pass\tmacro\tpin\ttap\tbranch buffer\tdelay buffers\terrors, earliest and latest at SS and at FF, earliest fall at SS and at FF, ps\tverdict\tgate slew TT ps"
} else {
  set feedback [open $feedback_path a]
}
set file [open $env(PNR_DIR)/change_choice.tsv]
gets $file
set rows {}
set verdicts {}
set worst_slew 0.0
while {[gets $file line] >= 0} {
  lassign [split $line \t] macro pin tap branch_master buffers estimated
  set shifts [shifts_from [corner_arrivals $pin] [dict get $base $pin]]
  set gate [dict get $gate_of $pin]
  set gate_slew [corner_slew $gate/CLK TT]
  set pin_slew [corner_slew $pin TT]
  set worst_slew [expr {max($worst_slew, $gate_slew, $pin_slew)}]
  set off [tcl::mathfunc::max {*}[lmap shift [arrival_offsets $shifts] {expr {abs($shift)}}]]
  set insertion [insertion_offset $pin [dict get $base $pin] $shifts $earliest]
  set fits [expr {$off <= $arrival_tolerance && $insertion <= $insertion_tolerance && $gate_slew <= $slew_limit &&
    $pin_slew <= $slew_limit}]
  if {!$fits || ![dict exists $verdicts $macro]} {
    dict set verdicts $macro [expr {$fits ? "keep" : "again"}]
  }
  set errors [lmap shift $shifts estimate [split $estimated ,] {format %.2f [expr {$shift - $estimate}]}]
  lappend rows [list $macro $pin $tap $branch_master $buffers [join $errors ,] $gate_slew]
  lassign $shifts early_ss late_ss early_ff late_ff fall_ss fall_ff
  puts [format "change 2: %-36s arrival against revision 1 %+.1f/%+.1f ps at SS and %+.1f/%+.1f ps at FF (earliest/latest), earliest fall %+.1f ps at SS and %+.1f ps at FF, insertion offset %.1f ps, slew at TT %.1f ps at the gate and %.1f ps at the pin" \
    $pin $early_ss $late_ss $early_ff $late_ff $fall_ss $fall_ff $insertion $gate_slew $pin_slew]
}
close $file
foreach row $rows {
  lassign $row macro pin tap branch_master buffers errors gate_slew
  puts $feedback [format "%d\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.1f" $change_pass $macro $pin $tap $branch_master $buffers \
    $errors [dict get $verdicts $macro] $gate_slew]
}
close $feedback
set again [lsort [dict keys [dict filter $verdicts value again]]]
set file [open $env(PNR_DIR)/change_again.txt w]
puts -nonewline $file [join $again \n]
close $file

set worst 0.0
dict for {pin arrivals} $base {
  foreach shift [arrival_offsets [shifts_from [corner_arrivals $pin] $arrivals]] {
    set worst [expr {max($worst, abs($shift))}]
  }
}
puts [format "change 2: pass %d, memory arrivals within %.1f ps of revision 1's, setup %.1f ps at SS, hold %.1f ps at FF, %d memories to choose again" \
  $change_pass $worst $setup $hold [llength $again]]

# the block's earliest insertion of each edge over the memory pins, against revision 1's
set now {}
dict for {pin arrivals} $base {
  dict set now $pin [corner_arrivals $pin]
}
set moved {}
dict for {entry best} [earliest_insertion $now] {
  lassign $entry edge corner
  lappend moved [format "%s at %s %+.1f ps (%s)" $edge $corner \
    [expr {[lindex $best 1] - [lindex [dict get $earliest $entry] 1]}] [lindex $best 0]]
}
puts "change 2: the memories' earliest insertion against revision 1's: [join $moved {, }]"

if {$markers > 0} {
  error "the revision has $markers router violations"
}
if {$new_fill > 0} {
  error "the routed change left $new_fill gaps without fill"
}
# a slew over the limit in the pass that ends the loop stops the build; a memory off by more than the clock check's
# bound is listed, and check-clock-change fails on it
set arrival_bound 5.0
set over {}
dict for {pin arrivals} $base {
  set off [tcl::mathfunc::max {*}[lmap shift [arrival_offsets [shifts_from [corner_arrivals $pin] $arrivals]] {expr {abs($shift)}}]]
  if {$off > $arrival_bound} {
    lappend over [format "%s %.1f ps" $pin $off]
  }
}
puts "change 2: [llength $over] memory clock pins off revision 1's arrival by more than $arrival_bound ps[expr {[llength $over] ? ": [join $over {, }]" : ""}]"
set file [open $env(PNR_DIR)/change_over.txt w]
if {$worst_slew > $slew_limit} {
  puts $file [format "a clock pin's slew at TT %.1f ps, over %.1f ps" $worst_slew $slew_limit]
}
close $file
