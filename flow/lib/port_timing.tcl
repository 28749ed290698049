# ports of a module of a Verilog netlist, each as {direction range name}
proc netlist_ports {file module} {
  set channel [open $file]
  set inside 0
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp "^\\s*module\\s+$module\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $channel
  if {[llength $ports] == 0} {
    error "no ports of $module in $file"
  }
  return $ports
}

# an input that the mode holds by case analysis, freed and launched by every clock, so that its own paths are timed
proc release_input {port} {
  unset_case_analysis $port
  foreach clock [all_clocks] {
    set_input_delay -clock $clock 0 $port -add_delay
  }
}

# ends of one search that start and end on the same clock, the worst for each clock
proc clocked_ends {args} {
  set kept {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {$launch in {"" NULL} || $capture in {"" NULL} || [get_name $launch] ne [get_name $capture]} continue
    lappend kept $end
  }
  return $kept
}

# setup and hold of each input, and clock-to-output of each output, by data edge at the port
# setup and hold come from the slack against the port's own delay, which gives them as constraints from the clock
# edge at the port, as a model holds them
proc port_arcs {} {
  set rows {}

  # inputs
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set found 0
    foreach edge {rise fall} {
      foreach {delay kind} {max setup min hold} {
        foreach end [clocked_ends -${edge}_from $port -path_delay $delay] {
          set clock [get_property $end endpoint_clock]
          set start [get_property [lindex [get_property $end points] 0] arrival]
          set slack [get_property $end slack]
          if {$kind eq "setup"} {
            set value [expr {[get_property $clock period] - $start - $slack}]
          } else {
            set value [expr {$start - $slack}]
          }
          lappend rows [list $kind $name [get_name $clock] $edge $value]
          set found 1
        }
      }
    }
    if {!$found} {
      lappend rows [list unclocked $name - - 0]
    }
  }

  # outputs
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set found 0
    foreach edge {rise fall} {
      foreach {delay kind} {max "output late" min "output early"} {
        foreach end [clocked_ends -${edge}_to $port -path_delay $delay] {
          set arrival [get_property [lindex [get_property $end points] end] arrival]
          lappend rows [list $kind $name [get_name [get_property $end endpoint_clock]] $edge $arrival]
          set found 1
        }
      }
    }
    if {!$found} {
      lappend rows [list unclocked $name - - 0]
    }
  }
  return $rows
}

# earliest and latest arrival of each clock edge at its sinks, with the latency held inside a model
proc insertion_delays {} {
  set rows {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable report [list report_clock_latency -clocks $clock -include_internal_latency -digits 3]
    foreach line [split $report \n] {
      if {[regexp {^\s*(rise|fall) -> (rise|fall)} $line -> from edge]} continue
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
        lappend rows [list "insertion early" $name $name $edge $early] [list "insertion late" $name $name $edge $late]
      }
    }
  }
  if {[llength $rows] != 4 * [llength [all_clocks]]} {
    error "the latency report gave [llength $rows] insertion delays for [llength [all_clocks]] clocks"
  }
  return $rows
}

# earliest and latest arrival of each clock edge at every register and memory clock pin, from the edge at the clock's
# port; the write clock of a memory counts too, which the latency report leaves out since it launches no output, and
# a clock gate's pin clocks no state
proc state_insertion_delays {} {
  set block [ord::get_db_block]
  set rows {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    set memories {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set instance [get_full_name [get_property $pin instance]]
      if {[[[$block findInst $instance] getMaster] isBlock]} {
        dict set memories $instance 1
      } else {
        lappend pins $pin
      }
    }
    foreach instance [dict keys $memories] {
      foreach pin [get_pins -of_objects [get_cells $instance]] {
        if {[get_property $pin is_clock]} {
          lappend pins $pin
        }
      }
    }
    set source [lindex [get_property $clock sources] 0]
    foreach edge {rise fall} {
      set early [lmap pin $pins {get_property $pin arrival_min_$edge}]
      set late [lmap pin $pins {get_property $pin arrival_max_$edge}]
      lappend rows \
        [list "insertion early" $name $name $edge \
          [expr {[tcl::mathfunc::min {*}$early] - [get_property $source arrival_min_$edge]}]] \
        [list "insertion late" $name $name $edge \
          [expr {[tcl::mathfunc::max {*}$late] - [get_property $source arrival_max_$edge]}]]
    }
  }
  return $rows
}

proc write_port_timing {file {insertion insertion_delays}} {
  set channel [open $file w]
  foreach row [concat [port_arcs] [$insertion]] {
    puts $channel [join [lreplace $row end end [format %.3f [lindex $row end]]] \t]
  }
  close $channel
}
