set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/reports.tcl
source $block_dir/../lib/flavours.tcl

open_stage $env(PNR_DIR) 1_floorplan
load_constraints $env(SDC)
set block [ord::get_db_block]

# channel mouths
# every wire of a bank pair leaves its channel through the band just outside it, where global routing overflowed,
# so global placement holds the cells there to a lower density; the limit is lifted again for legalizing, since the
# taps under it are fixed
set core [$block getCoreArea]
set middle [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set mouths {}
foreach region [$block getRegions] {
  if {![string match channel_* [$region getName]]} continue
  set box [lindex [$region getBoundaries] 0]
  set x0 [expr {[microns [$box xMin]] - $channel_margin}]
  set x1 [expr {[microns [$box xMax]] + $channel_margin}]
  if {[microns [$box yMin]] > $middle} {
    set y1 [expr {[microns [$box yMin]] - $macro_halo}]
    set y0 [expr {$y1 - $mouth_depth}]
  } else {
    set y0 [expr {[microns [$box yMax]] + $macro_halo}]
    set y1 [expr {$y0 + $mouth_depth}]
  }
  lappend mouths [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $mouth_density]
}

global_placement -timing_driven {*}[tool_option tree_estimate] -density $place_density
foreach mouth $mouths {
  odb::dbBlockage_destroy $mouth
}

# spare groups, in the gaps that global placement left, before the stitch and the tree take their flops
source $block_dir/spares.tcl

# scan chains by location
source $block_dir/scan_stitch.tcl

# a buffer at each input pin that meets logic, at the pin; the pins on the north and south edges stand over the
# macro rows, so their buffers go beside their loads instead of to the row ends
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] in {clk pclk}} continue
  set net [$port getNet]
  set logic 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$logic} continue
  set box [$port getBBox]
  if {[$box yMax] < [$core yMin] || [$box yMin] > [$core yMax]} {
    set location [list [microns [mean $xs]] [microns [mean $ys]]]
  } else {
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location $location -buffer_name input_buffer \
    -net_name input_net
}

# scan_en is held by case analysis in the functional constraints, so its tree is repaired with the port free
estimate_parasitics -placement
repair_electrical
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^spare_p?clk_\d+_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

save_stage $env(PNR_DIR) 2_place
report_stage $env(PNR_DIR) 2_place $report_corner
