set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl

# one corner and one mode a session, with the layout's final parasitics
set corners [list $env(CORNER)]
open_stage $env(PNR_DIR) 6_final
set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(PNR_DIR)/6_final.spef
set block [ord::get_db_block]
set rows {}

proc figure {value} {
  return [expr {[string is double -strict $value] ? [format %.2f [expr {$value}]] : "none"}]
}

# worst paths
foreach check {max min} {
  set path [lindex [find_timing_paths -path_delay $check -sort_by_slack] 0]
  lappend rows [list worst $check [figure [get_property $path slack]] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}

# each memory: its clock pins' arrivals and slews, and the worst slack into its inputs and out of its outputs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend rows [list arrival [get_full_name $pin] [figure [get_property $pin arrival_max_rise]] \
        [figure [get_property $pin arrival_min_rise]]]
      lappend rows [list slew [get_full_name $pin] [figure [get_property $pin slew_max_rise]] macro]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach {kind pins} [list input $inputs output $outputs] {
    foreach check {max min} {
      set slacks {}
      foreach pin $pins {
        set slack [get_property $pin slack_$check]
        if {[string is double -strict $slack]} {
          lappend slacks $slack
        }
      }
      set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
      lappend rows [list ${kind}_$check $name [figure $worst]]
    }
  }
}

# the gates of revision 2: the setup and hold of their enables, and their pins' slews
foreach inst [$block getInsts] {
  if {![regexp {\.u_(clock|read|write)_gate\.u_cell$} [$inst getName]]} continue
  set name [$inst getName]
  foreach check {max min} {
    lappend rows [list enable_$check $name/ENA [figure [get_property [get_pins $name/ENA] slack_$check]]]
  }
  lappend rows [list arrival $name/CLK [figure [get_property [get_pins $name/CLK] arrival_max_rise]] \
    [figure [get_property [get_pins $name/CLK] arrival_min_rise]]]
  foreach pin {CLK GCLK} {
    lappend rows [list slew $name/$pin [figure [get_property [get_pins $name/$pin] slew_max_rise]] gate]
  }
}

# the register file's enables at the macro
foreach pin {ren_in wen_in} {
  foreach check {max min} {
    set name u_search.u_figure_memory.u_ram/$pin
    lappend rows [list enable_$check $name [figure [get_property [get_pins $name] slack_$check]]]
  }
}

set file [open $env(REPORT) w]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
