Metal change 1 in both grades
=============================

Revision 1 of each grade makes the two changes of the specification's section "Metal revision 1" in the metal and
via layers of release 1.2, with its spare cells. The change script is ``flow/pochard_cde/change1.tcl`` with
``change_lib.tcl``, ``change1_route.tcl``, ``splice_routes.py`` and ``change1_finish.tcl``, first committed in 6526d09
and in its final form from 73d74ef. The RTL patch is in commit 4134879, the testbench and model patches in 704b480.
Every layout figure below the attempts is from the layouts that make built from commit 73d74ef on release 1.2's rebuilt
final databases, whose final DEFs equal the release's by MD5; the attempts' rows before the last were built by the
earlier states of the same scripts.

Base comparison
---------------

The digests ``eco/base_digest.json`` and ``eco/base_digest_1500.json`` were written from the clean build of release 1.2
that ``runs/13_release_1_2.rst`` records, whose final DEFs match the working build by MD5 and whose GDS files differ only
in their time stamps (every per-layer hash equal). Each holds 80 tiles of cells (153,649 cells at 1,350 MHz and
155,941 at 1,500 MHz, fill included), the pins, the outline and 39 GDS layers, 27 of them base layers. Writing or
checking takes 10 to 12 s a grade. Every revision build checks its base first: 111 of 111 items passed in both
grades. A rebuild with one cell moved by one site, given to the revision's make in place of the base, stopped it
before the change:

.. code-block:: text

   FAIL  cells in tile x04_y03 (79.488 55.890 99.360 74.520 um)  (2969 cells against 2969)
   FAIL  cells, all of them  (153649 cells against 153649)
   109 passed, 2 failed
   make: *** [flow/flow.mk:99: build/pnr_eco1_badbase/base.checked] Error 1

A copy of the GDS with one M1 supply path deleted failed on layer 19/0, and one with a box added on M4 passed with M4
reported as changed. The release 1.2 layout rebuilt into another folder during that test gave the same final DEF by
MD5.

Attempts on change A
--------------------

Change B closed at its first binding with slack of more than a microsecond at SS. Change A's next state crosses the
die, and took three binding rules; the figures are the flow's own timing with its extraction, setup at SS of the worst
path into the port register and of the port:

=========================================================  ==================  ==================
Binding of change A                                        1,350 MHz           1,500 MHz
=========================================================  ==================  ==================
nearest free gate of each kind, level by level; port       -39.8 ps, port      not run
register nearest the pin                                   +271.3 ps
detect shared out among full groups, six bits each; a      +16.9 ps, port      -81.3 ps, port
``BUFx4f`` beside a weak gate that leaves its group;       +271.3 ps           +234.0 ps
repeaters every 40 um; port register nearest the pin
as above, port register beside ``estimate_valid``          +182.3 ps, port     +21.2 ps, port
                                                           +129.5 ps           +122.7 ps
as above, inputs after their input buffers, gates of the   +174.1 ps, port     +70.4 ps, port
logic's own clock unless another stands 8 um nearer        +127.3 ps           +120.7 ps
=========================================================  ==================  ==================

In the first binding each level of the detect took the nearest free gate, so the 20 ``NAND2xp5`` of the first level
filled ten groups and the later levels hopped 15 to 50 um between groups on ``NOR2xp33`` and ``NAND2xp5`` outputs of 4 to
20 fF: six levels at about 70 ps and an unrepeated 80 um hop of 82 ps. Sharing the bits out among whole groups kept three
levels inside each group, and a group's own ``BUFx4f`` now drives any output that leaves it. With the register beside
the west pins the next state still crossed about 240 um, seven repeaters of about 35 ps, and missed by 81 ps at
1,500 MHz. The register that drove the port in release 1.2, ``estimate_valid``, stands in the middle band, and its port
path had room: with the new register beside it, the next state crosses half the die and the port path is what it was.
The last row answers the first whole sign-off's port buffer item (the APB inputs had been tapped ahead of their input
buffers) and gives the east pocket's ``pclk`` groups to change B first. An own-clock rule of 20 um that also kept the
detect's groups on ``clk`` put it in groups up to 35 um from the flops and missed by 106.9 ps at 1,500 MHz, and was
dropped for the 8 um rule.

While the second rule was tried, the search for the nearest spare of a group or clock was found to skip entries without
counting them, so that it could return another spare than the nearest; the runs above the third row in this table were
made after that was mended, except the first, which used no filter.

The spares and nets
-------------------

==============================  ===================================  ===================================
                                1,350 MHz                            1,500 MHz
==============================  ===================================  ===================================
spares used                     67 in 19 groups: 49 for change A,    75 in 21 groups: 53 for change A,
                                18 for change B                      22 for change B
by master                       24 ``NAND2xp5``, 11 ``NOR2xp33``,    23 ``NAND2xp5``, 11 ``NOR2xp33``,
                                9 ``AO22x1``, 8 ``AND2x2``,          9 ``AO22x1``, 10 ``AND2x2``,
                                8 ``BUFx4f``, 4 ``OR2x2``,           16 ``BUFx4f``, 3 ``OR2x2``,
                                2 ``OAI21xp5``, 1 ``SDFHx1``         2 ``OAI21xp5``, 1 ``SDFHx1``
port register                   ``spare_clk_36_sdf_1``, +6.4 ps      ``spare_clk_49_sdf_0``, +2.2 ps
                                from the port registers' mean        from the port registers' mean
nets routed                     159: 65 new, 62 tapped, 32 ties      168: 73 new, 62 tapped, 33 ties
full groups left                67 of 86                             65 of 86
==============================  ===================================  ===================================

The spare check (``make check-spares-eco1``, ``make check-spares-1500-eco1``) passed 49 of 49 in both grades and reports
what is left for the next change by region. At 1,350 MHz:

.. code-block:: text

   info  region            clock  groups  full  sdf  inv  nand2  nor2  and2  or2  xor2  xnor2  ao22  oai21  buf  hold
   info  west pocket       clk        28    26   56   56     56    56    28   28    28     28    28     28   26    56
   info  middle band       clk        18    11   35   36     32    35    18   18    18     18    18     18   13    36
   info  east pocket       clk        14     9   28   28     18    23    10   13    14     14    10     13   13    28
   info  east pocket       pclk       14     9   28   28     18    23    10   11    14     14     9     13   14    28
   note  clk registers in the middle band: farthest 34.0 um from a full free clk group ...; 608 of 4833 beyond 20 um
   note  clk registers in the east pocket: farthest 37.1 um from a full free clk group ...; 936 of 2750 beyond 20 um
   note  pclk registers in the east pocket: farthest 29.1 um from a full free pclk group ...; 96 of 199 beyond 20 um

and at 1,500 MHz 307 of 4,552, 1,232 of 2,909 and 103 of 199 registers lie beyond 20 um of a full free group of their
clock in the same three regions (farthest 26.1, 45.2 and 36.6 um); the west pocket and the channels keep every register
within 20 um. A group whose ``BUFx4f`` carries a repeater no longer counts as full, which is most of the middle band's
loss. The detect still takes about ten gates from ``pclk`` groups, where they stand more than 8 um nearer than a ``clk``
group.

``doc/change1.png`` and ``doc/change1_1500.png`` draw the used spares and the routed nets. No routed net detours: each
wire is within a few um of the box of its pins, and the ties within 1 to 3 um. The tapped APB inputs grow from about
1 um to about 30 um, since change B's gates stand about 30 um in from the east pins.

Layers and masks
----------------

The hand-off's mask list (``make handoff-eco1``) compares each revision's GDS with release 1.2's, flat, layer by layer.
12 of 39 layers differ in both grades, M2 to M7 and V1 to V6. M1's content differs, since the revision adds V1 vias
(300 and 326 M1 pads) and removes others (232 and 253), but every pad lies wholly inside a pin of the cell below it, so
the M1 mask is unchanged. Sign-off's frozen check counts those pads as changes on M1, and the revision's configuration
exempts the routed nets by name on every layer (22 of 22 items passed in both grades).

Sign-off
--------

``signoff run signoff/pochard_cde_eco1.toml --record`` (sign-off 7) and ``signoff run signoff/pochard_cde_1500_eco1.toml
--record`` (sign-off 8) took 26 and 31 minutes and added their rows to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       22 of 22 items passed, 293 s
   PASS  gatesim      24 of 24 items passed, 1575 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=159
   SIGNOFF PASS pochard_cde_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       22 of 22 items passed, 317 s
   PASS  gatesim      24 of 24 items passed, 1824 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pochard_cde_1500_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The revisions' figures against release 1.2 (sign-off 5 and 6 and the release runs):

==================================  ===================  ===================  ===================  ===================
Figure                              1,350 MHz, 1.2       revision 1           1,500 MHz, 1.2       revision 1
==================================  ===================  ===================  ===================  ===================
setup at SS, ``func``               +35.8 ps             +35.8 ps             +32.1 ps             +32.1 ps
hold at FF, ``func`` and ``shift``  +11.0 ps             +11.0 ps             +7.4 ps              +7.5 ps
setup at SS, ``shift``              +394.9 ps            +393.5 ps            +399.9 ps            +399.8 ps
port registers from their mean      14.3 ps              14.3 ps              11.0 ps              10.9 ps
register skew at SS                 24.0 ps              24.0 ps              23.1 ps              23.1 ps
workload power at TT                111.495 mW           111.498 mW           122.436 mW           122.441 mW
wire length                         545,027 um           546,469 um           554,483 um                 556,019 um
static IR drop, VDD                 2.01%                2.01%                2.23%                2.23%
DRC stock markers                   37,064               37,080               37,822               37,833
==================================  ===================  ===================  ===================  ===================

The shift mode's setup lost 1.4 ps at 1,350 MHz on the path from ``u_pclk_reset_sync.stage2``, whose wires the change
did not touch but which runs beside a routed net. The worst path of every other mode and corner is the one of release
1.2 with the same slack (``make worst-paths-eco1``).

The change's own paths, with sign-off's parasitics (``make change-paths-eco1`` and ``make change-paths-1500-eco1``):

==========================================  ===================  ===================
Path                                        1,350 MHz            1,500 MHz
==========================================  ===================  ===================
detect into the port register, setup at SS  +186.9 ps            +82.8 ps
port register to ``est_valid``, SS          +135.5 ps            +131.3 ps
into DONE, setup at SS                      +1,415.2 ps          +1,447.2 ps
into DONE, hold at FF                       +73.3 ps             +77.7 ps
next state into the port register, FF       +88.0 ps             +151.8 ps
port register to ``est_valid``, FF          +93.5 ps             +84.1 ps
==========================================  ===================  ===================

No hold buffer was needed: the shortest new paths, into DONE from ``apb_pwdata[1]`` through its input buffer and
three spare gates at 1,350 MHz and from ``done_ack`` at 1,500 MHz, have 73 and 78 ps at FF. The base's hold of the
1,500 MHz grade reads 7.4 ps in release 1.2's runs and 7.5 ps here, on the same path into the through bus.

Clock and own checks
--------------------

``make check-clock-change-eco1`` and ``-1500-eco1`` compare the tree with release 1.2's at each corner:

=======  ==========================  ==========================
Corner   1,350 MHz insertion, skew   1,500 MHz insertion, skew
=======  ==========================  ==========================
SS       295.7 ps (+0.0), 48.1 ps    294.7 ps (+0.0), 46.8 ps
TT       222.6 ps (+0.1), 39.4 ps    220.9 ps (+0.0), 42.6 ps
FF       181.2 ps (+0.0), 38.1 ps    179.0 ps (+0.1), 39.5 ps
=======  ==========================  ==========================

``make own-checks-eco1`` and ``make own-checks-1500-eco1`` passed every check on both revisions: the floorplan against
release 1.0's record (93 of 93, on the final DEF), the spare check, the clock check and its comparison, SLVT share, the
16 chains shifting in the scan simulation, the four-state reset on the patched RTL and on the revision's netlist, the
timing models (36 of 36), the column's pins, DRC and through bus, ``make check-change`` (no clock net among the routed
nets, each new, tapped or a used group's tie, and the configuration's list equal to the change's) and the equivalence
of the routed netlist with the patched RTL. The LEF of each revision is release 1.2's: its own abstract equals it in all
1,367 pins and the obstructions, with the supply pins listed first.

Own checks seen to fail
-----------------------

.. code-block:: text

   check_change.py, the 1,350 MHz change list with clknet_leaf_12_pclk added:
   FAIL  no clock net routed  (1 clknet_leaf_12_pclk)
   FAIL  the sign-off's exempt nets are the change's  (159 listed, 1 missing clknet_leaf_12_pclk, 0 not routed)
   compare_clock.py, the revision's FF insertion set to 192.0 ps in a copy of its log:
   FAIL  clk insertion at FF within 10 ps of the base  (192.0 ps against 181.2 ps, +10.8 ps)
   compare_lef.py, one VDD rectangle of the base LEF moved by 8 nm:
   FAIL  abstract against build/handoff/pochard_cde.lef: 1 pins differ VDD
   check_spares.py --change, a used NAND2's input moved back onto its tie:
   FAIL  used spare inputs off the ties, but for the count listed  (spare_clk_54_nand2_0 1 (A), listed 0, a nand2 keeps 0)
   check_spares.py --change, a free XOR2's output joined to a function net:
   FAIL  free spare gate outputs open  (spare_clk_56_xor2_0/Y on _000328_)
   mask_changes.py, a box added on M1 of a copy of the base GDS:
   1 of 39 layers differ: M1

The testbench's new run failed on each of six faults planted in a copy of the patched RTL (``est_valid`` not gated,
DONE cleared by a write of 0, the clear winning over the run end, the clear only on exactly 0x2, no clear while
CORE_RESET is set, the clear one edge late).

What was not run
----------------

* No wafer exists; the mask list is computed from the two GDS files.
* The reach from a register to a full free group is reported, not held, for the revision, as the specification says.
* DRC judges 60 of the die's 300 windows, as for release 1.2; the routed nets lie mostly in the east pocket and the
  middle band, and whether those windows cover them was not checked.
