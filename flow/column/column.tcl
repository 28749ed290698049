# the through bus as copy 1 receives it
proc bus_pins {} {
  return [get_pins {u_copy1/tu_in_data[*] u_copy1/tu_in_valid}]
}

# worst slack of paths through some pins, on clk alone
proc worst_slack {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    set launch [get_name [get_property $end startpoint_clock]]
    set capture [get_name [get_property $end endpoint_clock]]
    if {$launch eq "clk" && $capture eq "clk"} {
      return [get_property $end slack]
    }
  }
  error "no path on clk through [llength $pins] pins"
}

# slack of each bit at zero skew, and the worst over the bus at each skew of copy 1's clock against copy 0's
# the skew goes on the later copy's clock port, as source latency, which no derate scales
proc write_column_slacks {file skews} {
  set channel [open $file w]
  foreach pin [bus_pins] {
    foreach {check delay} {setup max hold min} {
      puts $channel [join [list bit $check [get_full_name $pin] 0 [format %.3f [worst_slack $pin $delay]]] \t]
    }
  }
  foreach skew $skews {
    set_clock_latency -source [expr {max($skew, 0)}] [get_ports clk_1]
    set_clock_latency -source [expr {max(-$skew, 0)}] [get_ports clk_0]
    foreach {check delay} {setup max hold min} {
      puts $channel [join [list bus $check - $skew [format %.3f [worst_slack [bus_pins] $delay]]] \t]
    }
  }
  close $channel
}
