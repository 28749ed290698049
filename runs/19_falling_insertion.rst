Revision 2: the falling edge's insertion at 1,500 MHz
=====================================================

The release run of ``18_release_1_4.rst`` signed off all six configurations but failed one own check: revision 2's
models at 1,500 MHz put the earliest ``clk`` insertion of the falling edge at SS 10.2 ps after revision 1's, against
the models' bound of 10 ps. This record traces the cause, gives three attempts at it, and the layout that the last one
made. Every figure is from the working build unless a row names another run.

Cause
-----

A script read every register and memory clock pin of both 1,500 MHz revisions at SS and FF, with the constraints'
derates and the final parasitics, and traced the register file's clock back to the port, stage by stage. In both
grades and both revisions the memories set the block's earliest insertion of each edge: revision 1's registers come
14 ps or more after the earliest memory at SS and at FF. At 1,500 MHz the register file's ``wclk`` set revision 1's
earliest falling edge at SS, 206.0 ps, although its rising edge came at 214.8 ps: its old ``BUFx3`` drove the long net
into the pin with 210 ps of slew, and through that stage the fall took 95.2 ps against 110.1 ps for the rise. Behind
its gate, revision 2 feeds the pin over ``BUFx3``, two delay buffers and ``ICGx8DC`` with about 40 ps of slew, where the
two edges come alike (102.6 and 105.5 ps). Held to revision 1's rising arrival, the pin's falling edge came 10.1 ps
later than before, at 216.1 ps, and so did the block's earliest falling insertion.

``18_release_1_4.rst`` said that the model and the clock check disagreed. They do not: the clock check reports the
rising edge, whose earliest is the same pin's 207.0 ps, and the model's falling edge is that pin's 216.1 ps. The
working build's copy of revision 1's model rows was older than the model, which is why the same check had passed
there; ``check-models-release`` now asks each other configuration's make for its rows every time.

The bounds at the register file
-------------------------------

The change script now writes every feed that it weighs, with its predicted shifts, into ``change_trials.tsv``. On
those of the register file at 1,500 MHz, taking its ``wclk``'s arrival at SS, midway between early and late, as the
free figure:

* its arrival at FF moves about 0.6 ps for each ps at SS, and stays within 5 ps of revision 1's only where the arrival
  at SS is about 2.7 ps early or earlier (the gated branch runs relatively slower at FF, as ``17_revision_2.rst``
  says);
* its falling edge's earliest insertion at SS comes 12 to 14 ps after that arrival on most feeds, so stays within
  10 ps only where the arrival is about 3.4 ps early or earlier;
* its ``rclk`` arrives 0.4 ps before its ``wclk`` on the shared chain, so the arrival at SS may be at most 4.6 ps early.

On one shared chain the window is thus about 1 ps wide, and no feed of the list lands in it: the nearest, the fourth
attempt's ``BUFx2`` and ``BUFx4f``, misses by 0.15 ps.

Three attempts
--------------

=====  =====================================================  ==========================================================
Try    Change to the feed choice                              Result at 1,500 MHz
=====  =====================================================  ==========================================================
1      each feed also judged on the block's earliest          no feed of the 436 within both bounds; the best stays
       insertion of each edge at SS and FF: no memory more    ``BUFx2`` and ``BUFx4f``, predicted 10.15 ps over
       than 10 ps before revision 1's earliest, and the       revision 1's falling insertion (arrival 4.6 ps); both
       memory that set it not more than 10 ps after it;       layouts unchanged by MD5
       feeds within both ranked first, then by the larger
       of the two as shares of their bounds
2      as 1, with every delay buffer also in SLVT, taken      959 feeds for the register file; those that keep the
       only where no LVT feed comes within both bounds        falling insertion put the arrival at FF over 5 ps (best
                                                              ``BUFx3`` SLVT and ``BUFx3``: 8.6 ps and 5.2 ps), since
                                                              an SLVT cell's delay falls less from SS to FF; nothing
                                                              chosen, layouts unchanged by MD5, and the step left out
                                                              again, since it tripled the change's time for nothing
3      as 1, and where every feed of a macro with two gates   the write gate takes ``HB1xp67`` and ``BUFx3``, the
       misses the bounds while some keep the arrival alone,   read gate ``BUFx2`` and ``BUFx2``; block's earliest
       each gate takes a chain of its own from the same tap,  falling insertion at SS +8.9 ps, every memory arrival
       chosen pin by pin                                      within 4.1 ps; kept (commit cc5158a)
=====  =====================================================  ==========================================================

The third attempt frees the write clock from the read clock's bound and lets it choose among chains that drive its
gate alone, which come out apart from the shared ones: ``HB1xp67`` and ``BUFx3`` put its arrival at SS 4.1 ps early,
inside its own window of about 5 to 3 ps early, with its falling insertion 8.9 ps and its arrival at FF 3.8 ps after
revision 1's. The 1,350 MHz grade, where every
shared chain keeps both bounds (its earliest falling insertion moves +3.5 ps), builds the same layout as before by MD5
in all three attempts. The change took three routed passes at 1,500 MHz and stopped when the fourth chose as the
third, each pass about three minutes.

The layout
----------

=====================================  ==================================  ==================================
Item                                   fourth attempt (commit fa69385)     now (commit cc5158a)
=====================================  ==================================  ==================================
register file feed                     near buffer, ``BUFx2`` and          near buffer; ``wclk`` gate over
                                       ``BUFx4f``, both gates              ``HB1xp67`` and ``BUFx3``, ``rclk``
                                                                           gate over ``BUFx2`` and ``BUFx2``
cells added                            32: 14 gates, 15 delay and 3        34: 14 gates, 17 delay and 3
                                       branch buffers                      branch buffers
old buffers left without load          7                                   7
nets routed                            77                                  79
cells moved, resized, removed          0, 0, 0 (fill alone removed)        0, 0, 0 (fill alone removed)
router violations                      0                                   0
register file ``wclk``, SS / FF        -3.2 / +4.6 ps                      -4.1 / +3.8 ps
register file ``rclk``, SS / FF        -3.7 / +4.2 ps                      -3.8 / +3.9 ps
worst memory arrival                   4.6 ps                              4.1 ps
earliest insertion at SS, rise / fall  -7.5 / +10.1 ps                     -7.7 / +8.9 ps
earliest insertion at FF, rise / fall  +2.2 / +4.4 ps                      +1.7 / +4.4 ps
=====================================  ==================================  ==================================

Arrivals are each pin's midway between early and late against revision 1's, and insertions the earliest over the
memory pins against revision 1's, both from the change's own timing of the routed and extracted result; every other
memory's feed is the fourth attempt's.

Checks and sign-off
-------------------

``make own-checks-1500-eco2`` on this layout passed every own check. ``check-models-release`` holds revision 2's models
within 10 ps of revision 1's in every arc and of release 1.2's in the insertion: the largest difference is the earliest
falling insertion at SS, 214.9 ps against 206.0 ps (+8.9 ps), then at TT +5.7 ps and at FF +4.5 ps, in both modes.
``make check-clock-1500-eco2``: skew over registers and memories at SS 51.6 ps (limit 60 ps), over every clock pin
86.8 ps; the earliest rising insertion at SS 206.9 ps against release 1.2's 214.5 ps (-7.6 ps, bound 10 ps); macro
clock pins 21.1 to 23.4 ps of slew at TT, the gates' clock pins at most 34.3 ps at TT and 42.2 ps at SS.
``make check-clock-change-1500-eco2``: every memory arrival within 5 ps of revision 1's at SS and FF (worst 4.1 ps,
``wclk`` at SS). ``make idle-power-1500-eco2``: 17.90 mW, 56.54 mW below revision 1's, no macro clock pin toggling.
``make check-change-1500-eco2`` 10 of 10 with 79 exemptions (``make frozen-except-1500-eco2`` rewrote them), and the
routed netlist is equivalent to the patched RTL in both steps.

The whole sign-off with ``--record`` on this layout ended in ``SIGNOFF PASS`` with 29 checks passed (frozen 23 of 23,
goals 4 of 4):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  frozen       23 of 23 items passed
   PASS  power        4 of 4 items passed      155.5 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  ir           2 of 2 items passed      VDD 1.9403 % (at most 3), VSS 1.4477 %
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS pochard_cde_1500_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS +28.2 ps and hold at FF +8.1 ps, as in the fourth attempt; power at the sweep 155.48 mW (goal at most
157.96 mW), memories 64.23 mW, clock network 19.46 mW, leakage 1.85 mW; IR drop 1.94% of VDD. The record in
``runs/signoff.csv`` moved by rounding alone (cell area 11,736 um2, wire 556,353 um). With the check passing, the
project's own pending row of the miss is gone and ``signoff/pending`` is empty, so it is removed.

The working build
-----------------

A run of the other configurations' model rows with ``make -j4`` started four copies of release 1.2's make at once.
Each rewrote the 1,500 MHz layout's input stamps, and they began to rebuild its floorplan, placement and clock tree in
the same folder. They were stopped within a minute; the floorplan and placement were rebuilt alone, the placed DEF
equal by MD5 to the one that the parallel copies had written, and their dates were set back to before the clock tree's,
so that make kept the later stages, which were not rewritten. The README now says to run such targets without
``-j``. The release run starts from a clean clone and is not touched by it.
