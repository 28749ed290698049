set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/outline.tcl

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
# each pair faces its pins into a channel between them, FN on the west side and N on the east, and
# neighbouring pairs stand back to back, macro_gap apart, since the supply pins and obstructions at the macros' edges
# break the spacing rules when they stand closer
set north_row {
  {spectrum_bank0 spectrum_bank1}
  {phase_bank0 phase_bank1}
  {spectrum_bank2 spectrum_bank3}
}
set south_row {
  {spectrum_bank4 spectrum_bank5}
  {phase_bank2 phase_bank3}
  {spectrum_bank6 spectrum_bank7}
}

# pins of the macros sit on the M4 tracks only if the origin is a multiple of this
set pin_grid 0.048
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

set row_width 0.0
foreach pair $north_row {
  foreach name $pair {
    set row_width [expr {$row_width + [microns [[[find_macro $name] getMaster] getWidth]]}]
  }
  set row_width [expr {$row_width + $channel_width}]
}
set row_width [expr {$row_width + $macro_gap * ([llength $north_row] - 1)}]
set pocket_width [expr {($core_x1 - $core_x0 - $row_width) / 2.0}]
puts "macro rows [format %.2f $row_width] um wide, end pockets [format %.2f $pocket_width] um"

foreach {row pairs} [list north $north_row south $south_row] {
  set x [expr {$core_x0 + $pocket_width}]
  foreach pair $pairs {
    foreach name $pair orientation {MY R0} {
      set macro [find_macro $name]
      set height [microns [[$macro getMaster] getHeight]]
      set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
      if {$row eq "north"} {
        set y [expr {floor(($core_y1 - $height) / $pin_grid + 1e-6) * $pin_grid}]
      } else {
        set y [expr {ceil($core_y0 / $pin_grid - 1e-6) * $pin_grid}]
      }
      place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
      set x [expr {$x + [microns [[$macro getMaster] getWidth]]}]
      if {$orientation eq "MY"} {
        set x [expr {$x + $channel_width}]
      } else {
        set x [expr {$x + $macro_gap}]
      }
    }
  }
}

# figure memory in the north-east pocket, back to back with the last bank, pins towards the sequencer
set figure_memory [find_macro figure_memory]
set neighbour [[find_macro spectrum_bank3] getBBox]
set height [microns [[$figure_memory getMaster] getHeight]]
set x [expr {ceil(([microns [$neighbour xMax]] + $macro_gap) / $site_width - 1e-6) * $site_width}]
set y [expr {floor(($core_y1 - $height) / $pin_grid + 1e-6) * $pin_grid}]
place_macro -macro_name [$figure_memory getName] -location [list $x $y] -orientation MY -exact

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

# the M7 straps run the full height at fixed x, so that abutted twins share them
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

# tap-update bus, straight down on M7 between the straps with bit b at one x on both edges
# the pins keep clear of the pin channels, whose tops carry every wire of their bank pair and overflowed in global
# routing where the bus crossed them too
set bus_in [concat [bus_names tu_in_data 512] tu_in_valid]
set bus_out [concat [bus_names tu_out_data 512] tu_out_valid]
set channels {}
foreach pair $north_row {
  lassign $pair west east
  lappend channels [list [expr {[microns [[[find_macro $west] getBBox] xMax]] - $channel_margin}] \
    [expr {[microns [[[find_macro $east] getBBox] xMin]] + $channel_margin}]]
}
set bus_tracks {}
foreach track [free_tracks $bus_pin_layer $corner_keepout [expr {$die_width - $corner_keepout}]] {
  set clear 1
  foreach channel $channels {
    if {[microns $track] > [lindex $channel 0] && [microns $track] < [lindex $channel 1]} {
      set clear 0
    }
  }
  if {$clear} {
    lappend bus_tracks $track
  }
}
set bus_x [spread [llength $bus_in] $bus_tracks]
foreach in $bus_in out $bus_out x $bus_x {
  place_edge_pin $in $bus_pin_layer north [microns $x]
  place_edge_pin $out $bus_pin_layer south [microns $x]
}

# west edge, the sample tap above the estimate output
set sample_tap [concat smp_valid smp_first smp_ready [lreverse [bus_names smp_data 160]]]
set estimate [concat est_valid [lreverse [bus_names est_index 16]] [lreverse [bus_names est_figure 40]]]
place_side_pins west [concat $sample_tap $estimate] $corner_keepout [expr {$die_height - $corner_keepout}]

# east edge, the clocks at mid-edge with the APB around them, and resets and scan further out
set middle [expr {$die_height / 2.0}]
set apb_in [concat apb_psel apb_penable apb_pwrite [bus_names apb_paddr 12] [bus_names apb_pwdata 32]]
set apb_out [concat apb_pready apb_pslverr [bus_names apb_prdata 32] done]
set apb_pitch 0.5
place_side_pins east {clk pclk} [expr {$middle - $apb_pitch}] [expr {$middle + $apb_pitch}]
set apb_top [expr {$middle + $apb_pitch * (1 + [llength $apb_in])}]
set apb_bottom [expr {$middle - $apb_pitch * (1 + [llength $apb_out])}]
place_side_pins east $apb_in [expr {$middle + $apb_pitch}] $apb_top
place_side_pins east $apb_out $apb_bottom [expr {$middle - $apb_pitch}]

set scan_upper {rst_n}
set scan_lower {prst_n scan_en}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain < $scan_chains / 2} {
    lappend scan_upper "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend scan_lower "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
place_side_pins east $scan_upper [expr {$apb_top + 2.0}] [expr {$die_height - $corner_keepout}]
place_side_pins east $scan_lower $corner_keepout [expr {$apb_bottom - 2.0}]

# shared edges
# the twins abut on the north and south edges, so the layers under the M7 pins and straps keep a band along those
# edges clear of wires, wider than their spacing rules; the router had taken the M4 track 36 nm from the edge
set edge_band [database_units $shared_edge_band]
set width [database_units $die_width]
set height [database_units $die_height]
foreach layer $shared_edge_layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbObstruction_create $block $tech_layer 0 0 $width $edge_band
  odb::dbObstruction_create $block $tech_layer 0 [expr {$height - $edge_band}] $width $height
}

# scan twins
source $block_dir/scan_swap.tcl

# placement regions
# a region is closed to all cells but its own, so only the channel registers of each bank pair and the
# through-bus register are held in one
foreach pair [concat $north_row $south_row] {
  lassign $pair west east
  set west_box [[find_macro $west] getBBox]
  set east_box [[find_macro $east] getBBox]
  set channel [list [microns [$west_box xMax]] [microns [$west_box yMin]] [microns [$east_box xMin]] [microns [$west_box yMax]]]
  add_region channel_${west}_$east [list $channel] [cells_matching "($west|$east)\[./\]"]
}

# the through-bus register as a strip across the middle of the band, under its pins
set band_bottom $core_y0
set band_top $core_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[microns [$box yMax]] < ($core_y0 + $core_y1) / 2} {
    set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
  } else {
    set band_top [expr {min($band_top, [microns [$box yMin]])}]
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]
set strip [list $core_x0 [expr {$band_middle - $bus_strip_height / 2}] $core_x1 [expr {$band_middle + $bus_strip_height / 2}]]
add_region through_bus_strip [list $strip] [cells_matching {^u_through_bus[./]}]

save_stage $env(PNR_DIR) 1_floorplan
report_design_area
