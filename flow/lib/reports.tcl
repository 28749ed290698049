proc instance_module {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return port
  }
  set parts [split [string range $pin_name 0 [expr {$slash - 1}]] ./]
  if {[llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  if {[llength $parts] == 2} {
    return [lindex $parts 0]
  }
  return top
}

proc report_timing_summary {folder stage corner} {
  set paths $folder/$stage.paths.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $paths

  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set slack [get_property $end slack]
    set total [expr {$total + $slack}]
    incr failing
    set key "[instance_module [get_full_name [get_property $end startpoint]]] -> [instance_module [get_full_name [get_property $end endpoint]]]"
    if {![info exists count($key)]} {
      set count($key) 0
      set worst_of($key) $slack
    }
    incr count($key)
    set worst_of($key) [expr {min($worst_of($key), $slack)}]
  }

  set lines [list "setup at $corner" \
    [format "worst slack %.1f ps" [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]] \
    [format "total negative slack %.1f ps over %d endpoints" $total $failing] \
    "" [format "%-60s %8s %10s" "start -> end" endpoints "worst ps"]]
  set rows {}
  foreach key [array names count] {
    lappend rows [list $key $count($key) $worst_of($key)]
  }
  foreach row [lsort -real -index 2 $rows] {
    lappend lines [format "%-60s %8d %10.1f" {*}$row]
  }
  return $lines
}

proc cell_area_in {box} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], [lindex $box 2]) - max([$cell xMin], [lindex $box 0])}]
    set dy [expr {min([$cell yMax], [lindex $box 3]) - max([$cell yMin], [lindex $box 1])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return $area
}

proc row_area_in {box} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set rect [$row getBBox]
    set dx [expr {min([$rect xMax], [lindex $box 2]) - max([$rect xMin], [lindex $box 0])}]
    set dy [expr {min([$rect yMax], [lindex $box 3]) - max([$rect yMin], [lindex $box 1])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return $area
}

# the band between the macro rows, its density, and the utilization of the whole core
proc report_density {} {
  global macro_halo band_density_limit
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set band_bottom [$core yMin]
  set band_top [$core yMax]
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$box dx]) * [$box dy]}]
      if {[$box yMax] < $middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
      } else {
        set band_top [expr {min($band_top, [$box yMin])}]
      }
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
    }
  }
  set halo [database_units $macro_halo]
  set band [list [$core xMin] [expr {$band_bottom + $halo}] [$core xMax] [expr {$band_top - $halo}]]
  set rows [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set south [list [$core xMin] [$core yMin] [$core xMax] [lindex $band 1]]
  set north [list [$core xMin] [lindex $band 3] [$core xMax] [$core yMax]]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set unit [expr {double([$block getDefUnits]) ** 2}]

  set band_density [expr {[cell_area_in $band] / [row_area_in $band]}]
  lassign [flavour_counts] cells fast
  return [list \
    [format "utilization %.1f %% (cells with taps %.0f um2 and macros %.0f um2 over a core of %.0f um2)" \
      [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {$cell_area / $unit}] \
      [expr {$macro_area / $unit}] [expr {$core_area / $unit}]] \
    [format "band between the macro rows, y %.2f to %.2f um: density %.1f %% (limit %.0f %% at placement)" \
      [microns [lindex $band 1]] [microns [lindex $band 3]] [expr {100 * $band_density}] [expr {100 * $band_density_limit}]] \
    [format "north row with its channels and pockets: density %.1f %%" [expr {100 * [cell_area_in $north] / [row_area_in $north]}]] \
    [format "south row with its channels and pockets: density %.1f %%" [expr {100 * [cell_area_in $south] / [row_area_in $south]}]] \
    [format "standard cells %d without taps and fill, SLVT %.1f %%" $cells [expr {100.0 * $fast / $cells}]]]
}

# buffers and widest fanout of the tree behind an input port
proc report_port_tree {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set widest 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
  }
  return [format "%s tree: %d buffers, at most %d loads a net" $port $buffers $widest]
}

proc report_stage {folder stage corner} {
  set lines [concat [report_density] [list [report_port_tree scan_en]] {""} \
    [report_timing_summary $folder $stage $corner]]
  set file [open $folder/$stage.summary.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# insertion at the registers of each clock, and how far each macro is clocked ahead of its input registers
proc report_clock_arrivals {} {
  set lines {}
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![[[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    set arrivals [lsort -real $arrivals]
    lappend lines [format "%s insertion %.1f to %.1f ps at %d registers, %.1f ps apart" [get_name $clock] \
      [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set registers {}
    set clock_pin {}
    foreach iterm [$inst getITerms] {
      if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        set clock_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set register [driving_register [$iterm getNet]]
        if {$register ne {}} {
          lappend registers [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
        }
      }
    }
    set macro [get_property $clock_pin arrival_max_rise]
    lappend lines [format "%-40s clocked %.1f ps ahead of its input registers" [$inst getName] [expr {[mean $registers] - $macro}]]
  }
  return $lines
}

proc report_hold {corner} {
  set failing [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
  return [list [format "hold at %s: worst slack %.1f ps, %d endpoints failing" $corner $worst [llength $failing]]]
}

# returns the worst setup slack at corner and the worst hold slack at hold_corner
proc report_timed_stage {folder stage corner hold_corner} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $hold_corner -sort_by_slack] 0] slack]
  set lines [concat [report_density] [report_clock_arrivals] [report_hold $hold_corner] {""} \
    [report_timing_summary $folder $stage $corner]]
  set file [open $folder/$stage.summary.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  return [list $setup $hold]
}

