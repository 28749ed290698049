set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/reports.tcl

# limits of the specification, in ps
set insertion_limit 380
set skew_limit 60
set limit_corner SS

# one corner a session, as sign-off times them, with an ideal edge at the clock port as the timing models take it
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

# clk sinks by kind, with every clock pin of a memory, wclk of the register file too, which the timer does not list
# among the register clock pins since it launches no output
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    lappend sinks register $pin
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        lappend sinks memory [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  } elseif {[string match ICG* [$master getName]]} {
    lappend sinks gate [get_pins [$inst getName]/CLK]
  }
}

# arrivals with the constraints' derates; skew is the spread of the arrivals midway between early and late
foreach kind {register memory gate} {
  set early($kind) {}
  set late($kind) {}
  set middle($kind) {}
}
set spares {}
foreach {kind pin} $sinks {
  set first [get_property $pin arrival_min_rise]
  set last [get_property $pin arrival_max_rise]
  if {![string is double -strict $first] || ![string is double -strict $last]} {
    error "[get_full_name $pin] has no clk arrival"
  }
  lappend early($kind) $first
  lappend late($kind) $last
  lappend middle($kind) [expr {($first + $last) / 2.0}]
  if {[regexp {^spare_clk_} [get_full_name $pin]]} {
    lappend spares [expr {($first + $last) / 2.0}]
  }
}
if {[llength $middle(register)] == 0 || [llength $middle(memory)] != 14} {
  error "[llength $middle(register)] registers and [llength $middle(memory)] memory clock pins are timed on clk"
}

# the specification's skew is taken over the pins that clock state, every register and memory; the clock gates'
# pins clock none, and the figure with them is reported beside it
set state [concat $middle(register) $middle(memory)]
set every [concat $state $middle(gate)]
set state_skew [expr {[tcl::mathfunc::max {*}$state] - [tcl::mathfunc::min {*}$state]}]
set every_skew [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]

# insertion is the earliest rise at a register or memory with the early derate and the latest with the late one,
# the figures of the model's min and max clock tree paths
set earliest [tcl::mathfunc::min {*}$early(register) {*}$early(memory)]
set latest [tcl::mathfunc::max {*}$late(register) {*}$late(memory)]

set failed 0
set lines [list "clk at $env(CORNER), $stage, parasitics $parasitics" \
  [format "sinks: %d registers, %d memory clock pins, %d clock gates" [llength $middle(register)] \
    [llength $middle(memory)] [llength $middle(gate)]]]
foreach kind {register memory gate} {
  lappend lines [format "  %-8s arrivals %.1f to %.1f ps, midway between early and late" $kind \
    [tcl::mathfunc::min {*}$middle($kind)] [tcl::mathfunc::max {*}$middle($kind)]]
}
if {[llength $spares] > 0} {
  lappend lines [format "  of the registers %d are spare flops, arrivals %.1f to %.1f ps" [llength $spares] \
    [tcl::mathfunc::min {*}$spares] [tcl::mathfunc::max {*}$spares]]
}
foreach {figure value limit} [list "insertion earliest" $earliest {} "insertion latest" $latest $insertion_limit \
    "skew over registers and memories" $state_skew $skew_limit "skew over every clock pin" $every_skew {}] {
  set line [format "%s %.1f ps" $figure $value]
  if {$limit ne {} && $env(CORNER) eq $limit_corner} {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      incr failed
    }
    append line [format " (limit %d ps): %s" $limit $verdict]
  } elseif {$limit ne {}} {
    append line " (limit at $limit_corner)"
  }
  lappend lines $line
}

# each memory clock pin with its driver, and the clock gate in front of it where there is one
lappend lines "" [format "%-42s %8s %8s %8s  %s" "memory clock pin" early late slew driver]
set gates {}
foreach {kind pin} $sinks {
  if {$kind ne "memory"} continue
  set name [get_full_name $pin]
  set driver [[driving_pin [[$block findITerm $name] getNet]] getInst]
  lappend lines [format "%-42s %8.1f %8.1f %8.1f  %s %s" $name [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max] [$driver getName] [[$driver getMaster] getName]]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    lappend gates $driver $name
  }
}
if {[llength $gates] > 0} {
  lappend lines "" [format "%-42s %8s %8s %8s %8s  %s" "clock gate of a memory" early late "in slew" "out slew" \
    "memory clock pin"]
  foreach {gate memory_pin} $gates {
    set input [get_pins [$gate getName]/CLK]
    set output [get_pins [$gate getName]/GCLK]
    lappend lines [format "%-42s %8.1f %8.1f %8.1f %8.1f  %s" [$gate getName] [get_property $input arrival_min_rise] \
      [get_property $input arrival_max_rise] [get_property $input slew_max] [get_property $output slew_max] $memory_pin]
  }
}

# the lead of each memory on its input registers
lappend lines ""
lappend lines {*}[lrange [report_clock_arrivals] [llength [all_clocks]] end]

set report_dir [expr {[info exists env(REPORT_DIR)] ? $env(REPORT_DIR) : $env(PNR_DIR)}]
set file [open $report_dir/$stage.clock.$env(CORNER).rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failed} {
  error "clk misses $failed of the limits at $env(CORNER)"
}
