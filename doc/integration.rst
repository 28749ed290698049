Pochard-CDE integration notes
=============================

These notes are for the owner of the chip's top level. Eight copies of ``pochard_cde`` stand abutted north to south
in a column with no channel, the tap-update bus passes straight through them, and the chip's M8 and M9 grid runs above.
The notes give what the chip must provide, the views that the macro hands over and how each was checked, and the
figures of the macro's own timing. The figures come from the configuration's final layout, measured by
``make check-clock``, ``make check-models``, ``make check-column``, ``make column-drc`` and ``make column-timing``.

The macro comes in two speed grades, built from the same RTL on the same outline, pins, macro placement and power grid,
so that a column of either grade abuts and meets the chip's grid in the same way. A chip holds one grade only, and the
cell is named ``pochard_cde`` in both. The 1,500 MHz grade is a second implementation closed at 667 ps, whose views
carry ``_1500`` in their file names. Both carry spare cells (see Spare cells). The section "Speed grade of 1,500 MHz"
at the end gives the figures in which it differs, measured by the same checks on its final layout.

What the chip provides
----------------------

======================  ==================================================================================================
Item                    Requirement
======================  ==================================================================================================
``clk``                 741 ps at SS. The copy to the south may be clocked at most 65 ps later than its northern
                        neighbour (hold of the tap-update bus at FF) and at most 311 ps earlier (setup at SS). Both
                        figures are after the 22 ps setup and 8 ps hold uncertainty.
``pclk``                4 ns, asynchronous to ``clk``.
scan shift              both clocks at 100 MHz with ``scan_en`` high. ``scan_en`` is held low in ``func`` and must settle
                        938 ps before a ``clk`` edge and hold 217 ps after it at SS, more than one ``func`` period.
resets                  ``rst_n`` and ``prst_n`` low for at least 32 ns each, with both clocks running.
supply                  VDD and VSS on the M7 straps of every copy, joined by one M8 strap of each rail every 20 um, as
                        the IR analysis assumes. The macro routes nothing above M7.
placement               copies abutted north to south at the same x, unmirrored, so that bit b of ``tu_out_data`` on a
                        copy's south edge meets bit b of ``tu_in_data`` of the copy below.
======================  ==================================================================================================

The pins stand on all four edges. The tap-update bus is on M7, ``tu_in_*`` on the north edge and ``tu_out_*`` on the south
edge, each bit at one x on both. The sample tap and the estimate output are on the west edge, and the clocks (at
mid-edge), APB, resets, ``done`` and scan on the east edge, all on M4 and M6. The supply pins are the 80 M7 straps, which
run the full height with VDD and VSS alternating, each rail every 4.8 um.

Views
-----

``make handoff`` writes every view into ``build/handoff`` with a ``MANIFEST`` that gives each file's size, SHA-256 and
the commit it was built from.

=====================================  =========================================================================  ===============================
File                                   Contents                                                                   Checked by
=====================================  =========================================================================  ===============================
``pochard_cde.lef``                    abstract, 198.72 x 149.04 um, 1,365 signal pins, VDD and VSS on M7, M1 to   ``make check-column``
                                       M7 blocked over the whole outline
``pochard_cde.gds``                    the layout, with the 13 memories as empty cells to be replaced by their     sign-off DRC and LVS,
                                       own layouts                                                                 ``make column-drc``
``pochard_cde_SS.lib``, ``_TT``,       timing models of ``func``, where ``scan_en`` is held low                    ``make check-models``
``_FF``
``pochard_cde_shift_SS.lib``,          timing models written with ``scan_en`` free: every arc of the ``func``      ``make check-models``
``_shift_TT``, ``_shift_FF``           models and the setup and hold of ``scan_en`` against both clocks
``pochard_cde.v``                      routed netlist without tap, fill and decap cells                            sign-off equivalence
``pochard_cde.spef``                   parasitics of the final layout, one file for every corner since ASAP7 has  sign-off parasitics
                                       one set of extraction rules
``pochard_cde.spares.csv``             the spare cells: instance, master, group, kind and place, and for a spare   ``make check-spares``
                                       flop its clock, chain and position from ``scan_in``
``pochard_cde.func.sdc``,              the constraints of each mode as read on the final layout
``pochard_cde.shift.sdc``
=====================================  =========================================================================  ===============================

Each model is written in a session with only its corner loaded, from the constraints without the port drivers, since
the clock port's driver would otherwise be counted into every arc. Its clock insertion tables are scaled by the 5% early
and late derates of the constraints, which its port arcs already carry. ``make check-models`` compares every port arc and
the clock insertion of each of the six models with the macro's own timing in its mode and corner. The largest difference
is 3.5 ps (setup of ``apb_penable`` at SS in both modes), against a limit of 10 ps. A top that times scan shift, or the
paths of ``scan_en``, links the shift models. They give the same ``func`` arcs within 0.01 ps.

Clock insertion
---------------

Insertion delay is the latest arrival of the rising ``clk`` edge at any sink (flop, clock gate or memory clock pin), from
an ideal edge at the clock pin and with the 5% late derate. The models carry it as the first point of
``max_clock_tree_path``, and the earliest arrival, with the 5% early derate, as ``min_clock_tree_path``. The spine
balances the copies by it. Skew is the spread of the sinks' arrivals, each taken midway between its early and late
arrival.

=======  ===========  ==========  =====================  =======================
Corner   Insertion    Earliest    Skew over every sink   Skew between registers
=======  ===========  ==========  =====================  =======================
SS       295.6 ps     218.0 ps    46.0 ps                24.7 ps
TT       220.5 ps     158.6 ps    37.8 ps                18.3 ps
FF       177.2 ps     123.6 ps    34.9 ps                14.3 ps
=======  ===========  ==========  =====================  =======================

The sinks include the 144 ``clk`` spare flops. ``pclk`` reaches its 227 flops, 28 of them spares, at 88.8, 66.3 and
54.6 ps at SS, TT and FF, with a tree that also spans the spare groups at the north and south ends of the east
pocket. The earliest ``clk`` sinks are memories and clock gates. Each memory is clocked 3 to 38 ps ahead of its
channel registers to meet its input hold, and each clock gate stands at the leaves, about 30 ps ahead of the flops
that it drives.

The column
----------

``make column`` stacks eight copies of the hand-off GDS, and ``make check-column`` checks the stack against the abstract.
All 513 bus pins of each copy's south edge meet the same bits of the next copy's north edge on M7 over their full width,
3,591 in the column, and all 80 straps of each copy continue rail to rail into the next, 560 in the column. No shape of
another net lies within the deck's spacing rule of a shared edge, since M1 to M6 keep a band of 0.1 um along the north and
south edges clear of wires. The abstract blocks M1 to M7 over the whole outline, edges included, so a tool that checks
abutted abstracts sees each copy's M7 blockage touch the next copy's pins. The drawn layout is what the check judges.

``make column-drc`` runs the kit's DRC deck, as sign-off runs it, over a strip 3 um deep on each side of the shared edge of
two copies, and over the strips inside the north and south edges of one copy. Every rule marked in the pair's strip is
marked as often in one copy's two strips together, and no marker touches the shared edge. All of them are rules that
stock blocks break too.

=============  ========================  ==================  ==================
Rule           Across the shared edge    One copy, north     One copy, south
=============  ========================  ==================  ==================
LIG.S.4-5      19                        8                   11
M1.S.2         26                        8                   18
M4.S.5         12                        4                   8
M5.S.5         20                        14                  6
V0.S.1         1                         0                   1
V2.M3.AUX.2    365                       175                 190
V4.M5.AUX.2    1,134                     558                 576
V5.M6.AUX.2    1,010                     493                 517
V6.M7.AUX.2    3,288                     1,160               2,128
=============  ========================  ==================  ==================

With one copy shifted east by one M7 track, on the views of the layout signed off before, ``make check-column`` failed on the bus (1,026 pins apart), the supply
(160 straps apart) and the edge, and ``make column-drc`` found 160 markers of M7.AUX.3 at the edge, a rule that one copy
does not break.

Through bus between copies
--------------------------

``make column-timing`` times the tap-update bus from one copy's register to the next copy's register, from the models and
flat from both copies' routed netlists and parasitics, with the two halves of each bus net joined across the shared edge.
The slack below is the worst over the 513 bits, after uncertainty, with both copies clocked together.

=======  =========  ============  ==========
Corner   Check      Flat (ps)     Models (ps)
=======  =========  ============  ==========
SS       setup      312.4         311.1
SS       hold       117.9         117.4
FF       setup      503.2         501.5
FF       hold       66.1          65.7
=======  =========  ============  ==========

Slack moves one for one with the skew between neighbours, so hold at FF sets how much later the southern copy may be
clocked. On a single bit the models and the flat timing differ by at most 4.6 ps. A spine that runs north to south
delays every copy after the one above it, and it spends this hold margin at every copy.

Resets
------

``rst_n`` and ``prst_n`` are asynchronous and reach only their two-flop synchronizers. The macro bounds them with a
maximum delay of 741 ps. The models still give them a setup arc against ``clk`` and ``pclk`` that credits the
synchronizer's clock latency, so a top that times them against the clocks gets more room on ``rst_n`` than the macro's
own bound.

Scan
----

``scan_en`` selects the ``shift`` mode. Chains 0 to 14 run on ``clk`` with 802 or 803 flops and chain 15 on ``pclk`` with
227 flops, the spare flops among them. A chain of 803 or 227 flops delivers its pattern inverted at ``scan_out``, and a
chain of 802 flops delivers it true, because each scan flop of the kit has an inverting output alone.

Spare cells
-----------

Both grades carry 86 groups of spare cells in their base layers, 1,634 cells in all, for fixes that change only the
metal and via masks. The specification's section "Spare cells" gives the mix and the places. Each group has two scan
flops, gates of eleven kinds, two hold buffers and a tie cell of each polarity. Every gate input is tied to the
group's own ties and every gate output is open. 72 groups are on ``clk`` and 14, in the east pocket, on ``pclk``.
``pochard_cde.spares.csv`` (``pochard_cde_1500.spares.csv`` in the other grade) lists every spare with its
master, group, kind and place, and every spare flop with its clock, chain and position from ``scan_in``.

A fix is synthesized from the changed RTL, and each new or changed gate is mapped onto the nearest free spare of its
kind in a group of its clock: the spare's ties are cut and its pins joined to the fix's nets. A register of the fix
takes a spare flop, whose D is moved from its tie. The flop is already on its chain and on the balanced tree, so the
chain order, the tree and the insertion of the views stay those of the grade. A short path into a spare flop takes the
group's hold buffers. Only the nets whose pins change are routed again, and sign-off's frozen check compares the fixed
layout with the grade's, keeping the base layers, the pins, their order and the outline. The views then change only
in the timing of the fixed paths, and a fix hands over a new ``MANIFEST``.

Spare flops are sinks of the tree, so the insertion and skew below count them. Every ``clk`` spare flop arrives within
30 ps of the mean of the port registers at SS, so a fix may use one for a port register within sign-off's window.

Speed grade of 1,500 MHz
------------------------

``make handoff-1500`` writes the views of the 1,500 MHz grade into ``build/handoff_1500``, named as above with
``_1500`` after ``pochard_cde`` (``pochard_cde_1500.lef``, ``pochard_cde_1500_SS.lib``, ``pochard_cde_1500_shift_FF.lib``,
``pochard_cde_1500.func.sdc`` and so on), with a ``MANIFEST``. The cell in every view is ``pochard_cde`` and the
libraries are named ``pochard_cde_1500_SS`` and so on. ``make check-models-1500`` found all 36 model and mode pairs
within 10 ps of that layout's own timing, the largest difference 1.1 ps. ``make check-column-1500`` and ``make
column-drc-1500`` passed on its views as on those of the 1,350 MHz grade. What the chip provides differs from the
table at the top in these items:

======================  ==================================================================================================
Item                    1,500 MHz grade
======================  ==================================================================================================
``clk``                 667 ps at SS. The copy to the south may be clocked at most 58 ps later than its northern
                        neighbour (hold of the tap-update bus at FF) and at most 265 ps earlier (setup at SS), after the
                        22 ps setup and 8 ps hold uncertainty.
port budgets            ``tu_*`` 366 ps, ``smp_*`` 300 ps, ``est_*`` 266 ps, ``scan_*`` 300 ps in ``func``; APB and
                        ``done`` 2 ns; in ``shift`` the same functional budgets, and 5 ns on ``scan_*``.
scan shift              ``scan_en`` must settle 1,425 ps before a ``clk`` edge and hold 226 ps after it at SS, more than
                        one ``func`` period: it is static in ``func``.
resets                  bounded by a maximum delay of 667 ps, one functional period.
======================  ==================================================================================================

Clock insertion, with the definition above, on the final layout of the 1,500 MHz grade:

=======  ===========  ==========  =====================  =======================
Corner   Insertion    Earliest    Skew over every sink   Skew between registers
=======  ===========  ==========  =====================  =======================
SS       292.1 ps     215.3 ps    43.0 ps                23.4 ps
TT       218.1 ps     158.2 ps    35.2 ps                17.2 ps
FF       177.9 ps     122.8 ps    34.3 ps                15.3 ps
=======  ===========  ==========  =====================  =======================

``pclk`` reaches its flops at 89.9, 66.8 and 53.5 ps at SS, TT and FF. The memories are clocked from 2.3 ps after to
38.6 ps ahead of their channel registers at SS.

The through bus between two copies of the grade, timed by ``make column-timing-1500`` at 667 ps, with both copies
clocked together:

=======  =========  ============  ==========
Corner   Check      Flat (ps)     Models (ps)
=======  =========  ============  ==========
SS       setup      268.2         265.3
SS       hold       111.0         112.2
FF       setup      430.9         427.6
FF       hold       57.7          58.8
=======  =========  ============  ==========

On a single bit the models and the flat timing differ by at most 5.6 ps. The hold margin between neighbours at FF is
57.7 ps, against 66.1 ps in the 1,350 MHz grade. A spine that delays each copy after the one above it spends this
margin at every copy.

Metal revision 1
----------------

Revision 1 of each grade is the grade with two changes made in the metal and via masks alone, which the
specification's section "Metal revision 1" gives. The outline, the pins, the LEF, the power grid, the scan chains and
the clock tree are the grade's, so a column of revision 1 abuts and meets the chip's grid as the grade does, and a
chip may take either for its grade. ``make handoff-eco1`` and ``make handoff-1500-eco1`` write the views of the two
revisions into ``build/handoff_eco1`` and ``build/handoff_1500_eco1``, named with ``_eco1`` after the grade
(``pochard_cde_eco1.gds``, ``pochard_cde_1500_eco1_SS.lib`` and so on), with a ``MANIFEST``. The cell is ``pochard_cde`` in
every view.

For chip software:

* STATUS bit 1 (DONE) is write-1-to-clear. A write of 1 clears DONE and drops the ``done`` port at the ``pclk`` edge that
  ends the write's setup phase, so an interrupt handler acknowledges ``done`` without starting a run. A write of 0
  changes nothing, and the other bits of the word are ignored, as before. If a run ends at the same edge, DONE stays
  set, so a handler that clears DONE and then reads STATUS never loses a run end.
* A run whose result figure is 0 ends as before: BUSY clears, DONE is set and RESULT_INDEX and RESULT_FIGURE take its
  result, which software can read and judge.

For the lane equalizer:

* ``est_valid`` stays low for a run whose result figure is 0, which a lane with its receiver off or a flushed snapshot
  buffer gives. ``est_index`` and ``est_figure`` still change to that run's result in the cycle in which ``est_valid``
  would have been high, so an equalizer that loads on ``est_valid`` alone keeps its last estimate. A run with a figure
  above 0 gives ``est_valid`` in the same cycle as the grade.

Views and masks:

* The LEF is the grade's file. The revision's own abstract equals it in every pin and obstruction.
* The GDS differs from the grade's in the 12 masks M2 to M7 and V1 to V6, which ``pochard_cde_eco1.masks.txt``
  (``pochard_cde_1500_eco1.masks.txt``) lists layer by layer. M1 and every layer below it are unchanged.
* ``pochard_cde_eco1.spares.csv`` marks the spares that the change used, with the signal that each carries.
* The timing models, netlist and parasitics are rebuilt. ``est_valid`` now leaves a spare register beside the zero
  detect's result through spare repeaters, and its arc in the models is that register's. The arcs of ``apb_psel``,
  ``apb_pwrite``, ``apb_paddr`` and the two low bits of ``apb_pwdata`` move as well, and every other arc stays close
  to the grade's. ``make check-models`` passed on both revisions.

Figures of the revisions, from their sign-off runs and own checks on their layouts of commit f421861 (run record
"Metal change 1 in both grades" gives those of the earlier layouts). The ``est_valid`` port path is sign-off's setup
slack at that port at SS in ``func``:

==================================  ======================  ======================
Figure                              1,350 MHz, revision 1   1,500 MHz, revision 1
==================================  ======================  ======================
setup at SS, hold at FF             +48.7 ps, +10.4 ps      +33.7 ps, +10.8 ps
``clk`` insertion at SS, TT, FF     295.6, 220.5, 177.2 ps  292.2, 218.1, 177.9 ps
skew over every sink at SS          46.0 ps                 43.0 ps
``est_valid`` port path at SS       +92.0 ps                +57.2 ps
through bus, hold at FF flat        66.1 ps                 57.8 ps
power at the sweep, TT              161.22 mW               181.68 mW
==================================  ======================  ======================

The chip's spine needs no change, since the insertion at each corner is within 0.1 ps of the grade's.

Power at the sweep and in idle
------------------------------

Power is given for the sweep, the block's sustained operation, and for an idle block. Power at the sweep is
sign-off's figure at TT over the sweep of the workload run, with the specification's memory power for IR added. Idle
power is measured at TT on the final layout with its parasitics, after bring-up and configuration with no run and
both clocks running, with the memories at their Liberty power alone. The figures of every configuration are in the
README's section "Targets and results", from the run record "Sample tap's last beat". Each lane's block is idle except at link bring-up and after a fiber
switchover, so a chip of eight copies spends most of its energy at the idle figure.

Revision 2
----------

Revision 2 of each grade is revision 1 with a clock gate in front of each memory clock pin. For the chip nothing
changes at the ports, in software or at the lane equalizer:

* The ports, pin positions, register map, timing of every access and every behaviour are revision 1's.
* The LEF is the grade's file. The revision's own abstract equals it in every pin and obstruction.
* The timing models stay within 10 ps of revision 1's in every arc and of the grade's clock insertion at every
  corner, so the chip's spine balanced on the grade needs no change (``make check-models-release-eco2``). The
  nearest to the bound is the late output arc of ``tu_out_data[223]`` falling at SS in the 1,350 MHz grade, 9.996 ps
  after revision 1's (426.436 against 416.440 ps), which leaves 0.004 ps to spare; at 1,500 MHz the largest
  difference is 8.4 ps, on ``tu_out_data[319]``. The earliest insertion of the falling edge at SS comes 9.3 ps
  (1,350 MHz) and 5.0 ps (1,500 MHz) after the grade's, and that of the rising edge 5.2 ps and 0.2 ps before it.
  Revision 1 itself moved the arcs of ``est_valid`` (71.2 ps at 1,350 MHz and 201.2 ps at 1,500 MHz, at SS) and of
  the APB inputs that its changes tap (up to 64.6 and 50.9 ps) from the grade's.
* The GDS differs from revision 1's in the base layers beside each macro clock pin, where a gate and its feed buffers
  stand in place of fill, and in the metal and via layers of the changed nets. ``pochard_cde_eco2.masks.txt``
  (``pochard_cde_1500_eco2.masks.txt``) lists the layers against revision 1. Wafers of revision 1 cannot be finished
  as revision 2.
* In ``shift`` every memory sees every ``clk`` edge through its gate's test enable, as before.
* A memory whose clock is gated draws only its leakage between accesses. The saving rests on the abstract memories'
  clock-pin power; a compiled memory that gates its own clock inside saves less.

Skew is defined over the pins that clock state, every register and memory clock pin: in revision 2 it is 47.9 ps
(1,350 MHz) and 42.8 ps (1,500 MHz) at SS, against a limit of 60 ps. The spread over every clock pin with the clock
gates included is reported beside it; in revision 2 a memory gate is clocked ahead of its memory, and that spread is
85.9 ps (1,350 MHz) and 80.9 ps (1,500 MHz) at SS. A gate's clock pin clocks no state, and its enable's setup and
hold are timed.

Row derivative
--------------

The row derivative ``pochard_cde_row`` is the 1,350 MHz grade on its outline turned a quarter, 149.04 um wide and 198.72
um tall, for a die on which eight copies abut west to east with no channel and the tap-update bus passes straight
through them. It is built from revision 2's sources, so its ports, register map and behaviour for chip software and the
lane equalizer are those of revision 2, which are revision 1's (see Metal revision 1 and Revision 2). The
specification's section "Row derivative" gives its pins, floorplan, grid, seams and clock tree.

What the chip provides differs from the table at the top in these items:

======================  ==================================================================================================
Item                    Row derivative
======================  ==================================================================================================
``clk``                 741 ps at SS. The copy to the east may be clocked at most 61 ps later than its
                        western neighbour (hold of the tap-update bus at FF) and at most 325 ps earlier
                        (setup at SS), after the 22 ps setup and 8 ps hold uncertainty, as ``make row-timing-row``
                        measures them.
``pclk``, resets        as the 1,350 MHz grade.
scan shift              as the 1,350 MHz grade, but ``scan_en`` must settle 957 ps before a ``clk``
                        edge and hold 210 ps after it at SS.
supply                  VDD and VSS on the 61 M7 straps of every copy, joined by the chip's M8, which runs east to west
                        with one strap of each rail every 20 um, as the IR analysis assumes. No M7 strap crosses a
                        copy's west or east edge, and the macro routes nothing above M7.
placement               copies abutted west to east at the same y, unmirrored, so that bit b of ``tu_out_data`` on a
                        copy's east edge meets bit b of ``tu_in_data`` of its eastern neighbour.
======================  ==================================================================================================

The tap-update bus is on M4 and M6, ``tu_in_*`` on the west edge and ``tu_out_*`` on the east edge, each bit at one y on
both. The sample tap and the estimate output stand in the south pocket at mid-edge, and the clocks (at mid-edge), APB,
resets, ``done`` and scan in the north pocket, all on M5 and M7. The supply pins run the full height with VDD and VSS
alternating, each rail every 4.8 um.

``make handoff-row`` writes the derivative's views into ``build/handoff_row`` with a ``MANIFEST``. They are the grade's
set, named with ``_row`` after ``pochard_cde`` (``pochard_cde_row.lef``, ``pochard_cde_row.gds``,
``pochard_cde_row_SS.lib``, ``pochard_cde_row_shift_FF.lib``, ``pochard_cde_row.spares.csv``,
``pochard_cde_row.func.sdc`` and so on), and the cell in every view is ``pochard_cde``.

Eight copies in a row are checked as the column is. ``make check-row-row`` checks the 513 bus pin pairs at each seam and
the edge band, and no strap continuity, since no strap reaches a west or east edge. ``make row-drc-row`` runs the kit's
DRC deck across a shared edge, and ``make row-timing-row`` times the bus from one copy's register to its eastern
neighbour's, flat and from the models.

Figures of the derivative, from its sign-off run and own checks on its layout of commit f421861 (run record "Row
derivative" gives those of the earlier layout):

=======================================  ================================================================
Figure                                   Row derivative
=======================================  ================================================================
setup at SS, hold at FF                  +43.6 ps, +6.2 ps
``clk`` insertion at SS, TT, FF          281.0, 209.6, 169.0 ps
earliest ``clk`` insertion at SS         193.8 ps
skew at SS, registers and memories       52.0 ps
spread at SS over every clock pin        89.0 ps
memory leads at SS                       +10.9 to +46.3 ps
``pclk`` insertion at SS                 73.0 ps
models against the layout                3.7 ps at worst
through bus, setup at SS, flat           +326.3 ps
through bus, hold at FF, flat            +61.7 ps
power at the sweep and in idle, TT       138.30 mW, 16.37 mW
IR drop at the sweep, VDD                1.41%
=======================================  ================================================================

On the views of the row's earlier layout, with copy 1 shifted north by one M4 track (``ROW_SHIFT=1``), ``make
check-row-row`` found 1,026 bus pins apart, 513 at each of that copy's seams, and ``make row-timing-row`` found no bus
bit whose output meets its input. ``make row-drc-row`` passed such a copy, since only the bus pins reach a west or east
edge and a shift by one track leaves their ends 16 to 24 nm apart diagonally, which no rule of the deck measures; it
failed on a wire beside a bus pin that reaches the edge. Across a seam the deck marks only eleven of the twelve rules
of stock blocks, each as often as in one copy's two edge strips.
