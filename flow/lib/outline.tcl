proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# standard cells whose names match, that no region holds yet
proc cells_matching {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL" && [regexp -- $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc add_region {name boxes cells} {
  if {[llength $cells] == 0} {
    error "region $name has no cells"
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {database_units $value}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "region $name: [llength $cells] cells"
}

proc bus_names {bus width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# track centres of a layer between lo and hi (microns) that keep clear of its supply wires
proc free_tracks {layer lo hi} {
  global pin_clearance
  set block [ord::get_db_block]
  set tech_layer [[$block getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]

  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tech_layer} continue
        if {$vertical} {
          lappend blocked [list [$box xMin] [$box xMax]]
        } else {
          lappend blocked [list [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set clearance [database_units [expr {$pin_clearance + [microns [$tech_layer getWidth]]}]]
  set lo [database_units $lo]
  set hi [database_units $hi]
  set free {}
  foreach track $tracks {
    if {$track < $lo || $track > $hi} continue
    set clear 1
    foreach span $blocked {
      if {$track > [lindex $span 0] - $clearance && $track < [lindex $span 1] + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# count positions taken evenly from a sorted list
proc spread {count positions} {
  set available [llength $positions]
  if {$count > $available} {
    error "$count pins need more than the $available free tracks"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? $available / 2 : round($i * ($available - 1) / double($count - 1))}]
    lappend picked [lindex $positions $index]
  }
  return $picked
}

# a pin reaching in from the die edge, centred on a track position in microns
proc place_edge_pin {name layer edge position} {
  global die_width die_height pin_length
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set inset [expr {$pin_length / 2.0}]
  switch $edge {
    north { set centre [list $position [expr {$die_height - $inset}]] }
    south { set centre [list $position $inset] }
    west { set centre [list $inset $position] }
    east { set centre [list [expr {$die_width - $inset}] $position] }
  }
  if {$edge in {north south}} {
    set size [list $width $pin_length]
  } else {
    set size [list $pin_length $width]
  }
  place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
}

# pins along the west or east edge, spread from hi down to lo, alternating over the side layers
proc place_side_pins {edge names lo hi} {
  global side_pin_layers
  foreach layer $side_pin_layers {
    set tracks($layer) [free_tracks $layer $lo $hi]
    set used($layer) {}
  }

  set count [llength $names]
  set step [expr {($hi - $lo) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $side_pin_layers [expr {$index % [llength $side_pin_layers]}]]
    set target [database_units [expr {$hi - ($index + 0.5) * $step}]]
    set best {}
    foreach track $tracks($layer) {
      if {$track in $used($layer)} continue
      if {$best eq {} || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    if {$best eq {}} {
      error "no free $layer track left for $name on the $edge edge"
    }
    lappend used($layer) $best
    place_edge_pin $name $layer $edge [microns $best]
    incr index
  }
}
