set folder $env(COLUMN_DIR)
set limit $env(LIMIT)
set corners $env(CORNERS)
set methods {model flat}

# rows
foreach method $methods {
  foreach corner $corners {
    set channel [open $folder/${method}_$corner.tsv]
    foreach line [split [string trim [read $channel]] \n] {
      lassign [split $line \t] kind check pin skew value
      if {$kind eq "bit"} {
        set bit($method,$corner,$check,$pin) $value
      } else {
        set bus($method,$corner,$check,$skew) $value
        set skews($skew) {}
      }
    }
    close $channel
  }
}
set skew_list [lsort -real [array names skews]]
if {0 ni $skew_list} {
  error "the sweep holds no zero skew"
}

proc worst_bit {method corner check} {
  global bit
  set worst {}
  foreach key [array names bit $method,$corner,$check,*] {
    if {$worst eq "" || $bit($key) < $bit($worst)} {
      set worst $key
    }
  }
  return [list [lindex [split $worst ,] end] $bit($worst)]
}

set faults {}
set lines {}
lappend lines "Through bus from copy 0 to copy 1, worst slack over its 513 bits in ps."
lappend lines "Skew is the clock arrival at copy 1 minus that at copy 0, in ps."
lappend lines ""
lappend lines [format "%-6s %-5s %6s %8s %8s %10s  %s" Corner Check Skew Models Flat Difference "Worst bit (flat)"]
foreach corner $corners {
  foreach check {setup hold} {
    lassign [worst_bit flat $corner $check] pin
    foreach skew $skew_list {
      set model $bus(model,$corner,$check,$skew)
      set flat $bus(flat,$corner,$check,$skew)
      set difference [expr {$model - $flat}]
      lappend lines [format "%-6s %-5s %6s %8.1f %8.1f %+10.1f  %s" $corner $check $skew $model $flat $difference \
        [expr {$skew == 0 ? [regsub {^u_copy1/} $pin {}] : ""}]]
      if {abs($difference) > $limit} {
        lappend faults "$corner $check at skew $skew: the models lie [format %+.1f $difference] ps from flat"
      }
      if {$skew == 0 && min($model, $flat) < 0} {
        lappend faults "$corner $check misses at zero skew"
      }
    }
  }
}

# bit by bit at zero skew
lappend lines ""
lappend lines "Largest difference on one bit at zero skew, models less flat:"
foreach corner $corners {
  foreach check {setup hold} {
    set largest {}
    foreach key [array names bit flat,$corner,$check,*] {
      set pin [lindex [split $key ,] end]
      set difference [expr {$bit(model,$corner,$check,$pin) - $bit($key)}]
      if {$largest eq "" || abs($difference) > abs([lindex $largest 1])} {
        set largest [list $pin $difference]
      }
    }
    lassign $largest pin difference
    lappend lines [format "  %s %s %+.1f ps at %s" $corner $check $difference [regsub {^u_copy1/} $pin {}]]
  }
}

# tolerated skew
# the skew moves only copy 1's clock, so setup slack grows and hold slack shrinks one for one with it
foreach method $methods {
  foreach corner $corners {
    foreach check {setup hold} {
      set sign [expr {$check eq "setup" ? 1 : -1}]
      foreach skew $skew_list {
        set expected [expr {$bus($method,$corner,$check,0) + $sign * $skew}]
        if {abs($bus($method,$corner,$check,$skew) - $expected) > 0.5} {
          lappend faults "$method $corner $check does not move one for one with the skew at $skew"
        }
      }
    }
  }
}
lappend lines ""
lappend lines "Skew that the column tolerates, from the zero-skew slack:"
foreach method $methods {
  set late [lindex [lsort -real [lmap corner $corners {set bus($method,$corner,hold,0)}]] 0]
  set early [lindex [lsort -real [lmap corner $corners {set bus($method,$corner,setup,0)}]] 0]
  set name [dict get {model models flat flat} $method]
  lappend lines [format "  %-6s copy 1 later by up to %.1f ps (hold), earlier by up to %.1f ps (setup)" $name $late $early]
}
foreach corner $corners {
  lappend lines [format "  flat at %s: later by up to %.1f ps, earlier by up to %.1f ps" $corner \
    $bus(flat,$corner,hold,0) $bus(flat,$corner,setup,0)]
}

lappend lines ""
if {[llength $faults] == 0} {
  lappend lines "Result: pass (models within $limit ps of flat, setup and hold met at zero skew)"
} else {
  lappend lines "Result: FAIL"
  foreach fault $faults {
    lappend lines "  $fault"
  }
}

set channel [open $folder/column.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $faults] > 0}]
