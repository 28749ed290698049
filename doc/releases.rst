Pochard-CDE releases
====================

Each section gives one release of ``pochard_cde`` with the configurations that it adds, how they are built and signed
off, and their figures. A release keeps the layouts of the releases before it. The runs named are records of the table
of runs.

Release 1.0
-----------

Release 1.0 is commit ac728f9, the 1,350 MHz grade. ``signoff run signoff/pochard_cde.toml --release`` on its build
ended in ``SIGNOFF PASS`` with 29 checks passed, and ``make signoff`` on a clean clone of that commit rebuilt everything
and ended the same way, with every one of the project's own checks passed (run `Release 1.0
<../runs/09_release.rst>`__).

Release 1.1 and the speed grades
--------------------------------

Release 1.1 is commit 1e437f2. It adds the 1,500 MHz grade (run `Speed grade of 1,500 MHz
<../runs/10_speed_grade_1500.rst>`__) and keeps the 1,350 MHz grade as released. ``signoff run
signoff/pochard_cde_1500.toml --release`` on its sources ended in ``SIGNOFF PASS`` with 29 checks passed, and ``make
signoff`` on a clean clone of that commit rebuilt both grades and ended in ``SIGNOFF PASS`` for each, with every one of
the project's own checks passed on both (run `Release 1.1 <../runs/11_release_1_1.rst>`__).

A speed grade is an implementation of the same frozen RTL for one functional ``clk`` period. The module, its ports, the
memories, the schedule and the results are the same in both. Both grades share the outline, the pin positions, the macro
placement and orientation, the power grid and the scan chains, so that a column of either grade abuts the same way and
the chip's M8 grid fits both. ``make check-floorplan`` holds each grade to release 1.0's record of them. What differs is
the implementation: synthesis at the grade's period, then the layout's sizing, Vt mix, repair and tree. The constraints
derive every ``clk`` figure from the grade's period, and each grade has its own sign-off configuration
(``signoff/pochard_cde.toml`` and ``signoff/pochard_cde_1500.toml``) with the specification's limits of that grade. A
chip holds one grade only. The hand-off views of the 1,500 MHz grade carry ``_1500`` in their file names, and the cell
is named ``pochard_cde`` in both.

``make TARGET`` builds the 1,350 MHz grade, and ``make GRADE=1500 TARGET`` (or ``make TARGET-1500``) the 1,500 MHz
grade, in folders of its own (``build/synth_1500``, ``build/pnr_1500``, ``build/handoff_1500``).

Release 1.2 and the spare cells
-------------------------------

Release 1.2 is commit aac6d67. It adds spare cells to the base layers of both grades and closes both again at their own
periods (run `Spare cells in both grades <../runs/12_spare_cells.rst>`__). ``signoff run signoff/pochard_cde.toml
--release`` and ``signoff run signoff/pochard_cde_1500.toml --release`` ended in ``SIGNOFF PASS`` with 29 checks passed
each, and ``make signoff`` on a clean clone of that commit rebuilt both grades and ended in ``SIGNOFF PASS`` for each,
with every one of the project's own checks passed on both (run `Release 1.2 <../runs/13_release_1_2.rst>`__). The RTL is
frozen at commit 7e7711b, and the outline of 198.72 x 149.04 um is derived from it for 62% utilization.

Spare cells
~~~~~~~~~~~

Both grades carry 86 groups of 19 LVT cells, 1,634 cells in all, so that a later fix can change the metal and via masks
alone. A group holds two scan flops, two each of ``INVx2``, ``NAND2xp5``, ``NOR2xp33`` and the hold buffer ``HB1xp67``,
one each of ``AND2x2``, ``OR2x2``, ``XOR2xp5``, ``XNOR2xp5``, ``AO22x1``, ``OAI21xp5`` and ``BUFx4f``, and a tie cell of
each polarity, to which every gate input is tied. Every gate output is open. The spare flops have D tied low and sit on
the scan chains and the clock tree of their own clock. The groups stand on a grid of about 20 um over the middle band,
twice at each point of the pockets (in the east one on ``clk`` and one on ``pclk``), and twice in each pin channel, so
that every register has a full group of its own clock within 20 um. Each spare is named by group and kind, as
``spare_clk_07_nand2_0``, and the hand-off lists them all. The specification's section "Spare cells" says how a fix uses
them. ``make check-spares`` holds each grade's final layout to that section and to the placed layout, ``make
check-spares-placed`` checks the placed layout's spares alone, and ``make spare-list`` writes the spare list.

Four ``pclk`` spare flops at 1,350 MHz arrive 0.4 ps before the earliest ``pclk`` register at SS, within the window that
the specification sets (run `Spare cells in both grades <../runs/12_spare_cells.rst>`__).

Figures
~~~~~~~

Every figure comes from the release 1.2 layouts of run `Spare cells in both grades <../runs/12_spare_cells.rst>`__, the
whole sign-off of each grade (sign-off 5 and 6) and the own checks on the same layouts. Where the limit differs by grade
it gives both. The power and IR drop are over the whole workload run, as sign-off took them until release 1.4.

=====================================  ======================  ============================  ============================
Target                                 Limit                   1,350 MHz                     1,500 MHz
=====================================  ======================  ============================  ============================
``clk`` period at SS                   741 / 667 ps            741 ps                        667 ps
``clk`` setup at SS, 5% derates        0 ps                    +35.8 ps (sign-off)           +32.1 ps (sign-off)
hold at FF                             0 ps                    +11.0 ps (sign-off)           +7.4 ps (sign-off)
shift mode at 100 MHz, setup           0 ps                    +394.9 ps (sign-off)          +399.9 ps (sign-off)
``clk`` insertion at SS, the models'   380 ps                  295.7 ps                      294.7 ps
``max_clock_tree_path``                                        (``make check-clock``)        (``make check-clock-1500``)
``clk`` skew at SS over every sink,    60 ps                   48.1 ps                       46.8 ps
flops with the spares, clock gates                             (``make check-clock``)        (``make check-clock-1500``)
and memories
register skew at SS                    60 ps                   24.0 ps (sign-off)            23.1 ps (sign-off)
port registers from their mean         30 ps                   14.3 ps (sign-off)            11.0 ps (sign-off)
``clk`` spare flops from the port      30 ps                   -6.0 to +9.9 ps               -3.8 to +13.2 ps
registers' mean at SS                                          (``make check-spares``)       (``make check-spares-1500``)
register to a full spare group of its  20 um                   17.0 um                       16.2 um
own clock                                                      (``make check-spares``)       (``make check-spares-1500``)
clock-pin slew at TT                   60 ps                   24.6 ps (sign-off)            27.4 ps (sign-off)
slew at SS                             Liberty's 320 ps        249 ps (sign-off)             226 ps (sign-off)
static IR drop, each rail, fed at the  3%                      2.01% VDD, 1.40% VSS          2.23% VDD, 1.55% VSS
chip's M8 crossings                                            (sign-off)                    (sign-off)
SLVT share of all cells                28%                     2.6% (``make check-cells``)   8.4% (``make check-cells``)
outline                                29,618 um2              29,617 um2 (sign-off),        29,617 um2 (sign-off),
                                                               utilization 65.2%             utilization 65.4%
64-candidate sweep of one block        18,500 cycles           17,762 cycles (sign-off)      17,762 cycles (sign-off)
routing layers                         M1 to M7                M1 to M7, 0 router            M1 to M7, 0 router
                                                               violations (sign-off)         violations (sign-off)
DRC and LVS                            no marker beyond stock  pass, 37,064 stock markers    pass, 37,822 stock markers
                                                               (sign-off)                    (sign-off)
Liberty models against the layout      10 ps                   5.1 ps at worst, 36 of 36     0.8 ps at worst, 36 of 36
                                                               (``make check-models``)       (``make check-models-1500``)
RTL coverage, lines and branches       90%                     99.4% and 98.7% by the        99.4% and 98.7% by the
                                                               testbench, 99.8% and 99.7%    testbench, 99.8% and 99.7%
                                                               with the extra benches        with the extra benches
mutants caught, all and control        85% and 70%             93.3% and 95.0% by the        93.3% and 95.0% by the
                                                               testbench, 100% and 100%      testbench, 100% and 100%
                                                               with the extra benches        with the extra benches
scan                                   16 chains, 5%           15 chains of 802 or 803       the same chains, all shift
                                                               flops on ``clk``, 227 on      (``make scan-sim-1500``)
                                                               ``pclk``, 172 spares among
                                                               them, all shift
                                                               (``make scan-sim``)
=====================================  ======================  ============================  ============================

Power at TT, as sign-off's workload run gives it, and the leakage of the cells as ``make leakage`` sums it, are 111.49
mW and 0.124 mW at 1,350 MHz and 122.44 mW and 0.168 mW at 1,500 MHz, where SLVT takes from a third to over half of the
cells' leakage. The spares add 0.54 and 0.21 mW of workload power and 3 and 7 uW of cell leakage against release 1.1.
Both are estimates, resting on the macros' Liberty power and the specification's figures.

Release 1.3 and metal revision 1
--------------------------------

Release 1.3 is commit baaa3cd. It adds revision 1 of both grades (run `Metal change 1 in both grades
<../runs/14_metal_change_1.rst>`__) and keeps release 1.2 as it is. ``make signoff`` on a clean clone of that commit
rebuilt both grades and both revisions and ran the whole sign-off of each with the release bars in 121 minutes. It ended
in ``SIGNOFF PASS`` for ``pochard_cde``, ``pochard_cde_1500``, ``pochard_cde_eco1`` and ``pochard_cde_1500_eco1``, with
every one of the project's own checks passed on all four (run `Release 1.3 <../runs/15_release_1_3.rst>`__). Nothing is
pending in any configuration of release 1.3.

Metal revision 1
~~~~~~~~~~~~~~~~

Revision 1 of each grade is release 1.2 with two changes that chip integration asked for after the base layers were
made, built in the 12 masks M2 to M7 and V1 to V6 alone from 67 (1,350 MHz) and 75 (1,500 MHz) of the spare cells.

* ``est_valid`` stays low for a run whose result figure is 0, while ``est_index`` and ``est_figure`` still take the
  run's result and the run ends in the ``pclk`` domain as before. ``est_valid`` comes from a spare register whose next
  state gates that of ``estimate_valid`` with a zero detect of ``best_figure``.
* Writing 1 to STATUS bit 1 clears DONE and the ``done`` port. A run end at the same ``pclk`` edge wins.

The interface description gives both as the behaviour of revision 1, and the specification's section "Metal revision 1"
how they are built. The RTL, testbench and model of the revision are patches in ``eco/``, which make applies to a copy
in ``build/eco1/src``. Release 1.2's sources, scripts and configurations are unchanged. ``make TARGET-eco1`` builds
revision 1 of the 1,350 MHz grade and ``make TARGET-1500-eco1`` that of the 1,500 MHz grade, in folders with ``_eco1``
after the grade (``make finish-eco1``, ``make handoff-1500-eco1``, ``make own-checks-eco1``). Each builds its grade's
release 1.2 first where needed, compares it with the committed digest of the base that was made
(``eco/base_digest.json``, ``eco/base_digest_1500.json``) and stops on a difference. It then runs the change script on
its final database. The spares are bound by query, the ties that they leave are cut, and only the nets whose pins
changed are routed, with every other net held. ``signoff/pochard_cde_eco1.toml`` and
``signoff/pochard_cde_1500_eco1.toml`` sign each revision off against its grade's limits, with a frozen table that keeps
the base layers, pins and outline of release 1.2 and every wire but those of the routed nets, and goals of no cell
added, removed or moved. ``make revision-bench`` runs the patched testbench, ``make change-paths-eco1`` reports the
change's paths and ``make picture-change-eco1`` draws it.

Revision 1 places ``est_valid``'s register beside the released one in the middle band, not beside the estimate pins as
first planned, since from there the next state missed its setup at 1,500 MHz. Revision 1 is the first change made with
the spare cells. The reach from a register to a full free group of its clock is reported for the next change, not held.
After it, up to 1,232 registers of the east pocket lie beyond 20 um, and the detect took about ten gates from ``pclk``
groups (run `Metal change 1 in both grades <../runs/14_metal_change_1.rst>`__).

.. image:: change1.png
   :width: 480

The picture shows revision 1 of the 1,350 MHz grade with the spares of each change and the nets that it routed
(``doc/change1_1500.png`` for the other grade).

Figures of revision 1
~~~~~~~~~~~~~~~~~~~~~

The revisions hold the same limits. Their figures come from sign-off 7 and 8 and the own checks on the same layouts (run
`Metal change 1 in both grades <../runs/14_metal_change_1.rst>`__), beside release 1.2's from the table of release 1.2.

=====================================  ===============  ===============  ===============  ===============
Target                                 1,350 MHz, 1.2   revision 1       1,500 MHz, 1.2   revision 1
=====================================  ===============  ===============  ===============  ===============
``clk`` setup at SS                    +35.8 ps         +35.8 ps         +32.1 ps         +32.1 ps
hold at FF                             +11.0 ps         +11.0 ps         +7.4 ps          +7.5 ps
shift mode setup at SS                 +394.9 ps        +393.5 ps        +399.9 ps        +399.8 ps
``clk`` insertion at SS, within 10 ps  295.7 ps         295.7 ps         294.7 ps         294.7 ps
of release 1.2 in a revision
``clk`` skew over every sink at SS     48.1 ps          48.1 ps          46.8 ps          46.8 ps
port registers from their mean         14.3 ps          14.3 ps          11.0 ps          10.9 ps
static IR drop, VDD                    2.01%            2.01%            2.23%            2.23%
SLVT share of all cells                2.6%             2.6%             8.4%             8.4%
cells added, removed, moved            .                0, 0, 0          .                0, 0, 0
nets routed by the change              .                159              .                168
masks changed                          .                M2 to M7, V1     .                M2 to M7, V1
                                                        to V6                             to V6
router violations, DRC, LVS            0, pass, pass    0, pass, pass    0, pass, pass    0, pass, pass
=====================================  ===============  ===============  ===============  ===============

Release 1.4, power at the sweep and revision 2
----------------------------------------------

Release 1.4 is commit 1f8fd7a. It moves the power window to the sweep in every configuration (run `Power at the sweep
<../runs/16_power_window.rst>`__) and adds revision 2 of both grades (run `Revision 2 <../runs/17_revision_2.rst>`__,
and at 1,500 MHz the fifth attempt at the register file's feeds in run `Revision 2: the falling edge's insertion at
1,500 MHz <../runs/19_falling_insertion.rst>`__), keeping the layouts of releases 1.2 and 1.3. ``make signoff`` on a
clean clone of that commit rebuilt both grades and both revisions of each and ran the whole sign-off of all six
configurations with the release bars in 238 minutes. It ended in ``SIGNOFF PASS`` for ``pochard_cde`` and
``pochard_cde_1500`` (29 checks passed each) and for ``pochard_cde_eco1``, ``pochard_cde_1500_eco1``,
``pochard_cde_eco2`` and ``pochard_cde_1500_eco2`` (30 each), with every one of the project's own checks passed on all
six (run `Release 1.4, second run <../runs/20_release_1_4_second_run.rst>`__). Nothing is pending in any configuration
of release 1.4. The first release run, of commit bfd5d2a, had failed one own check on ``pochard_cde_1500_eco2`` (run
`Release 1.4 run <../runs/18_release_1_4.rst>`__).

Revision 2
~~~~~~~~~~

Revision 2 of each grade is revision 1 with a clock gate in front of each of the 14 memory clock pins, enabled by the
memory's registered enable, with no reset term and its test enable on ``scan_en``. Nothing changes at the ports. In
release 1.2 and revision 1 every memory clock pin toggles on every ``clk`` edge, enabled or not, which is 50.8 mW (1,350
MHz) and 56.5 mW (1,500 MHz) for as long as ``clk`` runs. The specification's section "Revision 2" says how it is built.
The RTL and the testbench's monitor change are patches in ``eco/`` applied after revision 1's (in ``build/eco2/src``). A
change script places an ``ICGx8DC`` in the fill beside each macro clock pin of revision 1's final database, feeds it
from the memory's own branch about a gate earlier so that each memory keeps its arrival, and routes only the changed
nets with every other net and the supply grid held. ``make TARGET-eco2`` and ``make TARGET-1500-eco2`` build it in
folders with ``_eco2`` after the grade, from revision 1 as make builds it. The targets of revision 1 serve it with
``-eco2``, and ``make check-models-release-eco2`` compares its models with revision 1's and release 1.2's.
``signoff/pochard_cde_eco2.toml`` and ``signoff/pochard_cde_1500_eco2.toml`` sign it off against the grade's limits,
with a frozen table that keeps revision 1's ports, pins, outline, placement and every wire but those of the changed
nets, no cell moved, and the sweep's power at least 20 mW (1,350 MHz) and 22 mW (1,500 MHz) below revision 1's.

.. image:: change2.png
   :width: 480

The picture shows the gates, their new buffers and the changed branches of the 1,350 MHz grade (``doc/change2_1500.png``
for the other grade).

Revision 2's models at 1,500 MHz keep the earliest ``clk`` insertion of the falling edge at SS within 10 ps of revision
1's only since the register file's two gates are fed apart, each over a chain of its own, at +8.9 ps with 1.1 ps to
spare. Revision 1's register file set that insertion through a weak buffer whose fall came 15 ps quicker than its rise,
and behind a gate both edges come alike. On one shared chain no feed kept both that bound and the arrival bound (run
`Revision 2: the falling edge's insertion at 1,500 MHz <../runs/19_falling_insertion.rst>`__). The release run of commit
bfd5d2a had failed ``check-models-release`` on it at +10.2 ps (run `Release 1.4 run <../runs/18_release_1_4.rst>`__).

Revision 2 holds each memory's arrival, midway between early and late, within 5 ps of revision 1's at SS and FF only
after a fourth attempt at the feeds, with 0.1 ps to spare on the worst pin at 1,350 MHz (``rclk`` at FF, 4.9 ps) and 0.9
ps at 1,500 MHz (``wclk`` at SS, 4.1 ps, after the fifth). Phase bank 2's latest arrival at SS (1,350 MHz) is 5.1 ps
after revision 1's, so ``make change-paths-eco2``, a report that holds each end to 5 ps, fails on it. It is not among
the own checks. Three gates a grade tap shared tree nets, which moves about half of the other registers by more than 1
ps, by up to 4.7 ps at SS, and the earliest insertion of the 1,500 MHz grade at SS is 7.6 ps below release 1.2's,
against a bound of 10 ps (run `Revision 2 <../runs/17_revision_2.rst>`__).

Revision 2's models are within 10 ps of revision 1's in every arc and of release 1.2's in the insertion. Revision 1 had
already moved ``est_valid`` (93.5 ps at SS) and the APB inputs that its changes tap (16.2 ps) from release 1.2. Revision
2's pin check runs in the extra bench, which a release leaves out, and its monitors are bound in the memory models, not
in the wrappers as planned, since sign-off's mutant check flattens the wrappers away.

Power and skew of every configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power at the sweep is sign-off's figure at TT over the sweep of the workload run, with the specification's memory power
for IR. Idle power is ``make idle-power`` at TT, which gives an idle block's power by kind of cell with each macro clock
pin's edges, the memories at their Liberty power alone. Skew is taken at SS over every register and memory clock pin
(limit 60 ps), and beside it over every clock pin with the clock gates.

==========================  ==========  ==========  ===========  ==========  ==========  =================
Configuration               sweep       IR at the   idle         skew, regs  skew, all   runs
                                        sweep, VDD               and mems    clock pins
==========================  ==========  ==========  ===========  ==========  ==========  =================
``pochard_cde``             161.51 mW   2.02%       67.16 mW     45.0 ps     48.1 ps     16, clock check
``pochard_cde_1500``        179.95 mW   2.24%       74.44 mW     47.4 ps     47.4 ps     16, clock check
``pochard_cde_eco1``        161.51 mW   2.02%       67.16 mW     45.0 ps     48.1 ps     16, clock check
``pochard_cde_1500_eco1``   179.96 mW   2.24%       74.44 mW     47.4 ps     47.4 ps     16, clock check
``pochard_cde_eco2``        139.47 mW   1.75%       16.26 mW     46.1 ps     84.5 ps     17
``pochard_cde_1500_eco2``   155.48 mW   1.94%       17.90 mW     51.6 ps     86.8 ps     17, 19
==========================  ==========  ==========  ===========  ==========  ==========  =================

The sweep figures of the first four are ``--only power,ir --record`` runs on the released layouts (run `Power at the
sweep <../runs/16_power_window.rst>`__). Those of revision 2 are its whole sign-off runs on the layouts of commit
fa69385 at 1,350 MHz (run `Revision 2 <../runs/17_revision_2.rst>`__) and cc5158a at 1,500 MHz (run `Revision 2: the
falling edge's insertion at 1,500 MHz <../runs/19_falling_insertion.rst>`__). The idle and skew figures are ``make
idle-power`` and ``make check-clock`` of each configuration on the same layouts. Over the whole workload run, as figures
before release 1.4 were given, release 1.2 drew 111.49 mW and 122.44 mW. The clock check counts the register file's
``wclk`` from release 1.4 on, which the check of releases 1.2 and 1.3 left out, and its spread over every clock pin of
the 1,500 MHz layouts reads 47.4 ps here against 46.8 ps in their tables.

Power at the sweep and in idle rests on the abstract memories' clock-pin power, and a compiled memory that gates its own
clock inside saves less. The idle bench drives quiet inputs, so the through bus's data power in idle is not counted.

Release 1.5 and the row derivative
----------------------------------

Release 1.5 adds the row derivative ``pochard_cde_row`` and the mend of the sample tap's last beat, for which every
configuration is laid out again from the mended RTL. The derivative is the
1,350 MHz grade built from revision 2's sources on the outline turned a quarter, 149.04 um wide and 198.72 um tall, for
a die on which eight copies abut west to east. Its pins, floorplan, grid, seams and clock tree are in the
specification's section "Row derivative", and what the chip provides for it in the integration notes.

``make TARGET-row`` builds it in folders with ``_row`` (``build/synth_row``, ``build/pnr_row``, ``build/handoff_row``),
from revision 2's patched sources, and ``signoff/pochard_cde_row.toml`` signs it off against the 1,350 MHz grade's
limits with the row's outline. Its own checks hold eight copies in a row with ``make check-row-row``, ``make
row-drc-row`` and ``make row-timing-row`` where the grades use the column's checks. ``doc/layout_row.png`` shows its
final layout.

The derivative's first figures come from the run record `Row derivative <../runs/21_row_derivative.rst>`__. A
release run of commit b80347b signed off five of the seven configurations and was stopped before revision 2 of both
grades (run `Release 1.5 run, stopped before revision 2 <../runs/22_release_1_5_run.rst>`__). Since commit 466e7a2
the capture keeps ``smp_ready`` high from the start of a capture to its 256th transfer. Every configuration was laid out again and signed off
with ``--record`` on the working build (run `Sample tap's last beat <../runs/23_last_beat.rst>`__), and release 1.5
is not made: no release run has covered these layouts. The interface description now gives a refused access, and a write
that is ignored, the same wait states just after ``prst_n`` as a local access.
