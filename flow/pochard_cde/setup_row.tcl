# outline turned a quarter: the seams are the west and east edges, and the bus crosses the band
set outline row
set die_width 149.04
set die_height 198.72

# pins
# the bus enters on the west edge and leaves on the east edge on M4 and M6; the other interfaces stand in the
# pockets of the north and south edges on M5 and M7
set bus_pin_layers {M4 M6}
set edge_pin_layers {M5 M7}
set bus_keepout 1.0
set pocket_pin_margin 1.5
set seam_layers {M1 M2 M3 M5 M7}
set seam_pin_layers {M4 M6}

# floorplan
# the grades' 10 um channel tops stood at up to 114% of the detailed router's capacity, so 90% needs at least
# 10 x 1.14 / 0.9 = 12.7 um; of the widths from there up, 13.608 um (252 sites) with the M7 straps at 1.968 um is
# the nearest at which no strap comes within 0.2 um of a macro grid's edge
set channel_width 13.608
set m7_strap {width 0.544 pitch 4.8 offset 1.968}
# an M7 strap that meets the edge of a macro grid puts the core grid's and the macro grid's M6-M7 vias together
set strap_edge_clearance 0.2
set bus_strip_width 5.4

# clock tree
# the clock enters at the north mid-edge and drops down the pocket to the band's centre; a memory gate's feed buffer
# drives a wire of up to 130 um to the gate, and one or two delay cells of one kind may stand ahead of it
set clock_trunk_inset 4.0
set macro_feed_buffer BUFx12_ASAP7_75t_L
set macro_delay_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L}

# repair
# the memory gates leave the memories short of lead at FF, so their inputs take hold cells at the channel tops,
# where the grades' channels already came near their routing capacity; the hold buffer HB1xp67 gives about twice a
# BUFx2's delay in the same area, so the row frees it for repair
set dont_use_except {HB1xp67_ASAP7_75t_L}

# the routed leads of the first whole layout came 2 to 26 ps longer than the clock stage's estimates, which put a
# phase bank 55 ps ahead and the skew over 60 ps, so the feeds are chosen for half the lead that the grades allow
set macro_lead_limit 20

# spare cells
# the pockets are 36.6 um wide, so a 20 um grid stands one column in each, 21 um from registers at their edges; at
# 18.5 um each pocket holds two columns
set spare_pitch 18.5
