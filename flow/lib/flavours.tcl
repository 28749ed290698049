proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# standard cells with a function, and how many of them are SLVT
proc flavour_counts {} {
  set cells 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr fast
    }
  }
  return [list $cells $fast]
}

proc slvt_share {} {
  lassign [flavour_counts] cells fast
  return [expr {double($fast) / $cells}]
}

proc worst_output_slack {inst} {
  set worst {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# SLVT cells go back to LVT, those with the most setup slack first, until the share is at most target.
# Slacks are read again after each batch, since cells on one path share its slack.
proc restore_lvt {target margin {batch 500}} {
  set db [ord::get_db]
  while {[slvt_share] > $target} {
    lassign [flavour_counts] cells fast
    set needed [expr {$fast - int(floor($target * $cells))}]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![string match *_SL [$master getName]] || [$inst isDoNotTouch]} continue
      set twin [$db findMaster [regsub {_SL$} [$master getName] _L]]
      if {$twin eq "NULL"} continue
      set slack [worst_output_slack $inst]
      if {$slack eq {} || $slack < $margin} continue
      lappend candidates [list $slack $inst $twin]
    }
    if {[llength $candidates] == 0} {
      break
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    foreach candidate [lrange $candidates 0 [expr {min($batch, $needed) - 1}]] {
      lassign $candidate slack inst twin
      $inst swapMaster $twin
    }
  }
  lassign [flavour_counts] cells fast
  puts [format "SLVT %d of %d cells, %.1f %% (target %.1f %%), worst setup slack %.1f ps" \
    $fast $cells [expr {100.0 * $fast / $cells}] [expr {100.0 * $target}] [worst_slack -max]]
}
