# the memory clock gates of revision 2: their places among the fill, their feeds from the clk tree, and the lists
# of what the change adds, removes and routes

set gate_cell ICGx8DC_ASAP7_75t_L
set gate_search_radius 10.0
set removed_fill {}
set change_cells {}

proc point_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc note_cell {name master action reason} {
  lappend ::change_cells [list $name $master $action $reason]
}

# the 14 macro clock pins, each with its macro, the gate of the patched RTL that drives it and that gate's output net
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [regsub {\.u_ram$} [$inst getName] {}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      switch -- $pin {
        clk {lappend pins [list $iterm $wrapper.u_clock_gate.u_cell $wrapper.ram_clk ce_in]}
        rclk {lappend pins [list $iterm $wrapper.u_read_gate.u_cell $wrapper.read_clk ren_in]}
        wclk {lappend pins [list $iterm $wrapper.u_write_gate.u_cell $wrapper.write_clk wen_in]}
      }
    }
  }
  if {[llength $pins] != 14} {
    error "found [llength $pins] macro clock pins, not 14"
  }
  return $pins
}

# fill cells by row, as {x_min x_max name} in database units, and the placement blockages around the macros
proc read_fill {} {
  global fill_rows placement_blockages
  array unset fill_rows
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend fill_rows([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
  }
  foreach y [array names fill_rows] {
    set fill_rows($y) [lsort -integer -index 0 $fill_rows($y)]
  }
  set placement_blockages {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend placement_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# the metal of routed signal nets on M1 and M2, by row, as spans {x_min x_max}: a new cell stands only where none
# lies over it, since the router holds those wires and a cell under them has no way to its pins
proc read_wiring {} {
  global wiring row_origin row_height
  array unset wiring
  set row [lindex [[ord::get_db_block] getRows] 0]
  set row_height [[$row getSite] getHeight]
  set row_origin [expr {[[$row getBBox] yMin] % $row_height}]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} continue
      set first [expr {([$shape yMin] - $row_origin) / $row_height}]
      set last [expr {([$shape yMax] - 1 - $row_origin) / $row_height}]
      for {set index $first} {$index <= $last} {incr index} {
        lappend wiring($index) [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}

proc blocked {x0 y0 x1 y1} {
  global wiring row_origin row_height
  foreach box $::placement_blockages {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  set index [expr {($y0 - $row_origin) / $row_height}]
  if {[info exists wiring($index)]} {
    foreach span $wiring($index) {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        return 1
      }
    }
  }
  return 0
}

# runs of abutting fill in the rows within a distance of a point, each as {y x_min x_max names}
proc fill_runs {x y radius} {
  global fill_rows
  set runs {}
  foreach row_y [array names fill_rows] {
    if {abs($row_y - $y) > $radius} continue
    set run {}
    foreach cell $fill_rows($row_y) {
      lassign $cell x0 x1 name
      if {$x1 < $x - $radius || $x0 > $x + $radius} continue
      if {$run ne "" && [lindex $run 2] == $x0} {
        lset run 2 $x1
        lset run 3 [concat [lindex $run 3] [list $name]]
      } else {
        if {$run ne ""} {
          lappend runs $run
        }
        set run [list $row_y $x0 $x1 [list $name]]
      }
    }
    if {$run ne ""} {
      lappend runs $run
    }
  }
  return $runs
}

# the place in a run of fill nearest a point for a cell of a width, on the run's sites and off the macros' halos;
# returns {distance x y} or an empty list
proc place_in_run {run width x y} {
  lassign $run row_y x0 x1
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set best {}
  for {set cell_x $x0} {$cell_x + $width <= $x1} {incr cell_x $site} {
    if {[blocked $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $height}]]} continue
    set distance [expr {abs($cell_x + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cell_x $row_y]
    }
  }
  return $best
}

# a new cell in the fill nearest a point: the fill that it covers is removed, and its gaps are filled again later;
# the search widens until a run fits; returns the distance in um from the point to the cell's centre
proc place_in_fill {inst x y} {
  global fill_rows gate_search_radius
  set width [[$inst getMaster] getWidth]
  set radius [database_units $gate_search_radius]
  set limit [database_units 100.0]
  set best {}
  while {$best eq "" && $radius <= $limit} {
    foreach run [fill_runs $x $y $radius] {
      set place [place_in_run $run $width $x $y]
      if {$place ne "" && ($best eq "" || [lindex $place 0] < [lindex $best 0])} {
        set best $place
      }
    }
    set radius [expr {$radius * 2}]
  }
  if {$best eq ""} {
    error "no run of fill fits [$inst getName] within 100 um"
  }
  lassign $best distance cell_x row_y

  # the fill under the cell
  set kept {}
  foreach cell $fill_rows($row_y) {
    lassign $cell x0 x1 name
    if {$x0 < $cell_x + $width && $x1 > $cell_x} {
      set fill [[ord::get_db_block] findInst $name]
      lappend ::removed_fill [list $name [[$fill getMaster] getName] [$inst getName]]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $cell
    }
  }
  set fill_rows($row_y) $kept

  set orient R0
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $row_y && [[$row getBBox] xMin] <= $cell_x && [[$row getBBox] xMax] >= $cell_x} {
      set orient [$row getOrient]
    }
  }
  $inst setOrient $orient
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus PLACED
  return [microns $distance]
}

# the nearest net of the scan_en tree that a buffer drives
proc nearest_scan_enable {x y} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set best {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set buffered [expr {[$net getBTerms] eq ""}]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
        if {$buffered} {
          lassign [point_of $iterm] px py
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
          }
        }
      }
    }
    set nets $next
  }
  return [lindex $best 1]
}

# a feed of a gate: near for the output of the old buffer at the macro, feed for the net into it, both on the macro's
# own branch, or branch for a new buffer beside the branch's first buffer, on the same tree net, which drives the
# gates over a branch of their own; then the buffers on the way to the gate's clock pin. The old buffers keep their
# inputs on their nets in every case
proc apply_feed {entry tap branch_master buffers} {
  set block [ord::get_db_block]
  dict with entry {
    foreach cell [concat $delays [list $branch]] {
      foreach pin {A Y} {
        [$cell findITerm $pin] disconnect
      }
    }
    foreach gate $gates {
      [$gate findITerm CLK] disconnect
    }
    switch -- $tap {
      near {
        set source $old_net
      }
      feed {
        set source $feed_net
      }
      branch {
        $branch swapMaster [[ord::get_db] findMaster $branch_master]
        [$branch findITerm A] connect $tree_net
        [$branch findITerm Y] connect $branch_net
        set source $branch_net
      }
    }
    set index 0
    foreach master $buffers {
      set delay [lindex $delays $index]
      $delay swapMaster [[ord::get_db] findMaster $master]
      [$delay findITerm A] connect $source
      set source [$block findNet [lindex $delay_nets $index]]
      [$delay findITerm Y] connect $source
      incr index
    }
    foreach gate $gates {
      [$gate findITerm CLK] connect $source
    }
  }
}

# a pin's earliest and latest arrival of clk's rising edge at SS and at FF, then the earliest of its falling edge at
# SS and at FF, which the block's insertion of that edge takes
proc corner_arrivals {pin} {
  set arrivals {}
  set falls {}
  foreach corner {SS FF} {
    set report [with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
      error "no rise of clk at $pin at $corner"
    }
    if {![regexp {\(clk v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $text - fall_early fall_late]} {
      error "no fall of clk at $pin at $corner"
    }
    lappend arrivals $early $late
    lappend falls $fall_early
  }
  return [concat $arrivals $falls]
}

# the block's earliest clock insertion of each edge at SS and at FF comes from a memory in both grades (revision 1's
# registers come 14 ps or more later), and the models hold it within 10 ps of revision 1's. From revision 1's arrivals at the
# memory pins, by name: for each edge and corner, the earliest arrival and the pin that has it
set insertion_entries {{rise SS 0} {rise FF 2} {fall SS 4} {fall FF 5}}

proc earliest_insertion {base} {
  set earliest {}
  foreach entry $::insertion_entries {
    lassign $entry edge corner index
    set best ""
    dict for {pin arrivals} $base {
      set value [lindex $arrivals $index]
      if {$best eq "" || $value < [lindex $best 1]} {
        set best [list $pin $value]
      }
    }
    dict set earliest $entry $best
  }
  return $earliest
}

# how far a pin's shifted arrivals take the block's earliest insertion from revision 1's: by the pin coming earlier
# than revision 1's earliest, or, for the pin that set it, by coming later; 0 where neither
proc insertion_offset {pin arrivals shifts earliest} {
  set worst 0.0
  foreach entry $::insertion_entries {
    lassign $entry edge corner index
    lassign [dict get $earliest $entry] setter value
    set moved [expr {[lindex $arrivals $index] + [lindex $shifts $index]}]
    set worst [expr {max($worst, $value - $moved)}]
    if {$pin eq $setter} {
      set worst [expr {max($worst, $moved - $value)}]
    }
  }
  return $worst
}

proc shifts_from {arrivals reference} {
  return [lmap value $arrivals base $reference {expr {$value - $base}}]
}

# a pin's shift at SS and at FF, each midway between its earliest and latest, as the skew takes a pin's arrival
proc arrival_offsets {shifts} {
  lassign $shifts early_ss late_ss early_ff late_ff
  return [list [expr {($early_ss + $late_ss) / 2.0}] [expr {($early_ff + $late_ff) / 2.0}]]
}

# the slew at a pin at one corner, from the timer's report
proc corner_slew {pin corner} {
  set text [with_output_to_variable report {report_slews -corner $corner $pin}]
  set slews {}
  foreach value [regexp -all -inline {\d+\.\d+} $report] {
    lappend slews $value
  }
  return [tcl::mathfunc::max {*}$slews]
}

# every signal net with its pins
proc net_pins {} {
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

# nets whose pins changed, and the base nets that the change removed
proc compare_net_pins {before} {
  set after [net_pins]
  set changed {}
  set removed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  dict for {name pins} $before {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  return [list [lsort $changed] [lsort $removed]]
}
