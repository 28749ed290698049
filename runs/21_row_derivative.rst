Row derivative
==============

The row derivative ``pochard_cde_row`` was laid out from revision 2's sources on the outline turned a quarter
(149.04 x 198.72 um) and signed off at the 1,350 MHz grade's limits. Its floorplan, grid, seams and clock are in the
specification's section "Row derivative". This record gives the runs that decided them, in order, on the flow of
commits 4dad8d1 to 2d329bf. Each layout took 4 to 6 minutes from floorplan to GDS on 4 threads (8 in detailed
routing), and each whole sign-off about 32 minutes.

Floorplan and strap offset
--------------------------

The first floorplan with 12.96 um pin channels stopped in the script's own check: every M7 strap offset put a strap on
the edge of a macro grid somewhere, which broke V6 spacing in the grades (run record "Global and detailed routing").
The channel width and the offset were then searched together from 12.7 um up (the width that the grades' channel tops
need for 90% of the router's capacity): 13.608 um with the straps' centre lines at 1.968 um from the core's west edge
is the first pair that keeps every strap 0.2 um or more from every grid edge. The pockets came out 36.62 um wide.

Global route: the memory gates' hold cells at the channel tops
--------------------------------------------------------------

The first global route overflowed one gcell edge, M3 at the top of the south-west pin channel::

    violation type: Vertical congestion
    comment: capacity:22 usage:23 congestion:1
    bbox = (27.3600, 42.1800) - (27.9300, 42.7500) on Layer -

The clock stage had put 3,629 hold cells into the layout, 360 of them in the four pin channels; its first hold round
found 334 endpoints, where the grades' found 7. Each memory sits behind its ``ICGx8DC``, whose own delay is about 55 ps at FF,
and no feed within the lead limit gives every memory its hold, so hold repair pads its inputs at the channel tops.
``HB1xp67``, which the grades keep from repair, gives about twice a ``BUFx2``'s delay in the same area. With it freed
for the row's repair, the clock stage placed 3,102 hold cells and the global route had no overflow (setup +19.0 ps,
hold +10.0 ps after its repair).

Detailed route: the seam band against the bus pins
--------------------------------------------------

The first detailed route ended with 1,028 markers, all M4 metal spacing between a bus pin and the seam band's
obstruction::

    violation type: Metal Spacing
        srcs: net:tu_in_valid obstruction:
        bbox = (0.0000, 44.5320) - (0.1000, 44.5920) on Layer M4

The band's pieces between the pin openings are at least 0.025 um wide, which the technology's spacing table takes as
wide metal needing 72 nm to a minimum-width wire, and openings of 1.5 track pitches from each pin's centre left 60 nm.
The openings now reach two pitches, and the band covers M7 too, since no shape of a copy needs M7 at a west or east
edge. The next route had 0 violations.

Memory feeds and skew
---------------------

The first routed layout missed the skew over registers and memories (84.5 ps at SS against 60): phase banks 0 and 1
and the register file stood 52 to 78 ps ahead of their registers, where the clock stage had chosen 33 to 38 ps. Their
feeds were ``BUFx2`` cells driving about 125 um of wire to the gate, whose delay the placement's estimate did not
follow once routed, and the gates' inputs saw up to 147 ps of slew at SS. The feed buffer now keeps one strong size
(``BUFx12``) for the long wire, and up to two delay cells beside the feed's driver fill the lead between the tree's
levels. A second run showed the feed buffers left at the place of the last feed tried, not the one chosen (skew
98.7 ps); with that mended the skew was 60.3 ps, the routed leads 2 to 26 ps longer than their estimates. The feeds
are now chosen for 20 ps of lead, half the grades' 40 ps.

=====================================  ==============  ==============  ==============  ==============
Layout                                 skew regs and   spread, every   leads at SS     gate input
                                       mems at SS      clock pin                       slew at SS
=====================================  ==============  ==============  ==============  ==============
feeds of any size                      84.5 ps         128.3 ps        8.3 to 77.8     up to 146.8
strong feed, buffers misplaced         98.7 ps         135.7 ps        -40.1 to 51.8   up to 90.8
strong feed, lead limit 40 ps          60.3 ps         97.1 ps         5.0 to 54.6     .
strong feed, lead limit 20 ps          42.6 ps         79.5 ps         4.6 to 40.2     .
final, spare grid of 18.5 um           44.2 ps         81.6 ps         -0.3 to 37.6    up to 55.0
=====================================  ==============  ==============  ==============  ==============

Bus layers and M6 pitch
-----------------------

``make bus-congestion-row`` read the final global route's guides over the bus pins' span::

    M4: 1699 free tracks over the band, 794 bus nets with guides on it, 731 guides on average and 953 at most across a vertical cut
    M4: gcell usage mean 51%, 99th percentile 88%, highest 118%, 28 gcells over
    M6: 1081 free tracks over the band, 515 bus nets with guides on it, 426 guides on average and 535 at most across a vertical cut
    M6: gcell usage mean 49%, 99th percentile 88%, highest 118%, 22 gcells over

The gcells over count against each gcell's own tracks, not the router's edge capacity, on which nothing overflowed.
Both layers carry the band alike at the even split and the grades' M6 pitch of 5.4 um, so neither was changed.

Spare groups in the pockets
---------------------------

The whole sign-off of the layout with the 20 ps lead limit (sign-off 1 of the row) passed every check but the
record, which a first run cannot pass: setup +42.0 ps, hold +5.7 ps, IR 1.41%, 137.76 mW at the sweep. The project's
spare check then failed on it: 21 registers of the north pocket stood up to 21.3 um from a full ``clk`` group
(``u_search.held_figure[23]`` at 90.9, 174.3 um), since a 20 um grid stands one column at mid-pocket in a pocket
36.6 um wide. At 18.5 um each pocket holds two columns: 80 groups, 4 on ``pclk``, the farthest register 14.6 um from
a full group of its clock.

Sign-off
--------

``signoff run signoff/pochard_cde_row.toml --record`` on the final layout (sign-off 2 of the row)::

    PASS  slack        36 of 36 items passed, 252 s
    PASS  drc          3 of 3 items passed, 1242 s
            note: 41044 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1738 s
    SIGNOFF PASS pochard_cde_row: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ===============  ===============
Figure                             sign-off 1       sign-off 2
=================================  ===============  ===============
setup at SS, func                  +42.0 ps         +56.4 ps
hold at FF                         +5.7 ps          +8.5 ps
setup at SS, shift                 .                +474.3 ps
clock-pin slew at TT               22.7 ps          26.3 ps
port registers from their mean     11.5 ps          8.8 ps
IR drop, VDD and VSS               1.41%, .         1.41%, 1.35%
power at the sweep, TT             137.76 mW        137.87 mW
cells, cell area                   70,415, 11,376   71,244, 11,455
utilization                        64.1%            64.4%
=================================  ===============  ===============

The own checks on the same layout all passed: ``make check-clock-row`` (insertion 200.1 to 277.3 ps at SS), ``make
check-cells-row`` (SLVT 5.0%), ``make check-floorplan-row`` (106 of 106), ``make check-spares-row`` (50 of 50),
``make scan-sim-row`` (16 chains), ``make xprop-sim-row`` and ``make xprop-sim-netlist-row``, ``make check-models-row``
(36 of 36, 0.8 ps at worst), ``make idle-power-row`` (15.81 mW, no macro clock edge in idle), ``make equiv-final-row``
(equivalent in both steps), ``make check-row-row``, ``make row-drc-row`` and ``make row-timing-row`` (the eastern copy
up to 65 ps later or 342 ps earlier than its neighbour, flat and models within 0.5 ps).

Worst paths
-----------

``make worst-paths-row`` with sign-off 2's parasitics gives the worst ``func`` setup paths at SS inside the datapath,
none of them at the memories or the bus, and the worst hold at FF on scan paths between flops::

    func, max paths at SS, parasitics build/signoff/pochard_cde_row/parasitics/SS.spef
         56.4 ps  u_datapath.u_butterfly.w3_q[0]$_DFF_P_ -> u_datapath.u_butterfly.s_q[17]$_DFF_P_
         68.7 ps  u_phasor.g_lane[4].cos_fraction[2]$_DFF_P_ -> u_phasor.g_lane[4].cos_product_low[10]$_DFF_P_
         69.0 ps  u_search.memory_read_data[11]$_DFF_P_ -> u_search.memory_write_data[33]$_DFFE_PP_
    shift, min paths at FF, parasitics build/signoff/pochard_cde_row/parasitics/FF.spef
          8.4 ps  spare_clk_29_sdf_1 -> u_datapath.lane[1].u_cmul.x_m0[22]$_DFF_P_

What was not seen
-----------------

``make row-drc-row`` passes a copy shifted north by one track, since only the bus pins reach a west or east edge and
their ends then stand 16 to 24 nm apart diagonally, which no rule of the deck measures; it was seen to fail on a copy
with a wire beside a bus pin that reaches the edge. The DRC of sign-off ran on 60 of the die's 300 windows. The
memories' hold at FF rests on repair cells at their inputs, not on their lead alone. Power and IR drop rest on the
abstract memories' Liberty power and the specification's figures, and the GDS holds the memories as empty cells.
