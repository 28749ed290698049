set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/change2_lib.tcl

# the feeds are chosen on the slow and fast corners, whose arrivals the change must keep, and held to the clock-pin
# slew at the typical one
set corners {SS TT FF}
read_timing_libraries
read_db $env(BASE_DIR)/6_final.odb
set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set change_dir $env(PNR_DIR)
file mkdir $change_dir
set nets_before [net_pins]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

# revision 1's arrivals at the macro clock pins, earliest and latest at SS and at FF, with its extracted parasitics,
# and the block's earliest insertion of each edge that they give
set pins [macro_clock_pins]
read_spef $env(BASE_DIR)/6_final.spef
set base {}
foreach entry $pins {
  lassign $entry iterm
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set base_arrivals($name) [corner_arrivals $name]
  dict set base $name $base_arrivals($name)
}
set earliest [earliest_insertion $base]

# the same from the placement, against which each feed is judged, since the new wires have no extraction yet; the
# estimates follow the extraction rules
set_extraction_rules_file $rcx_rules
estimate_parasitics -placement
foreach entry $pins {
  lassign $entry iterm
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set estimate_arrivals($name) [corner_arrivals $name]
}

# gates
# each gate stands in the fill nearest its macro's clock pin, takes the macro's enable and the nearest buffered
# scan_en net, and drives the pin alone; the register file's two gates share its old buffer
read_fill
read_wiring
set macros {}
set gate_master [$db findMaster $gate_cell]
foreach entry $pins {
  lassign $entry iterm gate_name clock_name enable_pin
  set macro [$iterm getInst]
  set pin_name [$macro getName]/[[$iterm getMTerm] getName]
  set old_net [$iterm getNet]
  set near [[driving_pin $old_net] getInst]
  if {![string match BUF* [[$near getMaster] getName]]} {
    error "$pin_name is driven by [[$near getMaster] getName] [$near getName], not by a buffer"
  }

  set gate [odb::dbInst_create $block $gate_master $gate_name]
  lassign [point_of $iterm] x y
  set distance [place_in_fill $gate $x $y]
  note_cell $gate_name $gate_cell added "clock gate of $pin_name"

  set enable [[$macro findITerm $enable_pin] getNet]
  [$gate findITerm ENA] connect $enable
  set scan_enable [nearest_scan_enable {*}[point_of [$gate findITerm SE]]]
  [$gate findITerm SE] connect $scan_enable
  set gated [odb::dbNet_create $block $clock_name]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  $iterm disconnect
  $iterm connect $gated
  set gate_info($gate_name) [list $pin_name $distance [$enable getName] [$scan_enable getName]]

  if {![dict exists $macros [$macro getName]]} {
    set prefix [string map {. _} [$macro getName]]_clock
    set feed_net [[$near findITerm A] getNet]
    set feed [[driving_pin $feed_net] getInst]
    # each new net takes a name apart from its buffer's, since sign-off's parasitics count a net named as an
    # instance as open
    set delays {}
    set delay_nets {}
    foreach index {0 1} {
      set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] ${prefix}_delay_$index]
      $delay setLocation {*}[$gate getLocation]
      $delay setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${prefix}_delay_output_$index]
      $net setSigType CLOCK
      lappend delays $delay
      lappend delay_nets ${prefix}_delay_output_$index
    }
    set branch [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] ${prefix}_branch]
    $branch setLocation {*}[$feed getLocation]
    $branch setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block ${prefix}_branch_output]
    $branch_net setSigType CLOCK
    dict set macros [$macro getName] [dict create near $near old_net $old_net feed $feed feed_net $feed_net \
      tree_net [[$feed findITerm A] getNet] delays $delays delay_nets $delay_nets branch $branch \
      branch_net $branch_net gates {} pin_names {}]
  }
  dict with macros [$macro getName] {
    lappend gates $gate
    lappend pin_names $pin_name
  }
}

# feeds
# a feed from the macro's own branch moves no register's clock and comes first. A gate on the old buffer's output
# suits a weak old buffer, whose slow edge into the macro pin was part of the lead that revision 1 tuned; delay
# buffers by the gate then set the arrival. Where the old buffer was strong, that feed comes late, and the end of the
# long net into it gives the gate a slow edge. Each buffer on ASAP7's slow corner costs about 30 ps, so no new buffer
# on the macro's branch can take the place of the strong one; such a macro takes a new buffer beside its branch's
# first buffer, on the same tree net, which adds one buffer's input to that net
set delay_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set branch_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set options {}
# two delay buffers of different sizes step the arrival more finely than a pair of one size: between two BUFx4f and
# two BUFx3 the register file's pins move about 4 ps at SS and 2 ps at FF, more than the bound allows
foreach tap {near feed} {
  lappend options [list $tap {} {}]
  foreach buffer $delay_buffers {
    lappend options [list $tap {} [list $buffer]] [list $tap {} [list $buffer $buffer]]
  }
  foreach first $delay_buffers {
    foreach second $delay_buffers {
      if {$first ne $second} {
        lappend options [list $tap {} [list $first $second]]
      }
    }
  }
}
foreach branch $branch_buffers {
  lappend options [list branch $branch {}]
  foreach buffer $delay_buffers {
    lappend options [list branch $branch [list $buffer]]
  }
}

# a later pass of the change reads what the routed and extracted results of the passes before gave: a macro that came
# within the tolerance keeps its feed, and one that did not chooses again. A feed that was tried is judged by its
# own error against the estimate, and one with the same tap and branch buffer by that feed's error, since they
# differ only by the delay buffers beside the gate, and one with only the same tap by the last error of that tap;
# a branch without any counts a margin against it, since a long branch came out up to 20 ps off its estimate. A feed
# is not taken where the estimated slew at its gate's clock pin at TT is over the limit, nor again where the
# extracted slew came over it, as where a branch was routed on a thin layer
set gate_slew_limit 48.0
set slew_margin 7.0
set feedback {}
set split_feedback {}
set change_pass 1
if {[info exists env(CHANGE_PASS)]} {
  set change_pass $env(CHANGE_PASS)
}
if {$change_pass > 1} {
  set file [open $change_dir/change_feedback.tsv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] pass macro pin tap branch_master buffers errors verdict gate_slew
    set option [list $tap $branch_master [split $buffers ,]]
    # a gate fed apart from the other gate of its macro is a unit named by its pin
    if {[string first / $macro] >= 0} {
      set macro [lindex [split $macro /] 0]
      dict set split_feedback $macro $pin [dict create option $option verdict $verdict]
    } else {
      dict set feedback $macro option $option
      dict set feedback $macro verdict $verdict
    }
    if {$gate_slew > $gate_slew_limit + $slew_margin} {
      lappend slow($macro) $option
    }
    dict set feedback $macro error [list $option $pin] [split $errors ,]
    dict set feedback $macro error [list [list $tap $branch_master] $pin] [split $errors ,]
    dict set feedback $macro error [list $tap $pin] [split $errors ,]
  }
  close $file
}
set uncertainty 2.0
set feed_tolerance 1.0
# the bound on each memory's arrival against revision 1, and the part of it that a feed's prediction may take
set arrival_bound 5.0
set choice_bound 4.0
# the models' bound on the block's clock insertion against revision 1's, and the part of it that a feed may take
set insertion_bound 10.0
set insertion_choice_bound 9.0

for {set round 0} {$round < [llength $options]} {incr round} {
  dict for {macro entry} $macros {
    apply_feed $entry {*}[lindex $options $round]
  }
  estimate_parasitics -placement
  dict for {macro entry} $macros {
    set shifts {}
    foreach pin_name [dict get $entry pin_names] {
      lappend shifts $pin_name [shifts_from [corner_arrivals $pin_name] $estimate_arrivals($pin_name)]
    }
    set slew 0.0
    foreach gate [dict get $entry gates] {
      set slew [expr {max($slew, [corner_slew [$gate getName]/CLK TT])}]
    }
    lappend trials($macro) [list $round $shifts $slew]
  }
}

# each macro takes the feed whose earliest and latest arrivals at SS and FF come nearest revision 1's, a new cell
# costing as much as the tolerance; a new branch only where no feed from the macro's own branch comes within the
# private limit
set private_limit 2.5
set chosen {}
# every feed that each macro weighed, with its predicted shifts, for reading why a feed won
set trial_file [open $change_dir/change_trials.tsv w]
puts $trial_file "macro\ttap\tbranch buffer\tdelay buffers\tscore\tarrival shift ps\tinsertion offset ps\tpredicted shifts, each pin's earliest and latest at SS and at FF and earliest fall at SS and at FF, ps"
set arrival_feasible {}
dict for {macro entry} $macros {
  if {[dict exists $split_feedback $macro]} continue
  set ranked {}
  set previous {}
  if {[dict exists $feedback $macro]} {
    set previous [dict get $feedback $macro]
  }
  # the best that a feed already tried came to: where every tried feed missed the bound, a new branch is judged on its
  # estimate alone, without the margin, since a known miss is worse than an estimate within the bound
  set known_best ""
  if {$previous ne ""} {
    foreach trial $trials($macro) {
      lassign $trial index shifts
      set option [lindex $options $index]
      set worst ""
      foreach {pin_name values} $shifts {
        if {![dict exists $previous error [list $option $pin_name]]} {
          set worst ""
          break
        }
        set values [lmap value $values error [dict get $previous error [list $option $pin_name]] {expr {$value + $error}}]
        foreach value [arrival_offsets $values] {
          set worst [expr {$worst eq "" ? abs($value) : max($worst, abs($value))}]
        }
      }
      if {$worst ne "" && ($known_best eq "" || $worst < $known_best)} {
        set known_best $worst
      }
    }
  }
  set branch_margin [expr {$previous ne "" && ($known_best eq "" || $known_best <= $arrival_bound) ? $uncertainty : 0.0}]
  foreach trial $trials($macro) {
    lassign $trial index shifts slew
    set option [lindex $options $index]
    lassign $option tap branch_master buffers
    if {$slew > $gate_slew_limit || ([info exists slow($macro)] && $option in $slow($macro))} continue
    if {$previous ne "" && [dict get $previous verdict] eq "keep" && [dict get $previous option] ne $option} continue
    set worst 0.0
    set insertion 0.0
    set predicted {}
    foreach {pin_name values} $shifts {
      set margin [expr {$tap eq "branch" ? $branch_margin : 0.0}]
      if {$previous ne ""} {
        foreach key [list [list $option $pin_name] [list [list $tap $branch_master] $pin_name] [list $tap $pin_name]] {
          if {[dict exists $previous error $key]} {
            set values [lmap value $values error [dict get $previous error $key] {expr {$value + $error}}]
            set margin 0.0
            break
          }
        }
      }
      foreach value [arrival_offsets $values] {
        set worst [expr {max($worst, abs($value) + $margin)}]
      }
      set insertion [expr {max($insertion, [insertion_offset $pin_name $base_arrivals($pin_name) $values $earliest] + $margin)}]
      lappend predicted $pin_name $values
    }
    # a feed predicted within both choice bounds comes before any that is not, and a new cell costs as much as the
    # tolerance among them; then those within both bounds, and then the rest, each by the larger of its arrival shift
    # and its insertion offset as shares of their bounds. The register file of the 1,500 MHz grade sets revision 1's
    # earliest insertion of the falling edge at SS through a weak buffer whose long net into the pin made the fall
    # 15 ps quicker than the rise in that stage; behind a gate the edges come alike, so the arrival bound leaves its
    # feed a window of about 1 ps at SS in which that insertion stays within the models' bound too
    if {$worst <= $arrival_bound} {
      dict set arrival_feasible $macro 1
    }
    set cells [expr {[llength $buffers] + ($tap eq "branch")}]
    set share [expr {10.0 * max($worst / $arrival_bound, $insertion / $insertion_bound)}]
    if {$worst <= $choice_bound && $insertion <= $insertion_choice_bound} {
      set score [expr {$worst + $feed_tolerance * $cells}]
    } elseif {$worst <= $arrival_bound && $insertion <= $insertion_bound} {
      set score [expr {1000.0 + $share}]
    } else {
      set score [expr {2000.0 + $share}]
    }
    lappend ranked [list $score $worst $index $predicted $slew $tap $shifts $insertion]
  }
  set private [lsearch -all -inline -not -index 5 $ranked branch]
  if {[llength $private] > 0 && [lindex [lsort -real -index 1 $private] 0 1] <= $private_limit} {
    set ranked $private
  }
  if {$ranked eq ""} {
    error "no feed of $macro is left to choose"
  }
  set ranked [lsort -real -index 0 $ranked]
  dict set chosen $macro [lindex $ranked 0]
  foreach trial $ranked {
    lassign $trial score worst index predicted slew tap shifts insertion
    lassign [lindex $options $index] tap branch_master buffers
    puts $trial_file [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s" $macro $tap $branch_master [join $buffers ,] $score $worst \
      $insertion [join [lmap {pin values} $predicted {join [lmap value $values {format %.2f $value}] ,}] " "]]
  }
  foreach trial [lrange $ranked 0 2] {
    lassign $trial score worst index predicted slew tap shifts insertion
    lassign [lindex $options $index] tap branch_master buffers
    puts [format "%s: tap %s %s, %d delay buffers %s, worst shift %.1f ps (%s), insertion offset %.1f ps, clock pin slew %.1f ps at TT" \
      $macro $tap $branch_master [llength $buffers] [join $buffers ,] $worst \
      [join [lmap {pin values} $predicted {join [lmap value $values {format %+.1f $value}] /}] " "] $insertion $slew]
  }
}

# a macro with two gates feeds them over one chain. Where every such feed misses the bounds while some keep the
# arrival bound alone, the insertion's bound is what fails, and the two pins may want different feeds: the register
# file of the 1,500 MHz grade has its read clock 0.4 ps ahead of its write clock, which holds the shared feed's
# arrival at SS back from the one that keeps the write clock's falling insertion. Each gate then takes a chain of its
# own from the same taps, judged pin by pin; a pass that fed them apart feeds them apart again
set split_macros {}
dict for {macro entry} $macros {
  if {[llength [dict get $entry gates]] < 2} continue
  if {[dict exists $split_feedback $macro] ||
      ([lindex [dict get $chosen $macro] 0] >= 2000.0 && [dict exists $arrival_feasible $macro])} {
    lappend split_macros $macro
  }
}
set units {}
set unit_choice {}
set unit_taps {}
dict for {macro entry} $macros {
  if {$macro ni $split_macros} {
    dict set units $macro [dict replace $entry macro $macro]
    dict set unit_choice $macro [dict get $chosen $macro]
  }
}
foreach macro $split_macros {
  set entry [dict get $macros $macro]
  lassign [dict get $entry gates] first second
  lassign [dict get $entry pin_names] first_pin second_pin
  set prefix [string map {. _} $macro]_clock_split
  set delays {}
  set delay_nets {}
  foreach index {0 1} {
    set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] ${prefix}_delay_$index]
    $delay setLocation {*}[$second getLocation]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_delay_output_$index]
    $net setSigType CLOCK
    lappend delays $delay
    lappend delay_nets ${prefix}_delay_output_$index
  }
  set branch [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] ${prefix}_branch]
  $branch setLocation {*}[[dict get $entry feed] getLocation]
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${prefix}_branch_output]
  $branch_net setSigType CLOCK
  dict set units $first_pin [dict replace $entry macro $macro gates [list $first] pin_names [list $first_pin]]
  dict set units $second_pin [dict replace $entry macro $macro gates [list $second] pin_names [list $second_pin] \
    delays $delays delay_nets $delay_nets branch $branch branch_net $branch_net]
}
if {[llength $split_macros] > 0} {
  puts "change 2: [join $split_macros {, }] feeds its gates apart"
  dict for {unit entry} $units {
    if {[dict get $entry macro] ni $split_macros} {
      lassign [dict get $unit_choice $unit] score worst index
      apply_feed $entry {*}[lindex $options $index]
    }
  }
  for {set round 0} {$round < [llength $options]} {incr round} {
    dict for {unit entry} $units {
      if {[dict get $entry macro] in $split_macros} {
        apply_feed $entry {*}[lindex $options $round]
      }
    }
    estimate_parasitics -placement
    dict for {unit entry} $units {
      if {[dict get $entry macro] ni $split_macros} continue
      set pin_name [lindex [dict get $entry pin_names] 0]
      set shifts [list $pin_name [shifts_from [corner_arrivals $pin_name] $estimate_arrivals($pin_name)]]
      lappend trials($unit) [list $round $shifts [corner_slew [[lindex [dict get $entry gates] 0] getName]/CLK TT]]
    }
  }
  # each pin by its own trials, with the errors that the passes before measured at that pin
  dict for {unit entry} $units {
    set macro [dict get $entry macro]
    if {$macro ni $split_macros} continue
    set previous {}
    if {[dict exists $feedback $macro]} {
      set previous [dict get $feedback $macro]
    }
    set kept {}
    if {[dict exists $split_feedback $macro $unit] && [dict get $split_feedback $macro $unit verdict] eq "keep"} {
      set kept [dict get $split_feedback $macro $unit option]
    }
    set ranked {}
    foreach trial $trials($unit) {
      lassign $trial index shifts slew
      set option [lindex $options $index]
      lassign $option tap branch_master buffers
      if {$slew > $gate_slew_limit || ([info exists slow($macro)] && $option in $slow($macro))} continue
      if {$kept ne "" && $kept ne $option} continue
      set worst 0.0
      set insertion 0.0
      set predicted {}
      foreach {pin_name values} $shifts {
        set margin [expr {$tap eq "branch" ? $uncertainty : 0.0}]
        foreach key [list [list $option $pin_name] [list [list $tap $branch_master] $pin_name] [list $tap $pin_name]] {
          if {$previous ne "" && [dict exists $previous error $key]} {
            set values [lmap value $values error [dict get $previous error $key] {expr {$value + $error}}]
            set margin 0.0
            break
          }
        }
        foreach value [arrival_offsets $values] {
          set worst [expr {max($worst, abs($value) + $margin)}]
        }
        set insertion [expr {max($insertion, [insertion_offset $pin_name $base_arrivals($pin_name) $values $earliest] + $margin)}]
        lappend predicted $pin_name $values
      }
      set cells [expr {[llength $buffers] + ($tap eq "branch")}]
      set share [expr {10.0 * max($worst / $arrival_bound, $insertion / $insertion_bound)}]
      if {$worst <= $choice_bound && $insertion <= $insertion_choice_bound} {
        set score [expr {$worst + $feed_tolerance * $cells}]
      } elseif {$worst <= $arrival_bound && $insertion <= $insertion_bound} {
        set score [expr {1000.0 + $share}]
      } else {
        set score [expr {2000.0 + $share}]
      }
      lappend ranked [list $score $worst $index $predicted $slew $tap $shifts $insertion]
    }
    set private [lsearch -all -inline -not -index 5 $ranked branch]
    if {[llength $private] > 0 && [lindex [lsort -real -index 1 $private] 0 1] <= $private_limit} {
      set ranked $private
    }
    if {$ranked eq ""} {
      error "no feed of $unit is left to choose"
    }
    set ranked [lsort -real -index 0 $ranked]
    dict set unit_choice $unit [lindex $ranked 0]
    foreach trial $ranked {
      lassign $trial score worst index predicted slew tap shifts insertion
      lassign [lindex $options $index] tap branch_master buffers
      puts $trial_file [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s" $unit $tap $branch_master [join $buffers ,] $score $worst \
        $insertion [join [lmap {pin values} $predicted {join [lmap value $values {format %.2f $value}] ,}] " "]]
    }
    foreach trial [lrange $ranked 0 2] {
      lassign $trial score worst index predicted slew tap shifts insertion
      lassign [lindex $options $index] tap branch_master buffers
      puts [format "%s: tap %s %s, %d delay buffers %s, worst shift %.1f ps (%s), insertion offset %.1f ps, clock pin slew %.1f ps at TT" \
        $unit $tap $branch_master [llength $buffers] [join $buffers ,] $worst \
        [join [lmap {pin values} $predicted {join [lmap value $values {format %+.1f $value}] /}] " "] $insertion $slew]
    }
  }
}
close $trial_file

# the chosen feeds, with their new buffers placed in the fill by the gate or by the branch's first buffer; an old
# buffer whose output no longer has a load stays, with its input on its net
dict for {unit entry} $units {
  lassign [dict get $unit_choice $unit] score worst index predicted slew tap estimated
  lassign [lindex $options $index] tap branch_master buffers
  apply_feed $entry $tap $branch_master $buffers
  dict with entry {
    set used [llength $buffers]
    set gate [lindex $gates 0]
    for {set i 0} {$i < 2} {incr i} {
      set delay [lindex $delays $i]
      if {$i < $used} {
        lassign [instance_center $gate] x y
        place_in_fill $delay $x $y
        note_cell [$delay getName] [[$delay getMaster] getName] added [expr {$unit eq $macro ?
          "delay buffer $i of the gates of $macro, which keeps the macro's arrival" :
          "delay buffer $i of the gate of $unit alone, which keeps the pin's arrival and the falling edge's insertion"}]
      } else {
        odb::dbInst_destroy $delay
        odb::dbNet_destroy [$block findNet [lindex $delay_nets $i]]
      }
    }
    if {$tap eq "branch"} {
      place_in_fill $branch {*}[point_of [$feed findITerm A]]
      note_cell [$branch getName] [[$branch getMaster] getName] added \
        "buffer beside [$feed getName] on [$tree_net getName], which drives the gates of $macro over a branch of their own, since its old buffer was too strong for a gate to replace"
    } else {
      odb::dbInst_destroy $branch
      odb::dbNet_destroy $branch_net
    }
    if {$tap ne "near" && $unit eq $macro} {
      note_cell [$near getName] [[$near getMaster] getName] disconnected \
        "clock buffer that drove $macro, left without load by its gates, which take the $tap; it stays with its input on its net"
    }
    dict lappend unit_taps $macro $tap
    set feed_of($unit) [list $tap $branch_master $buffers [expr {$tap eq "near" ? [$old_net getName] : $tap eq "feed" ? [$feed_net getName] : [$tree_net getName]}]]
    set prediction($unit) $predicted
    set estimate($unit) $estimated
  }
}

# fill again in the gaps that the new cells and the removed buffers leave
filler_placement -prefix eco2_FILLER_ $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    note_cell [$inst getName] [[$inst getMaster] getName] added "fill of a gap that the change left"
  }
}
foreach fill $removed_fill {
  lassign $fill name master cell
  note_cell $name $master removed "fill under $cell"
}
# a macro whose gates are fed apart leaves its old buffer without load only where neither takes it
foreach macro $split_macros {
  if {"near" ni [dict get $unit_taps $macro]} {
    set near [dict get $macros $macro near]
    note_cell [$near getName] [[$near getMaster] getName] disconnected \
      "clock buffer that drove $macro, left without load by its gates, which are fed apart; it stays with its input on its net"
  }
}

# the arrivals as placed, against revision 1's
estimate_parasitics -placement
set lines {}
dict for {unit entry} $units {
  lassign $feed_of($unit) tap branch_master buffers feed_net
  foreach gate [dict get $entry gates] {
    lassign $gate_info([$gate getName]) pin_name distance enable scan_enable
    lassign [instance_center $gate] x y
    set shifts [shifts_from [corner_arrivals $pin_name] $estimate_arrivals($pin_name)]
    set source [expr {$tap eq "near" ? "[[dict get $entry near] getName] output" : $feed_net}]
    if {$tap eq "branch"} {
      append source " through a new $branch_master"
    }
    if {[llength $buffers] > 0} {
      append source " through [llength $buffers] [lindex $buffers 0]"
    }
    lappend lines [format "change 2: %s gate at %.2f %.2f um, %.1f um from the pin, fed from %s, estimated shifts %s ps" \
      $pin_name [microns $x] [microns $y] $distance $source [join [lmap value $shifts {format %+.1f $value}] /]]
    lappend gate_rows [list [$gate getName] $pin_name [microns $x] [microns $y] $distance $tap $feed_net \
      $branch_master [join $buffers " "] $enable $scan_enable {*}[lmap value $shifts {format %.2f $value}]]
  }
}

# the nets whose pins changed are routed again; a removed buffer's output net goes with it
lassign [compare_net_pins $nets_before] changed removed_nets
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set file [open $change_dir/change_nets.txt w]
puts $file [join $changed \n]
close $file
set file [open $change_dir/change_removed_nets.txt w]
puts $file [join $removed_nets \n]
close $file
set file [open $change_dir/change_cells.txt w]
puts $file "cell\tmaster\tchange\treason"
foreach cell $change_cells {
  puts $file [join $cell \t]
}
close $file
set file [open $change_dir/change_base_arrivals.tsv w]
puts $file "pin\tearliest at SS ps\tlatest at SS ps\tearliest at FF ps\tlatest at FF ps\tearliest fall at SS ps\tearliest fall at FF ps"
foreach entry $pins {
  lassign $entry iterm
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts $file [join [concat [list $name] [lmap value $base_arrivals($name) {format %.2f $value}]] \t]
}
close $file
set file [open $change_dir/change_gates.tsv w]
puts $file "gate\tpin\tx um\ty um\tdistance um\ttap\ttap net\tbranch buffer\tdelay buffers\tenable net\tscan_en net\testimated shift earliest SS ps\tlatest SS ps\tearliest FF ps\tlatest FF ps\tearliest fall SS ps\tearliest fall FF ps"
foreach row $gate_rows {
  puts $file [join $row \t]
}
close $file

# the chosen feeds and their estimated shifts, which the finish compares with the extracted result
set file [open $change_dir/change_choice.tsv w]
puts $file "macro\tpin\ttap\tbranch buffer\tdelay buffers\testimated shifts, earliest and latest at SS and at FF, earliest fall at SS and at FF, ps"
dict for {unit entry} $units {
  lassign $feed_of($unit) tap branch_master buffers
  foreach {pin_name values} $estimate($unit) {
    puts $file [format "%s\t%s\t%s\t%s\t%s\t%s" $unit $pin_name $tap $branch_master [join $buffers ,] \
      [join [lmap value $values {format %.2f $value}] ,]]
  }
}
close $file

write_def $change_dir/change_unrouted.def
puts [join $lines \n]
set counts {}
foreach cell $change_cells {
  dict incr counts "[lindex $cell 2] [expr {[regexp {^(FILLER|DECAP)} [lindex $cell 1]] ? "fill" : "cells"}]"
}
puts "change 2: pass $change_pass, [llength $gate_rows] gates, [join [lmap {kind count} $counts {expr {"$count $kind"}}] {, }], [llength $changed] nets to route, [llength $removed_nets] nets removed"
