Revision 2
==========

Revision 2 of each grade gates the 14 memory clock pins, made by a scripted change in every layer on revision 1's
final database (``flow/pochard_cde/change2.tcl``, ``change2_route.tcl``, ``change2_finish.tcl``). Every figure below
is from the layouts that make built from commit 9da8226 with the change script of that commit, unless a row names
another run. ``make ci`` on a clean clone of commit f62b52b with an empty HOME passed its 29 targets in 44 minutes,
beside a sign-off run on the same machine, and rebuilt both revision 2 layouts with final DEFs equal to these by MD5.

The gates and their feeds
-------------------------

Each gate is an ``ICGx8DC`` on legal sites in a run of fill beside its macro's clock pin, 2.3 to 6.5 um from the pin,
where no held signal metal on M1 or M2 lies over the fill. The fill under it is removed and the gap refilled around it.
A gate fed at the pin's old arrival would add its own delay and eat the memory's lead on its channel registers, so
each gate is fed from a point of the memory's own branch about one gate earlier: the output of the memory's near
buffer through one or two delay buffers, or the end of the long feed net into that buffer. Where no such feed comes
within 2.5 ps on the estimate, a new buffer beside the branch's first buffer taps the shared tree net. The script
routes and extracts each pass, times each memory clock pin at SS and FF, and chooses again the feeds of the memories
that came out more than 4 ps off revision 1, with the error of that pass; it stopped after four passes at 1,350 MHz
and three at 1,500 MHz, when a pass chose what the one before had chosen.

==================================  ==================================  ==================================
Item                                1,350 MHz                           1,500 MHz
==================================  ==================================  ==================================
gates                               14 ``ICGx8DC``                      14 ``ICGx8DC``
fed from the near buffer's output   10, 7 of them through a delay       11, 9 through a delay buffer
                                    buffer
fed from the feed net               2 (phase bank 2, spectrum bank 7)   0
fed from a shared tree net          2 (phase banks 0 and 3),            3 (phase bank 1, spectrum banks 3
                                    ``clknet_2_2_0``, ``clknet_2_1_0``  and 5), ``clknet_2_3_0``,
                                                                        ``clknet_2_1_0``
new buffers                         9 delay and 2 branch buffers        11 delay and 3 branch buffers
old buffers left without load       4, placed as before                 3, placed as before
cells moved, resized, removed       0, 0, 0 (fill alone removed)        0, 0, 0 (fill alone removed)
nets routed                         66                                  69
router violations                   0                                   0
==================================  ==================================  ==================================

``make check-change-eco2`` and ``-1500-eco2`` compare the final DEF with revision 1's: no cell moved or resized, every
added cell and changed net is in the change's own lists, the supply wiring is revision 1's, and the frozen exemptions
are the routed nets (10 of 10 in both grades). Seen to fail on a copy with one feed buffer moved by one site. Each
grade's ``change_cells.txt`` lists every added, removed and disconnected cell with its reason.

Three attempts
--------------

=====  =====================================================  ==========================================================
Try    Feed choice                                            Result
=====  =====================================================  ==========================================================
1      placement estimates alone, one pass                    late arrival at SS +7.1 ps (1,350 MHz, spectrum bank 5)
                                                              and +6.3 ps (1,500 MHz, spectrum bank 3); three gate clock
                                                              pins 62 to 84 ps of slew at TT; two old buffers removed
2      routed and extracted passes holding the earliest and   10 pins per grade more than 5 ps off at one end, since
       latest arrival at SS and at FF each within 5 ps        the gated branch spreads early and late about 10 ps wider
                                                              than the single buffer it replaces
3      the same passes holding each pin's arrival midway      2 pins per grade 0.1 to 1.2 ps outside (below); kept
       between early and late, as the skew takes it
=====  =====================================================  ==========================================================

The gated branch runs relatively slower at FF than at SS: a typical bank moves about -3.5 ps at SS and +3.5 ps at
FF, and every delay buffer moves both corners the same way, so no choice of LVT buffers centres both. The misses are
pending as the project's own rows in ``signoff/pending`` and fail ``make check-clock-change-eco2`` and
``-1500-eco2``; the memories' input hold and output setup stay met.

Memory clock arrivals against revision 1
----------------------------------------

``make check-clock-change-eco2`` and ``-1500-eco2``, each pin's arrival midway between early and late, in ps:

===================  ==============  ==============  ==============  ==============
Memory clock pin     1,350 MHz, SS   1,350 MHz, FF   1,500 MHz, SS   1,500 MHz, FF
===================  ==============  ==============  ==============  ==============
phase bank 0         -0.5            0.0             -4.4            +3.0
phase bank 1         +1.1            +3.5            +0.9            +0.7
phase bank 2         **+6.2**        +4.5            +0.3            +2.8
phase bank 3         +1.3            +1.8            +1.5            +3.5
spectrum bank 0      -4.1            +3.0            -4.4            +2.9
spectrum bank 1      -3.9            +3.2            -4.0            +3.1
spectrum bank 2      +1.0            +3.4            -4.4            +2.9
spectrum bank 3      -3.8            +3.2            -3.9            -1.0
spectrum bank 4      -4.0            +2.8            -2.5            +3.4
spectrum bank 5      -2.8            +3.4            -3.0            +1.1
spectrum bank 6      -3.6            +2.1            -1.3            +3.9
spectrum bank 7      -2.0            +3.5            -2.9            +3.3
register file rclk   -4.7            +4.0            **-5.6**        +3.3
register file wclk   **-5.4**        +3.3            **-5.1**        +3.9
===================  ==============  ==============  ==============  ==============

The memories' inputs' hold at FF and outputs' setup at SS (``make change-paths-eco2``), worst of the 13, against
revision 1: hold 16.2 ps (phase bank 2, was 20.5) and setup 444.0 ps at 1,350 MHz; hold 12.9 ps (phase bank 2 and
spectrum bank 0, were 17.2 and 17.1) and setup 376.2 ps at 1,500 MHz. The register file's enables reach its gates
with 341.6 and 346.9 ps of setup at SS at 1,350 MHz and 275.3 and 265.9 ps at 1,500 MHz; the worst enable setup of the
14 gates is 307.4 and 213.6 ps, at phase bank 0.

Clock tree
----------

``make check-clock-eco2`` and ``-1500-eco2`` at SS: skew over registers and memories 46.1 and 52.7 ps (limit 60 ps,
release 1.2 45.0 and 47.4 ps), over every clock pin 84.9 and 88.8 ps, since each memory gate is clocked ahead of its
memory. Insertion over registers and memories stays within 1.4 ps of release 1.2's at every corner, but the earliest
at SS of the 1,500 MHz grade, 205.3 ps against 214.5 ps, 9.2 ps earlier, set by the register file's gated pins. The
macro clock pins have 21 to 25 ps of slew at TT and the gates' clock pins at most 49.9 ps (phase bank 2, fed from the
end of its long feed net; limit 60 ps).

The shared tree nets that three gates tap move other registers: at 1,350 MHz 6,476 of 13,252 clock pins by more than
1 ps at SS, by up to +3.4 ps; at 1,500 MHz up to +5.1 ps, which takes the worst hold at FF in the flow's timing from
6.1 to 3.1 ps, on ``tu_in_data[117]`` into the through bus.

Timing, power and sign-off
--------------------------

=============================  ====================  ====================  ====================  ====================
Figure                         1,350 MHz, rev. 1     revision 2            1,500 MHz, rev. 1     revision 2
=============================  ====================  ====================  ====================  ====================
setup at SS (sign-off)         +35.8 ps              +35.8 ps              +32.1 ps              +28.3 ps
hold at FF (sign-off)          +11.0 ps              +11.0 ps              +7.5 ps               +7.8 ps
power at the sweep, TT         161.51 mW             139.46 mW             179.96 mW             155.48 mW
memories at the sweep          80.08 mW              57.95 mW              88.82 mW              64.23 mW
IR drop at the sweep, VDD      2.02%                 1.75%                 2.24%                 1.94%
idle power, TT                 67.16 mW              16.25 mW              74.44 mW              17.82 mW
idle power of the memories     50.82 mW              0                     56.46 mW              0
macro clock pin edges in idle  2,000 each            0                     2,000 each            0
=============================  ====================  ====================  ====================  ====================

The sweep's power falls by 22.05 mW at 1,350 MHz and 24.48 mW at 1,500 MHz, all of it at the memories (goals at least
20 and 22 mW: at most 141.51 and 157.96 mW).
Idle power falls by 50.9 and 56.6 mW (``make idle-power-eco2`` and ``-1500-eco2``; limits 45 and 50 mW); what is left
is the tree up to the register gates (9.8 and 10.7 mW), the 1,400 ungated channel registers and the search's
registers (3.1 and 3.5 mW), the through bus's 513 registers (1.5 and 1.6 mW) and leakage.

The 1,350 MHz revision was signed off whole with ``--record`` on the layout of commit 9da8226: every check passed but
the frozen table, whose only failure was its list of exemptions, which named the 66 pieces of fill that the gates
replaced; sign-off's frozen placement does not count fill and fails an exemption that matches no change. With the
exemptions cut to the routed nets (commit 4c71c82) the frozen check passes alone (``--only frozen``). Its goals held:
no cell moved, 25 added, power 139.46 mW.

The 1,500 MHz revision, with the corrected exemptions, ended in ``SIGNOFF PASS`` with 29 checks passed (``--record``,
commit 4c71c82): no cell moved, 28 added, 69 nets rerouted, setup +28.3 ps at SS, 3.8 ps below revision 1's (the
path was not traced), hold +7.8 ps at FF, clock-pin slew 27.6 ps at TT, power 155.48 mW, IR 1.94%. The 1,350 MHz revision was then signed off whole again with the corrected exemptions
(``--record``, commit da04c1f) and ended in ``SIGNOFF PASS`` with 29 checks passed, with the same figures.

Hand-off
--------

``make handoff-eco2`` wrote the views. Against revision 1 the GDS differs in 24 of 39 layers: the base layers beside
each macro clock pin (GCut, Active, LIG, LISD, V0, M1, SDT and LVT drawing, the well and substrate pin labels) where
the gates and buffers stand, and M2 to M7 and V1 to V6 of the changed nets. The LEF equals release 1.2's in every pin
and obstruction. The models pass against the layout (36 of 36), against revision 1's within 10 ps in every arc (36
of 36), and against release 1.2's within 10 ps in the clock insertion (12 of 12, at most 3.7 ps); revision 1 itself
moved the arcs of ``est_valid`` (93.5 ps at SS) and of the APB inputs that its changes tap (16.2 ps) from release
1.2's, so those cannot be held to release 1.2's.
