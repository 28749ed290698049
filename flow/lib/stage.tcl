# options that the layout tool in use adds to OpenROAD's commands, by step; tools/ names them
array set tool_options {}
if {[info exists ::env(LAYOUT_TOOL_OPTIONS)]} {
  source $::env(LAYOUT_TOOL_OPTIONS)
}

proc tool_option {step args} {
  global tool_options
  if {![info exists tool_options($step)]} {
    return {}
  }
  return [concat $tool_options($step) $args]
}

proc read_timing_libraries {} {
  global corners liberty threads

  set_thread_count $threads
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $liberty($corner) {
      read_liberty -corner $corner $file
    }
  }
}

proc open_netlist {netlist} {
  global tech_lef cell_lefs macro_lefs design

  read_timing_libraries
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
  read_verilog $netlist
  link_design $design
  apply_dont_use
}

proc open_stage {folder stage} {
  read_timing_libraries
  read_db $folder/$stage.odb
  apply_dont_use
}

# electrical repair with scan_en free, since under its case analysis the timer gives the nets of its tree almost no
# slew; a BUFx2 was left on 46 fF of that tree, where sign-off, which times the tree in both modes, read 322 ps
proc repair_electrical {} {
  global slew_margin
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports scan_en]
}

# whether any pin's slew comes within the repair margin of its limit, with scan_en free
proc slew_margin_missed {} {
  global slew_margin
  unset_case_analysis [get_ports scan_en]
  set missed [expr {[sta::max_slew_check_slack_limit] < $slew_margin / 100.0}]
  set_case_analysis 0 [get_ports scan_en]
  return $missed
}

proc apply_dont_use {} {
  global dont_use
  set_dont_use $dont_use
  if {[info exists ::dont_use_except]} {
    unset_dont_use $::dont_use_except
  }
}

proc load_constraints {sdc} {
  global rc_file clock_wire_layer signal_layers clock_layers

  read_sdc $sdc
  source $rc_file
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {folder stage} {
  file mkdir $folder
  write_db $folder/$stage.odb
  write_def $folder/$stage.def
}

proc driving_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# the register behind a net, through buffers and inverters
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver [[driving_pin $net] getInst]
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc database_units {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# parasitics of the routed wires for the timer, kept as a SPEF beside the stage's database
proc load_extracted_parasitics {folder stage} {
  global rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $folder/$stage.spef
  read_spef $folder/$stage.spef
}

proc count_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
