set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/reports.tcl

open_stage $env(PNR_DIR) 2_place
load_constraints $env(SDC)
set block [ord::get_db_block]

# the macros leave the clock while the tree is built, since the builder would clock them from a tree of their own,
# far ahead of their registers
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      $iterm disconnect
      lappend pins $iterm
    }
  }
  lappend macro_clocks $inst $pins
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit

# regions are closed to the tree's buffers, so a leaf buffer whose registers all stand in one region joins it
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} continue
  set groups {}
  set clocks 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      set clocks 0
    }
    lappend groups [[$iterm getInst] getGroup]
  }
  set groups [lsort -unique $groups]
  if {$clocks && [llength $groups] == 1 && $groups ne "NULL"} {
    $groups addInst $inst
  }
}

# each macro takes a buffer of its own, fed from the net above the leaf buffer of most of its input registers or
# from the net above that
set macro_buffers {}
foreach {inst pins} $macro_clocks {
  set registers {}
  set leaves {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    set register [driving_register [$pin getNet]]
    if {$register ne {}} {
      lappend registers [$register getName]/CLK
      lappend leaves [[$register findITerm CLK] getNet]
    }
  }
  if {[llength $leaves] == 0} {
    error "no registers drive the inputs of [$inst getName]"
  }
  array unset votes
  foreach net $leaves {
    incr votes($net)
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get votes]] 0]
  set feeds {}
  set net $leaf
  while {[llength $feeds] < 2} {
    set driver [[driving_pin $net] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    lappend feeds $net
  }
  if {[llength $feeds] == 0} {
    error "[$inst getName]: its registers' clock has no buffer"
  }
  foreach pin $pins {
    $pin connect [lindex $feeds 0]
  }
  set box [[lindex $pins 0] getBBox]
  set name [string map {. _ / _} [$inst getName]]_clock
  set buffer [insert_buffer -buffer_cell [lindex $macro_clock_buffers 0] \
    -load_pins [lmap pin $pins {get_pins [$inst getName]/[[$pin getMTerm] getName]}] \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name $name -net_name $name]
  set buffer [$block findInst [get_full_name $buffer]]
  set group [[[driving_pin $leaf] getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  set macro_pin [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]
  lappend macro_buffers $buffer $feeds $macro_pin [get_pins $registers]
}
detailed_placement
estimate_parasitics -placement

# feed and size of each macro's buffer are chosen so that the macro is clocked about macro_clock_lead ahead of its
# registers, whose short wires into it then keep their hold time
foreach {buffer feeds macro_pin register_pins} $macro_buffers {
  set input [$buffer findITerm A]
  set best {}
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    foreach cell $macro_clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      set arrivals [lmap pin $register_pins {get_property $pin arrival_max_rise}]
      set lead [expr {[mean $arrivals] - [get_property $macro_pin arrival_max_rise]}]
      if {$best eq {} || abs($lead - $macro_clock_lead) < abs([lindex $best 2] - $macro_clock_lead)} {
        set best [list $feed $cell $lead]
      }
    }
  }
  lassign $best feed cell lead
  $input disconnect
  $input connect $feed
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "%s: %s from %s, %.1f ps ahead of its registers" [get_full_name $macro_pin] $cell [$feed getName] $lead]
}

# port budgets count from the mean clock arrival at the registers once the tree stands
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage $env(PNR_DIR) 3_clock
report_clock_stage $env(PNR_DIR) 3_clock $report_corner $hold_corner
