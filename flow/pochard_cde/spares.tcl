set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# boxes as {x0 y0 x1 y1} in microns
proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

# keep-outs: the macros with their halo, and the regions, which belong to their own cells
set macro_boxes {}
set west_end $core_x1
set east_end $core_x0
set north_row $core_y1
set south_row $core_y0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lappend macro_boxes [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] \
    [expr {$y1 + $macro_halo}]]
  set west_end [expr {min($west_end, $x0)}]
  if {[string match *bank* [$inst getName]]} {
    set east_end [expr {max($east_end, $x1)}]
    if {$y0 > ($core_y0 + $core_y1) / 2} {
      set north_row [expr {min($north_row, $y0)}]
    } else {
      set south_row [expr {max($south_row, $y1)}]
    }
  }
}
set region_boxes {}
foreach region [$block getRegions] {
  lappend region_boxes [$region getName] [box_microns [lindex [$region getBoundaries] 0]]
}

# occupancy after global placement, binned by cell centre; fixed cells count as full, since the legalizer
# cannot move them out of a group's way
set bin 2.0
array set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [box_microns [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set key [expr {int(($x0 + $x1) / 2 / $bin)}],[expr {int(($y0 + $y1) / 2 / $bin)}]
  lappend bins($key) [list $box [expr {[$inst isFixed] ? 10.0 : 1.0}]]
}

proc occupied {box} {
  global bin bins
  lassign $box x0 y0 x1 y1
  set sum 0.0
  for {set i [expr {int(($x0 - 2.0) / $bin)}]} {$i <= int(($x1 + 2.0) / $bin)} {incr i} {
    for {set j [expr {int(($y0 - 1.0) / $bin)}]} {$j <= int(($y1 + 1.0) / $bin)} {incr j} {
      if {![info exists bins($i,$j)]} continue
      foreach entry $bins($i,$j) {
        set sum [expr {$sum + [lindex $entry 1] * [overlap_area $box [lindex $entry 0]]}]
      }
    }
  }
  return $sum
}

# the group's cells in two rows, the flops first
set group_rows {{} {}}
set row_widths {0.0 0.0}
foreach {kind cell count} $spare_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spare cell $cell is not in the libraries"
  }
  for {set i 0} {$i < $count} {incr i} {
    set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
    lset group_rows $row end+1 [list ${kind}_$i $master]
    lset row_widths $row [expr {[lindex $row_widths $row] + [microns [$master getWidth]]}]
  }
}
set group_width [expr {ceil(max(0.0, [tcl::mathfunc::max {*}$row_widths]) / 0.054) * 0.054}]
set group_height [expr {2 * [microns $row_height]}]

# the gap nearest a point: the least occupied footprint within the search window, on the rows, clear of the
# keep-outs and inside the given region if any
proc find_gap {x y region reach_x reach_y} {
  global group_width group_height row_height core_x0 core_y0 core_x1 core_y1 macro_boxes region_boxes
  set pitch [microns $row_height]
  set best {}
  for {set dy [expr {-$reach_y}]} {$dy <= $reach_y} {set dy [expr {$dy + $pitch}]} {
    set y0 [expr {$core_y0 + round(($y + $dy - $group_height / 2 - $core_y0) / $pitch) * $pitch}]
    for {set dx [expr {-$reach_x}]} {$dx <= $reach_x} {set dx [expr {$dx + 0.216}]} {
      set x0 [expr {$core_x0 + round(($x + $dx - $group_width / 2 - $core_x0) / 0.054) * 0.054}]
      set box [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]
      if {$x0 < $core_x0 || $y0 < $core_y0 || [lindex $box 2] > $core_x1 || [lindex $box 3] > $core_y1} continue
      set clear 1
      foreach keep $macro_boxes {
        if {[boxes_overlap $box $keep]} {
          set clear 0
          break
        }
      }
      foreach {name keep} $region_boxes {
        if {$name eq $region} {
          lassign $keep rx0 ry0 rx1 ry1
          if {$x0 < $rx0 || $y0 < $ry0 || [lindex $box 2] > $rx1 || [lindex $box 3] > $ry1} {
            set clear 0
          }
        } elseif {[boxes_overlap $box $keep]} {
          set clear 0
        }
      }
      if {!$clear} continue
      set cost [expr {[occupied $box] + 0.01 * hypot($x0 + $group_width / 2 - $x, $y0 + $group_height / 2 - $y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $box]
      }
    }
  }
  if {$best eq {}} {
    error [format "no place for a spare group near %.1f %.1f" $x $y]
  }
  return [lindex $best 1]
}

# one group: its cells in the footprint, every gate input on one of its two ties, the flops with D low, scan enable
# on scan_en and the clock of the group; gates and ties are kept from repair, the flops stay free for the stitch and
# the tree
set scan_enable [[$block findBTerm scan_en] getNet]
proc add_group {index box clock region} {
  global block group_rows row_height scan_enable bins bin
  set name [format spare_%s_%02d $clock $index]
  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  lassign $box x0 y0
  set ties {}
  set cells {}
  foreach row {0 1} {
    set x [database_units $x0]
    set y [expr {[database_units $y0] + $row * $row_height}]
    foreach entry [lindex $group_rows $row] {
      lassign $entry kind master
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      lappend cells $inst
    }
  }
  set toggle 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match TIEHI* $master]} {
      [$inst findITerm H] connect $high
    } elseif {[string match TIELO* $master]} {
      [$inst findITerm L] connect $low
    } elseif {[string match SDF* $master]} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {$toggle ? $low : $high}]
          set toggle [expr {!$toggle}]
        }
      }
      $inst setDoNotTouch 1
    }
  }
  foreach inst $cells {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  if {$region ne {}} {
    set group [$block findGroup $region]
    foreach inst $cells {
      $group addInst $inst
    }
  }

  # the footprint is taken, so a second group at the same point looks elsewhere
  set key [expr {int(([lindex $box 0] + [lindex $box 2]) / 2 / $bin)}],[expr {int(([lindex $box 1] + [lindex $box 3]) / 2 / $bin)}]
  lappend bins($key) [list $box 10.0]
  return $name
}

# grid over the middle band and the pockets, at the ends of the die beyond the macro rows; the pockets take a
# second group, on clk in the west and on pclk in the east, where the APB side stands
set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_pitch))}]
set grid_rows [expr {max(1, round(($core_y1 - $core_y0) / $spare_pitch))}]
set column_pitch [expr {($core_x1 - $core_x0) / $columns}]
set row_pitch [expr {($core_y1 - $core_y0) / $grid_rows}]
set index 0
set placed {}
for {set j 0} {$j < $grid_rows} {incr j} {
  set y [expr {$core_y0 + ($j + 0.5) * $row_pitch}]
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $column_pitch}]
    set over 0
    foreach keep $macro_boxes {
      if {[boxes_overlap [list $x $y $x $y] $keep]} {
        set over 1
      }
    }
    foreach {name keep} $region_boxes {
      lassign $keep rx0 ry0 rx1 ry1
      if {[string match channel_* $name] && $x > $rx0 && $x < $rx1 && $y > $ry0 && $y < $ry1} {
        set over 1
      }
    }
    if {$over} continue
    set clocks clk
    if {$outline eq "row"} {
      # on the row's outline the pockets lie at mid-edge between the halves of the macro rows, the APB side in
      # the north one
      if {$y > $north_row} {
        set clocks {clk pclk}
      } elseif {$y < $south_row} {
        set clocks {clk clk}
      }
    } elseif {$x < $west_end} {
      set clocks {clk clk}
    } elseif {$x > $east_end} {
      set clocks {clk pclk}
    }
    # on the row's outline a point on the through-bus strip looks for its gap beside the strip
    set reach $spare_search
    if {$outline eq "row"} {
      foreach {name keep} $region_boxes {
        lassign $keep rx0 ry0 rx1 ry1
        if {$name eq "through_bus_strip" && $x > $rx0 && $x < $rx1 && $y > $ry0 && $y < $ry1} {
          set reach [expr {$spare_search + ($rx1 - $rx0) / 2 + $group_width / 2}]
        }
      }
    }
    foreach clock $clocks {
      set box [find_gap $x $y {} $reach $spare_search]
      lappend placed [add_group $index $box $clock {}] $clock $x $y
      incr index
    }
  }
}

# two groups in each pin channel, at a quarter and three quarters of its length, kept to the channel's middle so
# that the channel registers keep their reach to the macro pins
foreach {name keep} $region_boxes {
  if {![string match channel_* $name]} continue
  lassign $keep rx0 ry0 rx1 ry1
  foreach share {0.25 0.75} {
    set x [expr {($rx0 + $rx1) / 2}]
    set y [expr {$ry0 + $share * ($ry1 - $ry0)}]
    set box [find_gap $x $y $name 1.0 $spare_search]
    lappend placed [add_group $index $box clk $name] clk $x $y
    incr index
  }
}
set group_cells [llength [concat {*}$group_rows]]
puts "spare groups: $index of $group_cells cells, [llength [lsearch -all [lmap {name clock x y} $placed {set clock}] pclk]]\
  on pclk, [expr {$index * $group_cells}] cells in all"
