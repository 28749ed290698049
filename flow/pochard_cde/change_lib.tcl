# spare gates of a metal-only change: a signal is {net polarity x y}, where polarity p means that the net carries the
# literal and n its complement, and the point is where the net is driven, in microns

set used_spares {}
set new_net_count 0
set repeat_distance 40.0

# a weak spare gate that drives a long net gets a BUFx4f of its own group first, and so does one whose output
# crosses to another group
set beside_distance 6.0
set hop_distance 15.0

# gate kinds by the polarity that they take and give, with the pins that carry the two inputs and the ties of the
# pins that are left
set gate_kinds {
  nand {in p out n spares {{nand2 {A B} {}}}}
  and  {in p out p spares {{and2 {A B} {}} {ao22 {A1 A2} {B1 low B2 low}}}}
  nor  {in n out p spares {{nor2 {A B} {}} {oai21 {A1 A2} {B high}}}}
  or   {in n out n spares {{or2 {A B} {}} {ao22 {A1 B1} {A2 high B2 high}}}}
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc instance_point {inst} {
  set box [$inst getBBox]
  return [list [expr {[microns [$box xMin]] / 2 + [microns [$box xMax]] / 2}] \
    [expr {[microns [$box yMin]] / 2 + [microns [$box yMax]] / 2}]]
}

proc bterm_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {[microns [$box xMin]] / 2 + [microns [$box xMax]] / 2}] \
    [expr {[microns [$box yMin]] / 2 + [microns [$box yMax]] / 2}]]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [instance_point [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [bterm_point [$bterm getName]]
  }
  error "net [$net getName] has no driver"
}

proc signal {net polarity} {
  return [list $net $polarity {*}[driver_point $net]]
}

# an input port is taken after its input buffer, since every port meets a buffer before any logic
proc port_signal {name polarity} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "input $name does not meet a single buffer"
  }
  return [signal [[[[lindex $loads 0] getInst] findITerm Y] getNet] $polarity]
}

proc flip {signal} {
  lassign $signal net polarity x y
  return [list $net [expr {$polarity eq "p" ? "n" : "p"}] $x $y]
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# every signal net with its pins, to find the nets that the change touches
proc signal_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc changed_nets {before} {
  set changed {}
  dict for {name pins} [signal_net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  dict for {name pins} $before {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      error "the change removed net $name"
    }
  }
  return [lsort $changed]
}

# free spares by kind: a gate whose output is open, a flop whose D is on its group's low tie
proc read_spare_groups {} {
  global spare_free spare_group
  array unset spare_free
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(p?clk)_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> clock number kind]} continue
    if {$kind in {tiehi tielo}} continue
    set group spare_${clock}_$number
    if {$kind eq "sdf"} {
      set free [expr {[[[$inst findITerm D] getNet] getName] eq "${group}_low"}]
    } else {
      set free [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
    }
    if {$free} {
      lappend spare_free($kind) [list $inst $clock $group {*}[instance_point $inst]]
    }
    set spare_group([$inst getName]) $group
  }
}

# the spares and their ties are dont_touch, which blocks every connection; it is lifted while the change is made
# and set again after it
proc hold_spares {touch} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_p?clk_\d+_} [$inst getName]]} {
      $inst setDoNotTouch $touch
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^spare_p?clk_\d+_(high|low)$} [$net getName]]} {
      $net setDoNotTouch $touch
    }
  }
}

# the nearest free spare of a kind, and of a clock for a flop; a gate is taken from a group of the logic's own clock
# where one stands within the penalty's distance of the nearest, so that the other clock's groups stay free for fixes
# of its own registers
set only_group {}
set preferred_clock {}
set other_clock_penalty 8.0

proc spare_cost {x y entry} {
  global preferred_clock other_clock_penalty
  lassign $entry inst clock group sx sy
  set cost [distance $x $y $sx $sy]
  if {$preferred_clock ne "" && $clock ne $preferred_clock} {
    set cost [expr {$cost + $other_clock_penalty}]
  }
  return $cost
}

proc take_spare {kind x y {clock {}}} {
  global spare_free only_group
  set best -1
  set best_distance 1e9
  set index -1
  foreach entry $spare_free($kind) {
    incr index
    lassign $entry inst spare_clock group sx sy
    if {$only_group ne "" && $group ne $only_group} continue
    if {($clock eq "" || $clock eq $spare_clock) && [spare_cost $x $y $entry] < $best_distance} {
      set best $index
      set best_distance [spare_cost $x $y $entry]
    }
  }
  if {$best < 0} {
    error "no free spare $kind left"
  }
  set inst [lindex $spare_free($kind) $best 0]
  set spare_free($kind) [lreplace $spare_free($kind) $best $best]
  return $inst
}

# the distance to the nearest free spare of a kind, without taking it
proc spare_distance {kind x y} {
  global spare_free only_group
  set best 1e9
  foreach entry $spare_free($kind) {
    lassign $entry inst clock group sx sy
    if {$only_group ne "" && $group ne $only_group} continue
    set best [expr {min($best, [spare_cost $x $y $entry])}]
  }
  return $best
}

proc note_use {inst signal} {
  global used_spares spare_group
  lappend ::used_spares [list [$inst getName] [[$inst getMaster] getName] $spare_group([$inst getName]) $signal]
}

proc note_disconnected {iterm} {
  lappend ::disconnected "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName]"
}

proc new_net {name} {
  incr ::new_net_count
  return [odb::dbNet_create [ord::get_db_block] eco1_${name}_$::new_net_count]
}

proc tie_net {inst level} {
  global spare_group
  return [[ord::get_db_block] findNet $spare_group([$inst getName])_$level]
}

# the nearest spare gate of one of the functions, on two input signals; the inverting gates come first where they
# stand within a few microns of the nearest, being faster; returns the output signal
set inverting_preference 3.0

proc place_gate {functions inputs x y name} {
  global gate_kinds inverting_preference
  set best {}
  set best_distance 1e9
  foreach function $functions {
    set inverting [expr {[dict get $gate_kinds $function in] ne [dict get $gate_kinds $function out]}]
    foreach kind [dict get $gate_kinds $function spares] {
      set spare_kind [lindex $kind 0]
      if {![info exists ::spare_free($spare_kind)] || $::spare_free($spare_kind) eq ""} continue
      set nearest [spare_distance $spare_kind $x $y]
      if {$nearest >= 1e9} continue
      set here [expr {$nearest - ($inverting ? $inverting_preference : 0.0)}]
      if {$here < $best_distance - 0.1} {
        set best [list $function $kind]
        set best_distance $here
      }
    }
  }
  if {$best eq ""} {
    error "no free spare for $functions"
  }
  lassign $best function kind
  lassign $kind spare_kind pins ties
  set inst [take_spare $spare_kind $x $y]

  # an input from another group comes through a repeater beside its weak driver
  lassign [instance_point $inst] gate_x gate_y
  foreach pin $pins input $inputs {
    if {[distance {*}[lrange $input 2 3] $gate_x $gate_y] > $::hop_distance} {
      set input [repeat_signal $input $gate_x $gate_y ${name}_hop]
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [lindex $input 0]
  }
  foreach {pin level} $ties {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [tie_net $inst $level]
  }
  set net [new_net $name]
  [$inst findITerm Y] connect $net
  note_use $inst [$net getName]
  return [list $net [dict get $gate_kinds $function out] {*}[instance_point $inst]]
}

proc invert {signal name} {
  lassign $signal net polarity x y
  set inst [take_spare inv $x $y]
  set iterm [$inst findITerm A]
  $iterm disconnect
  $iterm connect $net
  set out [new_net $name]
  [$inst findITerm Y] connect $out
  note_use $inst [$out getName]
  return [list $out [expr {$polarity eq "p" ? "n" : "p"}] {*}[instance_point $inst]]
}

# the AND of the signals' literals, given as the net's value (want p) or its complement (want n); pairs of the same
# polarity are joined level by level, nearest first, on the nearest spare gate that takes that polarity
proc and_tree {signals name want {target {}}} {
  global gate_kinds
  set level $signals
  while {[llength $level] > 1} {
    set pairs {}
    foreach polarity {p n} {
      set group {}
      foreach signal $level {
        if {[lindex $signal 1] eq $polarity} {
          lappend group $signal
        }
      }
      while {[llength $group] > 1} {
        set best {}
        set best_distance 1e9
        for {set i 0} {$i < [llength $group]} {incr i} {
          for {set j [expr {$i + 1}]} {$j < [llength $group]} {incr j} {
            lassign [lindex $group $i] - - xi yi
            lassign [lindex $group $j] - - xj yj
            if {[distance $xi $yi $xj $yj] < $best_distance} {
              set best [list $i $j]
              set best_distance [distance $xi $yi $xj $yj]
            }
          }
        }
        lassign $best i j
        lappend pairs [list [lindex $group $i] [lindex $group $j]]
        set group [lreplace [lreplace $group $j $j] $i $i]
      }
      set leftover($polarity) $group
    }
    if {$pairs eq ""} {
      # one signal of each polarity: the one nearer the other's driver is inverted
      set level [list [lindex $level 0] [invert [lindex $level 1] ${name}_inverted]]
      continue
    }
    set next [concat $leftover(p) $leftover(n)]
    set last [expr {[llength $pairs] == 1 && [llength $next] == 0}]
    foreach pair $pairs {
      lassign $pair a b
      set polarity [lindex $a 1]
      set x [expr {([lindex $a 2] + [lindex $b 2]) / 2}]
      set y [expr {([lindex $a 3] + [lindex $b 3]) / 2}]
      if {$last && $target ne ""} {
        lassign $target x y
      }

      # an inverting gate where the output polarity is free, else the one that gives the polarity needed
      if {$polarity eq "p"} {
        set choices {nand and}
      } else {
        set choices {nor or}
      }
      if {$last} {
        set wanted $want
      } elseif {[llength $next] == 1 && [llength $pairs] == 1} {
        set wanted [lindex $next 0 1]
      } else {
        set wanted {}
      }
      set functions {}
      foreach choice $choices {
        if {$wanted ne "" && [dict get $gate_kinds $choice out] ne $wanted} continue
        lappend functions $choice
      }
      lappend next [place_gate $functions [list $a $b] $x $y $name]
    }
    set level $next
  }
  set result [lindex $level 0]
  if {$want ne "" && [lindex $result 1] ne $want} {
    set result [invert $result $name]
  }
  return $result
}

# a wide AND: the signals are shared out among the groups nearest them, a few to each group, whose gates join them
# over short wires, and the groups' results are then joined across groups
set cluster_size 6

proc group_point {group} {
  global spare_free
  foreach kind [array names spare_free] {
    foreach entry $spare_free($kind) {
      lassign $entry inst clock entry_group x y
      if {$entry_group eq $group} {
        return [list $x $y]
      }
    }
  }
  return {}
}

# a group that still holds both NAND2s, both NOR2s, the AND2 and the AO22 can join six signals alone
proc full_groups {} {
  global spare_free
  set counts {}
  foreach kind {nand2 nor2 and2 ao22} {
    foreach entry $spare_free($kind) {
      dict incr counts [lindex $entry 2],$kind
    }
  }
  set groups {}
  foreach key [dict keys $counts *,ao22] {
    set group [lindex [split $key ,] 0]
    if {[dict exists $counts $group,nand2] && [dict get $counts $group,nand2] >= 2 && [dict exists $counts $group,nor2]
        && [dict get $counts $group,nor2] >= 2 && [dict exists $counts $group,and2]} {
      lappend groups $group
    }
  }
  return $groups
}

proc clustered_and_tree {signals name want} {
  global cluster_size only_group
  set results {}
  while {[llength $signals] > 0} {
    set x 0.0
    set y 0.0
    foreach signal $signals {
      set x [expr {$x + [lindex $signal 2] / [llength $signals]}]
      set y [expr {$y + [lindex $signal 3] / [llength $signals]}]
    }

    # the full group nearest the signals that are left, and the signals nearest it
    set best {}
    set best_distance 1e9
    foreach group [full_groups] {
      lassign [group_point $group] gx gy
      set cost [distance $x $y $gx $gy]
      if {$::preferred_clock ne "" && ![string match spare_${::preferred_clock}_* $group]} {
        set cost [expr {$cost + $::other_clock_penalty}]
      }
      if {$cost < $best_distance} {
        set best $group
        set best_distance $cost
      }
    }
    if {$best eq ""} {
      error "no full spare group left for $name"
    }
    lassign [group_point $best] gx gy
    set ranked {}
    foreach signal $signals {
      lappend ranked [list [distance $gx $gy [lindex $signal 2] [lindex $signal 3]] $signal]
    }
    set ranked [lsort -real -index 0 $ranked]
    set count [expr {min($cluster_size, [llength $signals])}]
    if {[llength $signals] - $count == 1} {
      incr count -1
    }
    set cluster {}
    foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
      lappend cluster [lindex $entry 1]
    }
    set signals {}
    foreach entry [lrange $ranked $count end] {
      lappend signals [lindex $entry 1]
    }
    set only_group $best
    lappend results [and_tree $cluster $name {} [list $gx $gy]]
    set only_group {}
  }
  return [and_tree $results $name $want]
}

# a net carried toward a point through spare BUFx4f repeaters, while the point lies farther than the repeat
# distance; returns the last net
proc repeat_toward {net sink_x sink_y name} {
  global repeat_distance beside_distance spare_free
  lassign [driver_point $net] x y
  set first 1
  while {[distance $x $y $sink_x $sink_y] > $repeat_distance} {
    set best -1
    set best_left [distance $x $y $sink_x $sink_y]
    set index 0
    foreach entry $spare_free(buf) {
      lassign $entry inst clock group bx by
      set left [distance $bx $by $sink_x $sink_y]
      if {$first && [distance $x $y $bx $by] <= $beside_distance} {
        set best $index
        break
      }
      if {[distance $x $y $bx $by] <= $repeat_distance && $left < $best_left - 5.0} {
        set best $index
        set best_left $left
      }
      incr index
    }
    set first 0
    if {$best < 0} break
    set inst [lindex $spare_free(buf) $best 0]
    set spare_free(buf) [lreplace $spare_free(buf) $best $best]
    set iterm [$inst findITerm A]
    $iterm disconnect
    $iterm connect $net
    set net [new_net ${name}_repeated]
    [$inst findITerm Y] connect $net
    note_use $inst [$net getName]
    lassign [instance_point $inst] x y
  }
  return $net
}

proc repeat_signal {signal x y name} {
  lassign $signal net polarity
  set net [repeat_toward $net $x $y $name]
  return [list $net $polarity {*}[driver_point $net]]
}

# a net to a sink pin, repeated on the way
proc buffered_connect {net sink name} {
  set net [repeat_toward $net {*}[instance_point [$sink getInst]] $name]
  $sink disconnect
  $sink connect $net
  return $net
}

# every input of a used spare must have left its tie, but for the pins that its function ties
proc cut_ties {} {
  global gate_kinds
  set block [ord::get_db_block]
  foreach use $::used_spares {
    set inst [$block findInst [lindex $use 0]]
    set ties 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[regexp {^spare_p?clk_\d+_(high|low)$} [[$iterm getNet] getName]]} {
        incr ties
      }
    }
    lappend ::tie_counts [list [lindex $use 0] $ties]
  }
}

proc write_change_lists {folder changed} {
  file mkdir $folder
  set file [open $folder/change_spares.csv w]
  puts $file "instance,master,group,signal,inputs left on ties"
  foreach use $::used_spares count $::tie_counts {
    puts $file [join [concat $use [lindex $count 1]] ,]
  }
  close $file
  set file [open $folder/change_spare_names.txt w]
  foreach use $::used_spares {
    puts $file [lindex $use 0]
  }
  close $file
  set file [open $folder/change_nets.txt w]
  foreach name $changed {
    puts $file $name
  }
  close $file
  if {[info exists ::disconnected]} {
    set file [open $folder/change_disconnected.txt w]
    puts $file [join $::disconnected \n]
    close $file
  }
}
