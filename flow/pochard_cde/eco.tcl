set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/reports.tcl
source $block_dir/../lib/flavours.tcl

open_stage $env(PNR_DIR) 5_route
set ::clock_tree_built 1
load_constraints $env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# where each cell stands and what each signal net joins, to find what a round changes
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

proc net_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[join [[$iterm getInst] getLocation] ,]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# what is left on the routed layout, with the parasitics that routing extracted; extracting here would drop the
# router's patches from the database that this stage writes
read_spef $env(PNR_DIR)/5_route.spef
lassign [report_timed_stage $env(PNR_DIR) 5_route_eco_start $report_corner $hold_corner] setup hold
drt::check_drc -output_file $env(PNR_DIR)/5_route_eco.drc.rpt
set markers [count_markers $env(PNR_DIR)/5_route_eco.drc.rpt]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps, %d router violations" $setup $hold $markers]

# one round of repair on the routed layout, when anything is left; hold is held to a floor above 0, since sign-off
# read it up to 2 ps worse than this extraction, and slew to the margin of the earlier repairs
set slew_missed [slew_margin_missed]
puts "slew within the repair margin of its limit: [expr {$slew_missed ? "no" : "yes"}]"
if {$setup < 0 || $hold < $eco_hold_floor || $markers > 0 || [slvt_share] > $slvt_limit || $slew_missed} {
  set cells_before [cell_states]
  set nets_before [net_states]

  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin {*}[tool_option small_repair]
  repair_timing -hold -hold_margin $hold_margin
  repair_electrical
  if {[slvt_share] > $slvt_limit} {
    restore_lvt $slvt_limit $lvt_margin
    repair_timing -setup {*}[tool_option small_repair]
  }

  # only new and resized cells move in legalizing
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # the wires of every net whose pins changed or moved are taken up and routed again
  set nets_after [net_states]
  set rerouted 0
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "ECO: $rerouted nets to route again"
  global_route -end_incremental

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set_thread_count $route_threads
  lassign [split $signal_layers -] bottom top
  detailed_route -output_drc $env(PNR_DIR)/6_eco.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -verbose 1
  set markers [detailed_route_num_drvs]
  set_thread_count $threads
}

set antennas [check_antennas -report_file $env(PNR_DIR)/6_eco.antenna.rpt]
puts "router violations $markers, antenna violations $antennas"
if {$markers > 0 || $antennas > 0} {
  save_stage $env(PNR_DIR) 6_eco_rejected
  error "the ECO left $markers router violations and $antennas antenna violations"
}
save_stage $env(PNR_DIR) 6_eco
load_extracted_parasitics $env(PNR_DIR) 6_eco
lassign [report_timed_stage $env(PNR_DIR) 6_eco $report_corner $hold_corner] setup hold

# the landing checks stop on negative slack, unless the pending list of sign-off carries the miss
if {$setup < 0 || $hold < 0} {
  set listed 0
  if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    set listed [regexp -line {^pochard_cde:slack} [read $pending]]
    close $pending
  }
  if {!$listed} {
    file delete $env(PNR_DIR)/6_eco.odb $env(PNR_DIR)/6_eco.def
    error [format "negative slack after the ECO: setup %.1f ps, hold %.1f ps, and no pending row lists it" $setup $hold]
  }
  puts [format "negative slack after the ECO, listed as pending: setup %.1f ps, hold %.1f ps" $setup $hold]
}
