set design pochard_cde
set threads 4
set outline column

# kit
set platform $env(FLOW_HOME)/platforms/asap7
set lib_folder $platform/lib/NLDM
set site asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macros {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set macro_lefs {}
set macro_liberty {}
foreach macro $macros {
  lappend macro_lefs $platform/lef/$macro.lef
  lappend macro_liberty $lib_folder/$macro.lib
}

# corners and flavours
# LVT is the base flavour and SLVT the fast one; RVT flops serve only as the memories' channel registers, and the
# macros have a typical view only
set corners {SS TT FF}
set report_corner SS
set flavours {LVT SLVT}
foreach corner $corners {
  set liberty($corner) {}
  foreach vt $flavours {
    lappend liberty($corner) \
      $lib_folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend liberty($corner) $lib_folder/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib {*}$macro_liberty
}

# DFFHQx4 and DFFLQx4 have no scan twin with Q, ICGs come only from the RTL, and RVT cells only from the swap of
# the channel registers
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG* *_ASAP7_75t_R}
set tap_cell TAPCELL_ASAP7_75t_L
set buffer_cell BUFx4_ASAP7_75t_L
set inverter_cell INVx2_ASAP7_75t_L

# parasitics
set rc_file $platform/setRC.tcl
set clock_wire_layer M5

# layers
set bottom_layer M1
set top_layer M7
set signal_layers M2-M7
set clock_layers M6-M7
set bus_pin_layer M7
set side_pin_layers {M4 M6}

# floorplan
set die_width 198.72
set die_height 149.04
set core_margin 0.54
set macro_halo 1.0
set channel_width 10.0
set macro_gap 0.2
set tap_distance 25.0
set bus_strip_height 2.16
set channel_margin 4.0
set mouth_depth 6.0
set mouth_density 50

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m5_macro_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.6}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# the register file draws about 9 mW on 8.36 by 28 um, the most of any macro for its area, so its grid is twice as dense
set m5_register_file_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.6}
set m6_register_file_strap {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
# each rail has an M7 strap every 4.8 um, since one strap a rail over the register file dropped 6% from the chip's feeds
set m7_strap {width 0.544 pitch 4.8 offset 5.76}
set m6_m7_cut_pitch 0.078

# pins
set pin_length 0.4
set shared_edge_band 0.1
set shared_edge_layers {M1 M2 M3 M4 M5 M6}
set pin_clearance 0.3
set corner_keepout 2.0

# scan
set scan_chains 16
set clk_chains 15
set chain_balance 0.05

# placement
set place_density 0.68
set band_density_limit 0.65

# spare cells
# a group of LVT cells at each grid point, each kind under a short name that the cells of a fix are looked up by
set spare_cells {
  sdf SDFHx1_ASAP7_75t_L 2
  inv INVx2_ASAP7_75t_L 2
  nand2 NAND2xp5_ASAP7_75t_L 2
  nor2 NOR2xp33_ASAP7_75t_L 2
  and2 AND2x2_ASAP7_75t_L 1
  or2 OR2x2_ASAP7_75t_L 1
  xor2 XOR2xp5_ASAP7_75t_L 1
  xnor2 XNOR2xp5_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  oai21 OAI21xp5_ASAP7_75t_L 1
  buf BUFx4f_ASAP7_75t_L 1
  hold HB1xp67_ASAP7_75t_L 2
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}
set spare_pitch 20.0
set spare_search 4.0

# clock tree
# the trunk, the tree and the macros' buffers are LVT, since an RVT tree misses the insertion limit
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_trunk_buffers 2
set clock_trunk_inset 4.0
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew_limit 40
set macro_clock_buffers {}
foreach size {2 3 4 5 6f 8 10 12 16f 24} {
  lappend macro_clock_buffers BUFx${size}_ASAP7_75t_L
}
# the clock gates at the leaves drive their clusters without a buffer, so they are the strongest, whose delay then
# stays under 35 ps at SS
set leaf_gate_cell ICGx8DC_ASAP7_75t_L
set leaf_gate_loads 16
set leaf_gate_span 15.0
set macro_feed_buffer BUFx4_ASAP7_75t_L
# a memory may be clocked ahead of its input registers by what the 60 ps skew limit leaves over the registers' own
# spread (about 15 ps) and the leaf gates' delay (about 30 ps) ahead of them; hold repair mends the rest
set macro_lead_limit 40
set macro_hold_margin 5

# repair
set setup_margin 10
set hold_margin 10
# slew is repaired to 15% under the Liberty limit, since routed wires on the scan_en tree took 31 pins up to 3% over it
set slew_margin 15
set hold_corner FF
set eco_hold_floor 5
set slvt_limit 0.28
set slvt_target 0.26
set lvt_margin 25

# routing
# a share of 0.10 of each layer is kept back for detailed routing, against the stock 0.25, since the tops and
# mouths of the south pin channels carry every wire of their bank pair and ran a track or two over capacity with more
# held back
set routing_adjustment 0.10
set route_setup_allowance 15
set route_threads 8
# a gap takes fill of its neighbours' flavour, so every flavour is listed
set fill_cells {}
foreach tag {L SL R} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$tag
  }
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set rcx_rules $platform/rcx_patterns.rules

# layout views
# the memories come as abstracts without a layout, so their cells stay empty in the GDS
set klayout_tech $platform/KLayout/asap7.lyt
set cell_gds [list \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds \
  $platform/gds/asap7sc7p5t_28_R_220121a.gds]
set empty_cells {^fake(ram|regfile)}
set physical_cells [concat $tap_cell $fill_cells]

# the row derivative changes what its outline needs
if {[info exists ::env(LAYOUT_OUTLINE)] && $::env(LAYOUT_OUTLINE) eq "row"} {
  source [file join [file dirname [file normalize [info script]]] setup_row.tcl]
}
