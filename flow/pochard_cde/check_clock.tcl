set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/reports.tcl

# limits of the specification, in ps
set insertion_limit 380
set skew_limit 60
set limit_corner SS

# one corner a session, as sign-off times them, with an ideal edge at the clock pin as the timing models take it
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

# clk sinks by kind
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [[$block findInst [get_full_name [get_property $pin instance]]] getMaster]
  lappend sinks [expr {[$master isBlock] ? "memory" : "register"}] $pin
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend sinks gate [get_pins [$inst getName]/CLK]
  }
}

# skew is the spread of the arrivals midway between early and late, with the constraints' derates
foreach kind {register gate memory} {
  set middle($kind) {}
}
set spares {}
foreach {kind pin} $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "[get_full_name $pin] has no clk arrival"
  }
  lappend middle($kind) [expr {($early + $late) / 2.0}]
  if {[regexp {^spare_clk_} [get_full_name $pin]]} {
    lappend spares [expr {($early + $late) / 2.0}]
  }
}
if {[llength $middle(register)] == 0 || [llength $middle(memory)] != 13} {
  error "[llength $middle(register)] registers and [llength $middle(memory)] memories are timed on clk"
}
set every [concat $middle(register) $middle(gate) $middle(memory)]
set register_skew [expr {[tcl::mathfunc::max {*}$middle(register)] - [tcl::mathfunc::min {*}$middle(register)]}]
set sink_skew [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]

# insertion is the latest rise at any sink with the late derate, the figure of the model's max_clock_tree_path
set latest {}
foreach {kind pin} $sinks {
  lappend latest [get_property $pin arrival_max_rise]
}
set insertion [tcl::mathfunc::max {*}$latest]

set failed 0
set lines [list "clk at $env(CORNER), $stage, parasitics $parasitics" \
  [format "sinks: %d registers, %d clock gates, %d memories" [llength $middle(register)] [llength $middle(gate)] \
    [llength $middle(memory)]]]
foreach kind {register gate memory} {
  lappend lines [format "  %-8s arrivals %.1f to %.1f ps, midway between early and late" $kind \
    [tcl::mathfunc::min {*}$middle($kind)] [tcl::mathfunc::max {*}$middle($kind)]]
}
if {[llength $spares] > 0} {
  lappend lines [format "  of the registers %d are spare flops, arrivals %.1f to %.1f ps" [llength $spares] \
    [tcl::mathfunc::min {*}$spares] [tcl::mathfunc::max {*}$spares]]
}
if {$env(CORNER) eq $limit_corner} {
  foreach {figure value} [list insertion $insertion "skew over every sink" $sink_skew "skew between registers" $register_skew] {
    set limit [expr {$figure eq "insertion" ? $insertion_limit : $skew_limit}]
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      incr failed
    }
    lappend lines [format "%s %.1f ps (limit %d ps): %s" $figure $value $limit $verdict]
  }
} else {
  lappend lines [format "insertion %.1f ps, skew over every sink %.1f ps, between registers %.1f ps (limits at %s)" \
    $insertion $sink_skew $register_skew $limit_corner]
}

# the lead of each memory on its input registers
lappend lines ""
lappend lines {*}[lrange [report_clock_arrivals] [llength [all_clocks]] end]

set file [open $env(PNR_DIR)/$stage.clock.$env(CORNER).rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failed} {
  error "clk misses $failed of the limits at $env(CORNER)"
}
