set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/reports.tcl

# limits of the specification, in ps
set insertion_limit 380
set insertion_corner SS
set skew_limit 60

# one corner a session, as sign-off times them
set corners [list $env(CORNER)]
set stage $env(STAGE)
open_stage $env(PNR_DIR) $stage
set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]
if {[file exists $env(PNR_DIR)/$stage.spef]} {
  read_spef $env(PNR_DIR)/$stage.spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
set block [ord::get_db_block]

# registers of clk, without the macros and the clock gates, late and midway between early and late
set late {}
set middle {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [[$block findInst [get_full_name [get_property $pin instance]]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set latest [get_property $pin arrival_max_rise]
  lappend late $latest
  lappend middle [expr {([get_property $pin arrival_min_rise] + $latest) / 2.0}]
}
if {[llength $late] == 0} {
  error "no clk register is timed"
}
set insertion [tcl::mathfunc::max {*}$late]
set skew [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]

set failed 0
set lines [list "clk at $env(CORNER), $stage, parasitics $parasitics, [llength $late] registers" \
  [format "mean arrival %.1f ps, midway between early and late" [mean $middle]]]
if {$env(CORNER) eq $insertion_corner} {
  set verdict [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]
  lappend lines [format "insertion %.1f ps, latest late arrival (limit %d ps): %s" $insertion $insertion_limit $verdict]
} else {
  set verdict pass
  lappend lines [format "insertion %.1f ps, latest late arrival (limited at %s only)" $insertion $insertion_corner]
}
if {$verdict ne "pass"} {
  incr failed
}
set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
lappend lines [format "skew %.1f ps between registers (limit %d ps): %s" $skew $skew_limit $verdict]
if {$verdict ne "pass"} {
  incr failed
}

# the lead of each macro on its input registers
lappend lines ""
lappend lines {*}[lrange [report_clock_arrivals] [llength [all_clocks]] end]

set file [open $env(PNR_DIR)/$stage.clock.$env(CORNER).rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failed} {
  error "clk misses $failed of the limits at $env(CORNER)"
}
