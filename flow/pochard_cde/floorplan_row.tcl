set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/outline.tcl

if {$outline ne "row"} {
  error "floorplan_row.tcl needs the row outline (LAYOUT_OUTLINE=row)"
}

open_netlist $env(NETLIST)

# outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# macro rows
# each half of a row holds two banks face to face around their pin channel, MY to the west and R0 to the east, and
# a phase bank whose pins face the pocket at mid-edge; the halves start at the core's west and east edges and meet
# across the pocket. Macros that stand back to back keep macro_gap apart.
set rows {
  north {{spectrum_bank0 MY} {spectrum_bank1 R0} {phase_bank0 MY}}
        {{spectrum_bank3 R0} {spectrum_bank2 MY} {phase_bank1 R0}}
  south {{spectrum_bank4 MY} {spectrum_bank5 R0} {phase_bank2 MY}}
        {{spectrum_bank7 R0} {spectrum_bank6 MY} {phase_bank3 R0}}
}

set pin_grid 0.048
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
proc on_sites {x direction} {
  global site_width
  if {$direction > 0} {
    return [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  }
  return [expr {floor($x / $site_width + 1e-6) * $site_width}]
}

set pockets {}
foreach {row west east} $rows {
  set edges {}
  foreach half [list $west $east] direction {1 -1} {
    set x [expr {$direction > 0 ? $core_x0 : $core_x1}]
    set previous {}
    foreach entry $half {
      lassign $entry name orientation
      set macro [find_macro $name]
      set width [microns [[$macro getMaster] getWidth]]
      set height [microns [[$macro getMaster] getHeight]]
      # the gap before a macro is the channel where the pins of both face each other, else macro_gap
      if {$previous ne {}} {
        set pair [expr {[string match spectrum* $name] && [string match spectrum* $previous]}]
        set x [expr {$x + $direction * ($pair ? $channel_width : $macro_gap)}]
      }
      if {$direction > 0} {
        set x0 [on_sites $x 1]
        set x [expr {$x0 + $width}]
      } else {
        set x0 [on_sites [expr {$x - $width}] -1]
        set x $x0
      }
      if {$row eq "north"} {
        set y [expr {floor(($core_y1 - $height) / $pin_grid + 1e-6) * $pin_grid}]
      } else {
        set y [expr {ceil($core_y0 / $pin_grid - 1e-6) * $pin_grid}]
      }
      place_macro -macro_name [$macro getName] -location [list $x0 $y] -orientation $orientation -exact
      set previous $name
    }
    lappend edges $x
  }
  lassign $edges pocket_x0 pocket_x1
  dict set pockets $row [list $pocket_x0 $pocket_x1]
  puts [format "%s row: pocket %.2f to %.2f um, %.2f um wide" $row $pocket_x0 $pocket_x1 [expr {$pocket_x1 - $pocket_x0}]]
}

# register file at the band's north edge under phase bank 1, its pins facing west towards the pocket and the
# search; it moves east by sites where an M7 strap would fall on the edge of its macro grid
set figure_memory [find_macro figure_memory]
set above [[find_macro phase_bank1] getBBox]
set height [microns [[$figure_memory getMaster] getHeight]]
set width [microns [[$figure_memory getMaster] getWidth]]
set figure_y [expr {floor(([microns [$above yMin]] - $macro_gap - $height) / $pin_grid + 1e-6) * $pin_grid}]
set figure_x [microns [$above xMin]]

# M7 straps of both rails at a given offset of their centre lines, as {x0 x1} in microns
proc m7_spans {offset} {
  global m7_strap core_x0 core_x1
  set half [expr {[dict get $m7_strap width] / 2.0}]
  set pitch [dict get $m7_strap pitch]
  set spans {}
  for {set x [expr {$core_x0 + $offset}]} {$x < $core_x1} {set x [expr {$x + $pitch / 2.0}]} {
    lappend spans [list [expr {$x - $half}] [expr {$x + $half}]]
  }
  return $spans
}
proc strap_meets {spans edge} {
  global strap_edge_clearance
  foreach span $spans {
    if {$edge > [lindex $span 0] - $strap_edge_clearance && $edge < [lindex $span 1] + $strap_edge_clearance} {
      return 1
    }
  }
  return 0
}
set spans [m7_spans [dict get $m7_strap offset]]
while {[strap_meets $spans [expr {$figure_x - $macro_halo}]] || \
    [strap_meets $spans [expr {$figure_x + $width + $macro_halo}]]} {
  set figure_x [expr {$figure_x + $site_width}]
}
place_macro -macro_name [$figure_memory getName] -location [list $figure_x $figure_y] -orientation R0 -exact
puts [format "register file at %.3f %.3f um" $figure_x $figure_y]

# the channel width and the strap offset are chosen so that no strap meets the edge of any macro's grid
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach edge [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box xMax]] + $macro_halo}]] {
    if {$edge > $core_x0 && $edge < $core_x1 && [strap_meets $spans $edge]} {
      error [format "an M7 strap meets the grid edge of %s at x = %.3f um" [$inst getName] $edge]
    }
  }
}

# keep-outs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set region [list \
    [expr {max($core_x0, [microns [$box xMin]] - $macro_halo)}] \
    [expr {max($core_y0, [microns [$box yMin]] - $macro_halo)}] \
    [expr {min($core_x1, [microns [$box xMax]] + $macro_halo)}] \
    [expr {min($core_y1, [microns [$box yMax]] + $macro_halo)}]]
  create_blockage -region $region -inst [$inst getName]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the M7 straps run the full height at fixed x and are the supply pins, which the chip's M8 feeds
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]
add_pdn_stripe -grid core -layer M7 -width [dict get $m7_strap width] -pitch [dict get $m7_strap pitch] \
  -offset [dict get $m7_strap offset] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock M6-M7 cuts stand closer than the V6 spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# register file grid, denser than the other macros'
define_pdn_grid -name register_file -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid register_file -layer M5 -width [dict get $m5_register_file_strap width] \
  -spacing [dict get $m5_register_file_strap spacing] -pitch [dict get $m5_register_file_strap pitch] \
  -offset [dict get $m5_register_file_strap offset]
add_pdn_stripe -grid register_file -layer M6 -width [dict get $m6_register_file_strap width] \
  -spacing [dict get $m6_register_file_strap spacing] -pitch [dict get $m6_register_file_strap pitch] \
  -offset [dict get $m6_register_file_strap offset]
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}
add_pdn_connect -grid register_file -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# over the macros the M5 straps start from each macro's edge and stay clear of the ends of its M4 supply pins
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width [dict get $m5_macro_strap width] \
  -spacing [dict get $m5_macro_strap spacing] -pitch [dict get $m5_macro_strap pitch] \
  -offset [dict get $m5_macro_strap offset]
add_pdn_stripe -grid macros -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# middle band between the macro rows
set band_bottom $core_y0
set band_top $core_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getName] eq [$figure_memory getName]} continue
  set box [$inst getBBox]
  if {[microns [$box yMax]] < ($core_y0 + $core_y1) / 2} {
    set band_bottom [expr {max($band_bottom, [microns [$box yMax]] + $macro_halo)}]
  } else {
    set band_top [expr {min($band_top, [microns [$box yMin]] - $macro_halo)}]
  }
}
set bus_bottom [expr {$band_bottom + $bus_keepout}]
set bus_top [expr {[microns [[$figure_memory getBBox] yMin]] - $macro_halo - $bus_keepout}]
puts [format "band %.2f to %.2f um, bus pins %.2f to %.2f um" $band_bottom $band_top $bus_bottom $bus_top]

# tap-update bus, straight across on M4 and M6 with bit b at one y on both edges, below the register file
# the pins of both layers are spread evenly over the span, each layer on its own free tracks, and the bits take
# them from north to south
set bus_in [concat [bus_names tu_in_data 512] tu_in_valid]
set bus_out [concat [bus_names tu_out_data 512] tu_out_valid]
set layer_count [llength $bus_pin_layers]
set places {}
foreach layer $bus_pin_layers index [lsearch -all $bus_pin_layers *] {
  set count [expr {([llength $bus_in] + $layer_count - 1 - $index) / $layer_count}]
  foreach y [spread $count [free_tracks $layer $bus_bottom $bus_top]] {
    lappend places [list $y $layer]
  }
}
set places [lsort -integer -decreasing -index 0 $places]
set bus_places {}
foreach in $bus_in out $bus_out place $places {
  lassign $place y layer
  place_edge_pin $in $layer west [microns $y]
  place_edge_pin $out $layer east [microns $y]
  lappend bus_places $layer $y
}

# pins in a pocket of the north or south edge, spread from lo to hi over the edge layers in turn
proc place_pocket_pins {edge names lo hi} {
  global edge_pin_layers
  foreach layer $edge_pin_layers {
    set tracks($layer) [free_tracks $layer $lo $hi]
    set used($layer) {}
  }
  set step [expr {($hi - $lo) / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer [lindex $edge_pin_layers [expr {$index % [llength $edge_pin_layers]}]]
    set target [database_units [expr {$lo + ($index + 0.5) * $step}]]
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

# north pocket: the clocks at mid-edge, the APB inputs and half the scan ports to the west, the APB outputs, done,
# the resets and the other scan ports to the east
lassign [dict get $pockets north] north_x0 north_x1
set middle [expr {$die_width / 2.0}]
set apb_in [concat apb_psel apb_penable apb_pwrite [bus_names apb_paddr 12] [bus_names apb_pwdata 32]]
set apb_out [concat apb_pready apb_pslverr [bus_names apb_prdata 32] done]
set scan_west {}
set scan_east {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain < $scan_chains / 2} {
    lappend scan_west "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend scan_east "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set clock_pitch 1.5
place_pocket_pins north {clk pclk} [expr {$middle - $clock_pitch}] [expr {$middle + $clock_pitch}]
place_pocket_pins north [concat rst_n $scan_west $apb_in] [expr {$north_x0 + $pocket_pin_margin}] \
  [expr {$middle - $clock_pitch}]
place_pocket_pins north [concat $apb_out prst_n scan_en $scan_east] [expr {$middle + $clock_pitch}] \
  [expr {$north_x1 - $pocket_pin_margin}]

# south pocket: the sample tap to the west and the estimate to the east
lassign [dict get $pockets south] south_x0 south_x1
set sample_tap [concat smp_valid smp_first smp_ready [bus_names smp_data 160]]
set estimate [concat est_valid [bus_names est_index 16] [bus_names est_figure 40]]
place_pocket_pins south [concat $sample_tap $estimate] [expr {$south_x0 + $pocket_pin_margin}] \
  [expr {$south_x1 - $pocket_pin_margin}]

# seams
# the copies abut on the west and east edges, where only the bus pins reach the edge: a band along both edges
# keeps M1 to M3, M5 and M7 clear over its whole length, and M4 and M6 clear but for each bus pin and the tracks
# beside it; no strap reaches these edges, and a signal wire on M7 there would meet its neighbour's
set edge_band [database_units $shared_edge_band]
set width [database_units $die_width]
set height [database_units $die_height]
foreach layer $seam_layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbObstruction_create $block $tech_layer 0 0 $edge_band $height
  odb::dbObstruction_create $block $tech_layer [expr {$width - $edge_band}] 0 $width $height
}
foreach layer $seam_pin_layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [$tech_layer getPitchY]
  # the pieces of the band are wide metal, which must keep 72 nm from a pin of minimum width, so the opening reaches
  # two tracks from each pin's centre
  set opening [expr {2 * $pitch}]
  set pins {}
  foreach {pin_layer y} $bus_places {
    if {$pin_layer eq $layer} {
      lappend pins $y
    }
  }
  set pins [lsort -integer $pins]
  set from 0
  foreach y [concat $pins [expr {$height + $opening}]] {
    set to [expr {$y - $opening}]
    if {$to > $from} {
      odb::dbObstruction_create $block $tech_layer 0 $from $edge_band $to
      odb::dbObstruction_create $block $tech_layer [expr {$width - $edge_band}] $from $width $to
    }
    set from [expr {$y + $opening}]
  }
}

# scan twins
source $block_dir/scan_swap.tcl

# placement regions
# a region is closed to all cells but its own, so only the channel registers of each bank pair and the
# through-bus register are held in one
foreach pair {{spectrum_bank0 spectrum_bank1} {spectrum_bank2 spectrum_bank3} {spectrum_bank4 spectrum_bank5}
    {spectrum_bank6 spectrum_bank7}} {
  lassign $pair first second
  set first_box [[find_macro $first] getBBox]
  set second_box [[find_macro $second] getBBox]
  set x0 [expr {min([$first_box xMax], [$second_box xMax])}]
  set x1 [expr {max([$first_box xMin], [$second_box xMin])}]
  set channel [list [microns $x0] [microns [$first_box yMin]] [microns $x1] [microns [$first_box yMax]]]
  lassign [lsort [list $first $second]] west east
  add_region channel_${west}_$east [list $channel] [cells_matching "($first|$second)\[./\]"]
}

# the through-bus register as a strip at mid-width over the bus pins
set strip [list [expr {$middle - $bus_strip_width / 2}] $bus_bottom [expr {$middle + $bus_strip_width / 2}] $bus_top]
add_region through_bus_strip [list $strip] [cells_matching {^u_through_bus[./]}]

save_stage $env(PNR_DIR) 1_floorplan
report_design_area
