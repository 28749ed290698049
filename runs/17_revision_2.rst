Revision 2
==========

Revision 2 of each grade gates the 14 memory clock pins, made by a scripted change in every layer on revision 1's
final database (``flow/pochard_cde/change2.tcl``, ``change2_route.tcl``, ``change2_finish.tcl``). Every figure below
is from the layouts that make built with the change script of commit fa69385, the fourth attempt at the feeds (below),
unless a row names another run. At 1,500 MHz a fifth attempt later fed the register file's two gates apart, so that
the models' earliest falling insertion stays within 10 ps of revision 1's; ``19_falling_insertion.rst`` gives that
layout, which changes the register file's feed alone. The third attempt's layouts were built from commit 9da8226; ``make ci`` on a clean
clone of commit f62b52b with an empty HOME passed its 29 targets in 44 minutes, beside a sign-off run on the same
machine, and rebuilt both of those layouts with final DEFs equal by MD5.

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
and three at 1,500 MHz, when the next pass chose what the one before had chosen. Each took about five minutes.

==================================  ==================================  ==================================
Item                                1,350 MHz                           1,500 MHz
==================================  ==================================  ==================================
gates                               14 ``ICGx8DC``                      14 ``ICGx8DC``
fed from the near buffer's output   8, 5 of them through delay          7, 5 through delay buffers
                                    buffers
fed from the feed net               3 (spectrum banks 0, 1 and 7),      4 (phase bank 0, spectrum banks 0
                                    through delay buffers               to 2), through two delay buffers
fed from a shared tree net          3 (phase banks 0, 2 and 3),         3 (phase bank 1, spectrum banks 3
                                    ``clknet_2_2_0``, ``clknet_2_1_0``  and 5), ``clknet_2_3_0``,
                                                                        ``clknet_2_1_0``
new buffers                         11 delay and 3 branch buffers       15 delay and 3 branch buffers
old buffers left without load       6, placed as before                 7, placed as before
cells moved, resized, removed       0, 0, 0 (fill alone removed)        0, 0, 0 (fill alone removed)
fill removed and added              70 and 74                           76 and 90
nets routed                         70                                  77
router violations                   0                                   0
==================================  ==================================  ==================================

``make check-change-eco2`` and ``-1500-eco2`` compare the final DEF with revision 1's: no cell moved or resized, every
added cell and changed net is in the change's own lists, the supply wiring is revision 1's, and the frozen exemptions
are the routed nets (10 of 10 in both grades, 70 and 77 exemptions). Seen to fail on a copy with one feed buffer moved by one site. Each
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
3      the same passes holding each pin's arrival midway      2 pins per grade 0.1 to 1.2 ps outside: 1,350 MHz phase
       between early and late, as the skew takes it           bank 2 +6.2 and ``wclk`` -5.4 ps at SS, 1,500 MHz ``rclk``
                                                              -5.6 and ``wclk`` -5.1 ps at SS
4      as 3, with two delay buffers of different sizes among  every pin within the bound at both corners: worst 4.9 ps
       the feeds, a feed predicted within 4 ps ranked before  (1,350 MHz, ``rclk`` at FF) and 4.6 ps (1,500 MHz,
       any that is not, and a new branch judged on its        ``wclk`` at FF); kept
       estimate alone where every feed tried had missed
=====  =====================================================  ==========================================================

The gated branch runs relatively slower at FF than at SS: a typical bank moves about -3.5 ps at SS and +3.5 ps at
FF, and a delay buffer moves both corners the same way, about twice as far at SS as at FF. The third attempt's misses
came from the steps between its feeds, not from that spread: its delay buffers came singly or in pairs of one size, and
between two ``BUFx4f`` and two ``BUFx3`` the register file's pins moved about 4 ps at SS and 2 ps at FF, so that
neither fitted; and its ranking charged each new cell 1 ps, so that a feed 5.4 ps off with fewer cells could beat one
4.5 ps off with more. Its phase bank 2 (1,350 MHz) stayed on the end of its feed net at +6.2 ps because every new branch
carried a 2 ps margin for its estimate, which a branch of the first pass had missed by up to 20 ps. The fourth attempt
offers every ordered pair of two different delay buffers (436 feeds a memory in all, judged on the placement's
estimate in every pass), ranks any feed predicted within 4 ps before any that is not, and drops the branch margin for
a memory whose every tried feed missed the bound. The register file now takes a ``BUFx2`` and a ``BUFx4f`` in both
grades, and phase bank 2 at 1,350 MHz a new ``BUFx4`` branch. ``make check-clock-change-eco2`` and ``-1500-eco2``
pass, and the four pending rows of the third attempt are gone.

Memory clock arrivals against revision 1
----------------------------------------

``make check-clock-change-eco2`` and ``-1500-eco2``, each pin's arrival midway between early and late, in ps (bound
5 ps):

===================  ==============  ==============  ==============  ==============
Memory clock pin     1,350 MHz, SS   1,350 MHz, FF   1,500 MHz, SS   1,500 MHz, FF
===================  ==============  ==============  ==============  ==============
phase bank 0         -0.5            +0.0            -3.0            +3.4
phase bank 1         +1.1            +3.5            +0.9            +0.7
phase bank 2         +3.0            +2.5            +0.3            +2.8
phase bank 3         +1.7            +2.0            +1.5            +3.5
spectrum bank 0      -3.1            +3.2            -3.8            +3.0
spectrum bank 1      -4.0            +3.2            -3.3            +3.2
spectrum bank 2      +1.0            +3.4            -3.3            +3.3
spectrum bank 3      -3.8            +3.2            -3.9            -1.0
spectrum bank 4      -4.0            +2.8            -2.5            +3.4
spectrum bank 5      -2.8            +3.4            -2.9            +1.2
spectrum bank 6      -3.6            +2.1            -1.3            +3.9
spectrum bank 7      -2.0            +3.5            -2.9            +3.3
register file rclk   -2.8            +4.9            -3.7            +4.2
register file wclk   -3.5            +4.2            -3.2            +4.6
===================  ==============  ==============  ==============  ==============

``make change-paths-eco2`` and ``-1500-eco2`` hold each memory's latest arrival at SS and earliest at FF, the ends that
its output setup and input hold see, to the same 5 ps. At 1,500 MHz all pass (latest at SS -2.3 to +4.4 ps, earliest
at FF -1.8 to +2.4 ps); at 1,350 MHz phase bank 2's latest arrival at SS is 5.1 ps later than revision 1's (its
earliest is +0.8 ps, its arrival +3.0 ps), and ``make change-paths-eco2`` fails on it. That report is not among the
own checks of ``make signoff``, which hold the arrival as the specification takes it; the miss is listed in the
README. The memories' inputs' hold at FF and outputs' setup at SS, worst of the 13, against revision 1: hold 17.0 ps
(the register file, was 22.5) and setup 444.0 ps at 1,350 MHz; hold 12.3 ps (spectrum bank 0, was 17.1) and setup
377.0 ps at 1,500 MHz. The register file's enables reach its gates with 343.2 and 348.6 ps of setup at SS at
1,350 MHz and 276.9 and 267.6 ps at 1,500 MHz; the worst enable setup of the 14 gates is 307.4 and 212.4 ps, at phase
bank 0.

Clock tree
----------

``make check-clock-eco2`` and ``-1500-eco2`` at SS: skew over registers and memories 46.1 and 50.8 ps (limit 60 ps,
release 1.2 45.0 and 47.4 ps), over every clock pin 84.5 and 86.9 ps, since each memory gate is clocked ahead of its
memory. Insertion over registers and memories stays within 2.2 ps of release 1.2's at every corner, but the earliest
at SS of the 1,500 MHz grade, 207.0 ps against 214.5 ps, 7.5 ps earlier, set by the register file's gated pins (bound
10 ps). The macro clock pins have 21.1 to 25.0 ps of slew at TT and the gates' clock pins at most 44.6 ps (limit 60 ps).

The shared tree nets that three gates tap in each grade move other registers: over the 12,272 register clock pins of
the spare check's arrival list at SS, each midway between early and late, 6,048 move by more than 1 ps at 1,350 MHz,
by -4.0 to +3.4 ps, and 6,152 at 1,500 MHz, by -3.8 to +4.7 ps. At 1,500 MHz that takes the worst hold at FF in the
flow's timing from 6.1 to 3.1 ps, on ``tu_in_data[117]`` into the through bus.

Timing, power and sign-off
--------------------------

Revision 2's figures are from the whole sign-off runs with ``--record`` on the layouts of commit fa69385 (both ended in
``SIGNOFF PASS`` with 29 checks passed), the idle figures from ``make idle-power-eco2`` and ``-1500-eco2`` on the same
layouts; revision 1's from ``16_power_window.rst``.

=============================  ====================  ====================  ====================  ====================
Figure                         1,350 MHz, rev. 1     revision 2            1,500 MHz, rev. 1     revision 2
=============================  ====================  ====================  ====================  ====================
setup at SS (sign-off)         +35.8 ps              +35.8 ps              +32.1 ps              +28.2 ps
hold at FF (sign-off)          +11.0 ps              +11.0 ps              +7.5 ps               +8.1 ps
power at the sweep, TT         161.51 mW             139.47 mW             179.96 mW             155.48 mW
memories at the sweep          80.08 mW              57.95 mW              88.82 mW              64.23 mW
IR drop at the sweep, VDD      2.02%                 1.75%                 2.24%                 1.94%
idle power, TT                 67.16 mW              16.26 mW              74.44 mW              17.90 mW
idle power of the memories     50.82 mW              0                     56.46 mW              0
macro clock pin edges in idle  2,000 each            0                     2,000 each            0
cells added, moved             .                     28, 0                 .                     32, 0
nets rerouted                  .                     70                    .                     77
=============================  ====================  ====================  ====================  ====================

The sweep's power falls by 22.04 mW at 1,350 MHz and 24.48 mW at 1,500 MHz, all of it at the memories (goals at least
20 and 22 mW: at most 141.51 and 157.96 mW). Idle power falls by 50.9 and 56.5 mW (limits 45 and 50 mW); what is left
is the tree up to the register gates (9.8 and 10.8 mW), the 1,400 ungated channel registers and the search's
registers (3.1 and 3.5 mW), the through bus's 513 registers (1.5 and 1.6 mW) and leakage. The 1,500 MHz setup is
3.9 ps below revision 1's. Its worst path in sign-off's report, ``u_datapath.u_butterfly.high_s_q[21]`` to
``out_q[177]``, launches under ``clkbuf_2_3_0``, whose net two of the new branch buffers load (phase bank 1 and
spectrum bank 3), and captures under ``clkbuf_2_1_0``, whose net one loads (spectrum bank 5); the same path was not
timed on revision 1, so how much of the 3.9 ps those loads take is not measured.

Earlier sign-offs of the third attempt's layouts: the first whole run at 1,350 MHz (``--record``, commit 9da8226)
passed every check but the frozen table, whose only failure was its list of exemptions, which named the pieces of fill
that the gates replaced; sign-off's frozen placement does not count fill and fails an exemption that matches no
change. With the exemptions cut to the routed nets (commit 4c71c82) both grades ended in ``SIGNOFF PASS`` with 29
checks passed (1,350 MHz +35.8 / +11.0 ps, 139.46 mW; 1,500 MHz +28.3 / +7.8 ps, 155.48 mW), with the four arrival
misses of that attempt failing the project's own clock check.

Hand-off
--------

``make handoff-eco2`` and ``-1500-eco2`` wrote the views. Against revision 1 the GDS differs in 24 of 39 layers at
1,350 MHz and 25 at 1,500 MHz: the base layers beside each macro clock pin (GCut, Active, LIG, LISD, V0, M1, SDT and
LVT drawing, the well and substrate pin labels, and at 1,500 MHz the SLVT drawing, where the removed fill held SLVT
implant) where the gates and buffers stand, and M2 to M7 and V1 to V6 of the changed nets. The LEF equals release 1.2's in every pin
and obstruction. The models pass against the layout (36 of 36), against revision 1's within 10 ps in every arc (36
of 36), and against release 1.2's within 10 ps in the clock insertion (12 of 12, at most 3.7 ps); revision 1 itself
moved the arcs of ``est_valid`` (93.5 ps at SS) and of the APB inputs that its changes tap (16.2 ps) from release
1.2's, so those cannot be held to release 1.2's.
