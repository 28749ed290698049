set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/reports.tcl
source $block_dir/../lib/flavours.tcl

open_stage $env(PNR_DIR) 2_place
load_constraints $env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# the regions held the channel registers and the through-bus strip during placement, and are dropped now so
# that leaf buffers may stand beside those registers rather than outside the channels
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# channel registers
# the registers that drive the memories' inputs are RVT, whose later clock-to-output at FF covers part of the
# memories' hold time, so that the memories need less lead, within the skew limit, and fewer delay cells stand at
# the crowded tops of the pin channels
set channel_registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set register [driving_register [$iterm getNet]]
    if {$register eq {} || [string match *_R [[$register getMaster] getName]]} continue
    $register swapMaster [$db findMaster [regsub {_S?L$} [[$register getMaster] getName] _R]]
    incr channel_registers
  }
}
puts "channel registers: $channel_registers RVT"

# memory clock gates
# each memory clock pin has a gate of its own from synthesis. The gate becomes the strongest ICG, is placed beside
# its macro's clock pin and leaves the clock while the tree is built, since the builder would balance it as a sink
# about a gate delay ahead of what it drives, and the memory would then arrive with its input registers or later.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set gate [[driving_pin [$iterm getNet]] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [llength [[$iterm getNet] getITerms]] != 2} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
    }
    $gate swapMaster [$db findMaster $leaf_gate_cell]
    set box [$iterm getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] disconnect
    lappend memory_gates $gate $inst $iterm
  }
}
puts "memory clock gates: [expr {[llength $memory_gates] / 3}]"

# clock gates at the leaves
# each gate of the RTL is copied once for every cluster of its registers and drives that cluster alone, so that its
# clock pin is clocked within the skew limit of the registers. A gate high in the tree had its clock pin clocked up to
# 200 ps before its registers, and its enable had that much less time.
proc split_cluster {pins limit span} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $limit && max($dx, $dy) <= $span)} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_cluster [lrange $sorted $half end] $limit $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $memory_gates} {
    lappend gates $inst
  }
}
set leaf_gates 0
foreach gate $gates {
  set name [$gate getName]
  set gated [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach cluster [split_cluster $pins $leaf_gate_loads [database_units $leaf_gate_span]] {
    set clone [odb::dbInst_create $block [$db findMaster $leaf_gate_cell] ${name}_leaf_$leaf_gates]
    set net [odb::dbNet_create $block ${name}_leaf_clock_$leaf_gates]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach pin $cluster {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $net
    }
    $clone setLocation [expr {round([mean [lmap pin $cluster {lindex $pin 1}]])}] \
      [expr {round([mean [lmap pin $cluster {lindex $pin 2}]])}]
    $clone setPlacementStatus PLACED
    incr leaf_gates
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated
}
puts "clock gates: $leaf_gates at the leaves"
global_connect
detailed_placement

# trunk from the north pin down the pocket to the band's centre, just east of the through-bus strip
set port [$block findBTerm clk]
set pin_box [$port getBBox]
set trunk_x [expr {$die_width / 2.0 + $bus_strip_width}]
set trunk_start [expr {[microns [$pin_box yMin]] - $clock_trunk_inset}]
set trunk_step [expr {($trunk_start - $die_height / 2.0) / ($clock_trunk_buffers - 1)}]
set net [$port getNet]
set trunk {}
for {set i 0} {$i < $clock_trunk_buffers} {incr i} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set buffer [insert_buffer -buffer_cell $clock_trunk_cell -load_pins $loads \
    -location [list $trunk_x [expr {$trunk_start - $i * $trunk_step}]] -buffer_name clk_trunk_$i -net_name clk_trunk_$i]
  set buffer [$block findInst [get_full_name $buffer]]
  set_dont_touch [get_cells [$buffer getName]]
  lappend trunk $buffer
  set net [[$buffer findITerm Y] getNet]
}
set tap $net

# the builder keeps the trunk, whose cells it may not touch, and balances the tree below its last buffer; it builds
# on the trunk and pclk alone, so that the leaf gates are sinks of the tree with their own delay and drive their
# clusters without a buffer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -clk_nets [list [$tap getName] [[[$block findBTerm pclk] getNet] getName]] {*}[tool_option tree_skew $clock_skew_limit]
detailed_placement
foreach buffer $trunk {
  $buffer setPlacementStatus FIRM
}

# each memory gate is fed from one of the tree nets above the leaf buffer of most of its input registers, through
# a buffer of its own beside that net's driver
set feeds_of {}
foreach {gate inst macro_pin} $memory_gates {
  set registers {}
  set inputs {}
  set leaves {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [regexp {^[rw]?clk$} [[$pin getMTerm] getName]]} continue
    set register [driving_register [$pin getNet]]
    if {$register ne {}} {
      lappend registers [$register getName]/CLK
      lappend inputs [$inst getName]/[[$pin getMTerm] getName]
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
  set net [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get votes]] 0]

  # a gate takes the free-running clock, so nets behind a register clock gate are no feeds
  set feeds {}
  while {$net ne $tap} {
    set driver [[driving_pin $net] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set feeds {}
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^BUF} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "[$inst getName]: the clock of its registers passes $master [$driver getName]"
    }
    lappend feeds $net
  }

  set name [string map {. _ / _} [$gate getName]]_feed
  set feed_buffer [odb::dbInst_create $block [$db findMaster $macro_feed_buffer] $name]
  set feed_net [odb::dbNet_create $block ${name}_clock]
  [$feed_buffer findITerm Y] connect $feed_net
  [$gate findITerm CLK] connect $feed_net
  [$feed_buffer findITerm A] connect [lindex $feeds 0]
  $feed_buffer setLocation {*}[[[driving_pin [lindex $feeds 0]] getInst] getLocation]
  $feed_buffer setPlacementStatus PLACED
  set memory_pin [get_pins [$inst getName]/[[$macro_pin getMTerm] getName]]
  lappend feeds_of $gate $feed_buffer $feeds $memory_pin [get_pins $registers] [get_pins $inputs]
}
global_connect
detailed_placement

# each gate's feed and the delay ahead of its feed buffer are chosen so that the memory is clocked just far enough
# ahead of its input registers for their short wires into it to meet its hold time at the fast corner, with derates;
# the lead stays within macro_lead_limit, and hold repair mends the rest. The feed buffer, which drives the long
# wire to the gate, keeps one strong size, since a weak one made the routed lead up to 40 ps longer than its
# estimate; the tree's levels lie 30 to 40 ps apart, and up to two delay cells beside the feed's driver fill the
# lead between them. The gates are tuned one after the other, and the memory of a gate that waits has no clock, so
# its inputs do not count.
set trials [open $env(PNR_DIR)/memory_feeds.tsv w]
puts $trials "memory clock pin\tfeed\tdelay\tlead ps\thold ps"
foreach {gate feed_buffer feeds memory_pin register_pins input_pins} $feeds_of {
  set input [$feed_buffer findITerm A]
  set delays {}
  set outputs {}
  foreach stage {1 2} {
    set name [$feed_buffer getName]_delay_$stage
    set delay [odb::dbInst_create $block [$db findMaster [lindex $macro_delay_cells 0]] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    [$delay findITerm Y] connect $output
    lappend delays $delay
    lappend outputs $output
  }
  lassign $delays first second
  lassign $outputs first_output second_output

  set choices {}
  foreach feed $feeds {
    set origin [[[driving_pin $feed] getInst] getLocation]
    foreach inst [concat $feed_buffer $delays] {
      $inst setLocation {*}$origin
      $inst setPlacementStatus PLACED
    }
    foreach {stages cells} [concat 0 {{}} {*}[lmap cell $macro_delay_cells {list 1 $cell}] \
        {*}[lmap cell $macro_delay_cells {list 2 $cell}]] {
      foreach iterm [list $input [$first findITerm A] [$second findITerm A]] {
        $iterm disconnect
      }
      switch $stages {
        0 {
          $input connect $feed
        }
        1 {
          [$first findITerm A] connect $feed
          $input connect $first_output
        }
        2 {
          [$first findITerm A] connect $feed
          [$second findITerm A] connect $first_output
          $input connect $second_output
        }
      }
      foreach delay $delays {
        if {$cells ne {}} {
          $delay swapMaster [$db findMaster $cells]
        }
      }
      estimate_parasitics -placement
      set arrivals [lmap pin $register_pins {get_property $pin arrival_max_rise}]
      set lead [expr {[mean $arrivals] - [get_property $memory_pin arrival_max_rise]}]
      set hold [tcl::mathfunc::min {*}[lmap pin $input_pins {get_property $pin slack_min}]]
      set chain [expr {$stages == 0 ? "none" : [join [lrepeat $stages $cells] " "]}]
      lappend choices [list $feed $origin $stages $cells $lead $hold]
      puts $trials [format "%s\t%s\t%s\t%.1f\t%.1f" [get_full_name $memory_pin] [$feed getName] $chain $lead $hold]
    }
  }
  set met {}
  set allowed {}
  foreach choice $choices {
    if {[lindex $choice 4] <= $macro_lead_limit} {
      lappend allowed $choice
      if {[lindex $choice 5] >= $macro_hold_margin} {
        lappend met $choice
      }
    }
  }
  if {[llength $allowed] == 0} {
    error "[get_full_name $memory_pin]: every feed puts the memory more than $macro_lead_limit ps ahead of its registers"
  }
  if {[llength $met] > 0} {
    set best [lindex [lsort -real -index 4 $met] 0]
  } else {
    set best [lindex [lsort -real -decreasing -index 5 $allowed] 0]
  }

  lassign $best feed origin stages cells lead hold
  foreach iterm [list $input [$first findITerm A] [$second findITerm A]] {
    $iterm disconnect
  }
  set used [lrange $delays 0 [expr {$stages - 1}]]
  set source $feed
  foreach delay $used output [lrange $outputs 0 [expr {$stages - 1}]] {
    [$delay findITerm A] connect $source
    $delay swapMaster [$db findMaster $cells]
    $delay setLocation {*}$origin
    set source $output
  }
  $input connect $source
  $feed_buffer setLocation {*}$origin
  foreach delay [lrange $delays $stages end] output [lrange $outputs $stages end] {
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
  }
  set chain [expr {$stages == 0 ? "no delay" : "[join [lrepeat $stages $cells] " and "] ahead"}]
  puts [format "%s: from %s with %s, %.1f ps ahead of its registers, hold %.1f ps" [get_full_name $memory_pin] \
    [$feed getName] $chain $lead $hold]
}
close $trials
detailed_placement

# the repairs leave the tree as built, so that its skew stays within the limit
set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
set tree_cells 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set_dont_touch [get_cells [$inst getName]]
        incr tree_cells
        lappend next [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      }
    }
  }
  set nets $next
}
puts "clock tree: $tree_cells cells"

# port budgets count from the mean clock arrival at the registers once the tree stands
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the enables and test enables of the leaf gates
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
restore_lvt $slvt_target $lvt_margin
repair_timing -setup {*}[tool_option small_repair]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage $env(PNR_DIR) 3_clock
report_timed_stage $env(PNR_DIR) 3_clock $report_corner $hold_corner
