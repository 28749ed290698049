Spare cells in both grades
==========================

Release 1.2 adds spare cells to the base layers of both grades, as the specification's section "Spare cells" gives
them, and closes both grades again at their own periods from the frozen RTL of commit 7e7711b. The layout scripts
changed in commit 089ca72 and the checks in 4d56f7c; synthesis, the constraints and the floorplan are those of release
1.1, so each grade's synthesized netlist is unchanged. Every figure below is from the layouts of those commits.

Placing the groups
------------------

``flow/pochard_cde/spares.tcl`` runs in the placement stage right after global placement. It lays a grid of 10 by 7
points over the core, 19.76 by 21.14 um, keeps the 46 points that lie over standard cells (18 in the middle band, 14 in
each pocket), and finds at each point the least occupied two-row footprint within 4 um, clear of the macros' halos and
of the placement regions of the channel registers and the through-bus strip. The occupancy is queried from the cells
that global placement left, binned by 2 um, with fixed cells counted ten times. The pocket points take a second group,
and each pin channel takes two groups at a quarter and three quarters of its length, kept to the middle 2 um of the
channel and added to the channel's region. The groups are then legalized with the rest, and every spare is fixed.

Both grades place the same 86 groups, since global placement is the same: 1,634 cells, 172 flops of which 28 on
``pclk``. A group stands up to 5.7 um from its grid point. ``doc/spares.png`` and ``doc/spares_1500.png`` draw the
groups over the placed layouts, ``clk`` groups in red and ``pclk`` groups in green.

The first names joined kind and count, so that ``nand2`` and its count 0 read ``nand_20``; the names now put the count
after an underscore (``spare_clk_07_nand2_0``), and the spare check holds every name to that form.

Layout
------

The first layout of each grade closed, with the released scripts otherwise unchanged. Figures from the flow's own
timing, setup at SS and hold at FF:

================================  ==================  ==================  ==================  ==================
Stage                             1,350 MHz, setup    1,350 MHz, hold     1,500 MHz, setup    1,500 MHz, hold
================================  ==================  ==================  ==================  ==================
placement (ideal clock)           -25.9 ps            .                   -139.6 ps           .
clock tree, repaired              +27.7 ps            +10.0 ps            +19.1 ps            +10.0 ps
global route, before repair       +24.0 ps            -5.0 ps             +3.6 ps             -5.9 ps
global route, repaired            +20.1 ps            +10.0 ps            +22.0 ps            +10.0 ps
detailed route, 0 violations      +27.6 ps            +2.7 ps             +21.5 ps            +6.8 ps
after the ECO                     +27.6 ps            +11.2 ps            no ECO needed       .
================================  ==================  ==================  ==================  ==================

Global routing had no overflow in either grade. In the 1,350 MHz grade the routed hold of 2.7 ps lay under the ECO's
5 ps floor, and the ECO stage inserted 1,547 hold buffers and rerouted 3,060 nets with no router violation, as it did
for release 1.1 (1,502 buffers). The 1,500 MHz grade needed none.

An attempt to move a ``pclk`` spare flop that the tree clocked outside the ``pclk`` registers' arrivals onto a nearby
leaf, judged on the placement estimate, was tried and dropped: on the estimate 18 of the 28 spare flops lay outside,
on the routed layout 4, and the nearby leaves brought none of them nearer the mean. The layouts above are built
without it.

Sign-off
--------

``signoff run signoff/pochard_cde.toml --record`` and ``signoff run signoff/pochard_cde_1500.toml --record`` (sign-off
5 and 6 of the design review) took 22 and 21 minutes and renewed ``runs/signoff.csv``:

.. code-block:: text

   figures: bench_sweep_cycles=17762 synth_cells=59126 die_area_um2=29617 core_area_um2=29243 cell_area_um2=11662
   wire_length_um=5.4503e+05 power_mw=111.49 period_ns=0.741 setup_slack_ns=0.035791 hold_slack_ns=0.011022
   SIGNOFF PASS pochard_cde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: bench_sweep_cycles=17762 synth_cells=61836 die_area_um2=29617 core_area_um2=29243 cell_area_um2=11724
   wire_length_um=5.5448e+05 power_mw=122.44 period_ns=0.667 setup_slack_ns=0.032098 hold_slack_ns=0.007391
   SIGNOFF PASS pochard_cde_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's ``structure``, ``equiv``, ``rtl`` and ``crossings`` passed with the spares in and with no entry for them.
Each grade against release 1.1, whose figures come from ``08_closure.rst`` and ``10_speed_grade_1500.rst``:

==========================================  ======================  ======================
Figure                                      1,350 MHz, 1.1 / 1.2    1,500 MHz, 1.1 / 1.2
==========================================  ======================  ======================
setup slack, func, SS / TT / FF             +40.6 / +159.1 /        +34.9 / +117.1 /
                                            +190.7 ps; +35.8 /      +152.5 ps; +32.1 /
                                            +149.6 / +186.0 ps      +125.3 / +157.6 ps
hold slack, func, SS / TT / FF              +28.2 / +16.9 /         +20.0 / +14.1 /
                                            +11.0 ps; +28.5 /       +8.5 ps; +21.1 /
                                            +16.6 / +11.0 ps        +13.7 / +7.4 ps
setup slack, shift, SS                      +389.6 / +394.9 ps      +399.5 / +399.9 ps
insertion at SS, TT, FF                     294.3 / 219.2 /         285.3 / 212.0 /
(``make check-clock``)                      177.6 ps; 295.7 /       172.4 ps; 294.7 /
                                            222.5 / 181.2 ps        220.9 / 178.9 ps
skew over every sink, SS                    46.2 / 48.1 ps          46.3 / 46.8 ps
register skew (sign-off)                    24.9 / 24.0 ps          23.7 / 23.1 ps
port registers from their mean              9.2 / 14.3 ps           10.0 / 11.0 ps
clock-pin slew at TT                        27.9 / 24.6 ps          24.0 / 27.4 ps
worst slew at SS                            210 / 249 ps            226 / 226 ps
static IR drop, VDD / VSS                   2.01% / 1.40%, the      2.23% / 1.55%, the
                                            same                    same
SLVT share (``make check-cells``)           2.7% / 2.6%             7.9% / 8.4%
DRC markers in stock rules (not judged)     37,317 in 11 rules /    38,019 in 11 rules /
                                            37,064 in 12            37,822 in 12
==========================================  ======================  ======================

The hold path at FF of the 1,500 MHz grade is now the through bus's input ``tu_in_data[32]`` (+7.4 ps), where
release 1.1 had ``scan_in[15]`` into ``u_apb.start_req`` (+8.5 ps). The twelfth stock rule is LIG.LISD.S.7: its 156
markers in the sampled windows all lie inside ``TIEHIx1`` and ``TIELOx1`` spare cells (78 each), the only tie cells
of the layout, so the kit's tie cell layouts carry them. ``M4.S.3`` and ``M4.S.4`` rose from 12 and 4 markers to 19
and 7; sign-off judges none of these rules.

Paths by cone
-------------

``make worst-paths`` with the parasitics of sign-off's timing run, the worst endpoint of each cone at SS. Release 1.1
of the 1,350 MHz grade was timed so from its layout and its sign-off run; the 1,500 MHz figures of release 1.1 are
those of ``10_speed_grade_1500.rst``, timed alike.

=============================================  ===================  ===================
Register group                                 1,350 MHz, 1.1/1.2   1,500 MHz, 1.1/1.2
=============================================  ===================  ===================
phasor's final add, ``cos_result``             +40.2 / +39.9        +45.7 / +39.0
phasor's final add, ``sin_result``             +48.9 / +38.7        +34.6 / +38.8
correlator's accumulator, ``total_imag``       +48.2 / +51.3        +81.2 / +59.3
correlator's accumulator, ``total_real``       +51.1 / +67.7        +57.6 / +61.4
complex multiplier's sign, ``negative_i``      +49.9 / +35.5        +62.6 / +63.1
complex multiplier's sign, ``negative_q``      +53.7 / +46.2        +51.5 / +65.1
=============================================  ===================  ===================

The groups took gaps beside the densest logic, and the cones moved either way, as the plan expected: the complex
multiplier's ``negative_i`` lost 14.4 ps at 1,350 MHz and the correlator's ``total_imag`` 21.9 ps at 1,500 MHz, where
it had the most to spare, and each grade kept at least 32 ps. At 1,350 MHz the worst path is now the complex
multiplier's sign stage, ``high_carry_i[0]`` into ``negative_i`` of lane 7 (+35.5 ps, sign-off +35.8 ps), ahead of the
butterfly's adders and the phasor's final add. At 1,500 MHz it is the butterfly's output register, ``high_s_q[21]``
into ``out_q[177]`` (+32.0 ps, sign-off +32.1 ps), with the phasor's products and the correlator's partial sums within
2 ps. The worst hold path at FF there is the through bus's input ``tu_in_data[32]`` (+6.8 ps in this list, +7.4 ps in
sign-off).

What the spares cost
--------------------

==============================================  ======================  ======================
Figure                                          1,350 MHz, 1.1 / 1.2    1,500 MHz, 1.1 / 1.2
==============================================  ======================  ======================
placed cells without taps and fill              69,500 / 71,205         70,252 / 71,509
cell area with taps (sign-off)                  11,473 / 11,662 um2     11,586 / 11,724 um2
utilization (sign-off)                          64.5% / 65.2%           64.9% / 65.4%
wire                                            541,062 / 545,027 um    551,803 / 554,483 um
leakage of the cells at TT (``make leakage``)   0.121 / 0.124 mW        0.161 / 0.168 mW
  of it LVT / SLVT                              0.077 / 0.043;          0.074 / 0.086;
                                                0.079 / 0.044 mW        0.075 / 0.093 mW
workload power at TT (sign-off)                 110.95 / 111.49 mW      122.23 / 122.44 mW
  of it in the clock network                    11.24 / 11.48 mW        12.52 / 12.54 mW
workload energy (sign-off)                      8,111 / 8,151 nJ        8,775 / 8,790 nJ
==============================================  ======================  ======================

The 1,634 spare cells take 175.4 um2, 1.5% of the cell area and 0.6 points of utilization; the rest of the growth is
repair. Their leakage at TT, summed the same way, is about 2 uW in the 1,350 MHz grade, 2.3% of the cells', and the
clock network of the 172 spare flops adds 0.24 mW to the workload power at 1,350 MHz, against the plan's 0.35 mW. At
1,500 MHz the workload power rose by 0.21 mW in all, and the cells' leakage by 7 uW, most of it SLVT that repair chose
(8.4% of the cells, against 7.9%).

The spare check
---------------

``make check-spares`` and ``make check-spares-1500`` on the final layouts: 52 of 52 items in each grade.

.. code-block:: text

   pass  spare gate inputs on a tie of their own group  (2408 inputs)
   pass  spare flops on a chain of their clock, 0 to 14 clk and 15 pclk  (all)
   pass  spares of the placed layout kept in the final one, by master, place and orientation  (1634 cells)
   info  farthest register from a full group of its clock: u_datapath.lane[2].u_cmul.high_sum_q[9]$_DFF_P_ on clk at
         (158.3, 24.7), 17.0 um
   pass  clk spare flops within 30 ps of the port registers' mean arrival  (mean 273.7 ps over 733 port registers (the
         timer's mean_clock_arrival clk 270.8 ps); 144 spares from -6.0 (spare_clk_28_sdf_1) to +9.9 ps
         (spare_clk_37_sdf_1))
   pass  pclk spare flops within the pclk registers' spread of the port registers' mean arrival  (registers 90.0 to
         93.5 ps over 199, a spread of 3.6 ps; mean 92.4 ps over 119 port registers; 28 spares from -2.7
         (spare_pclk_29_sdf_1) to +1.0 ps (spare_pclk_41_sdf_1))
   info  pclk spare flops beside the pclk registers' own arrivals: 4 outside 90.0 to 93.5 ps, spare_pclk_29_sdf_0
         89.6 ps, spare_pclk_29_sdf_1 89.6 ps, spare_pclk_43_sdf_0 89.7 ps, spare_pclk_43_sdf_1 89.7 ps

The farthest register from a full group of its own clock is 17.0 um away at 1,350 MHz and 16.2 um at 1,500 MHz
(limit 20 um); by region the largest are 17.0 um in the east pocket, 16.8 um in the west pocket, 16.3 um in the band
and 13.6 um in a channel, and 12.8 um (16.1 um) for a ``pclk`` register. ``clk`` spare flops lie from -3.8 to
+13.2 ps of the port registers' mean at 1,500 MHz. The arrivals are midway between early and late at SS with the
final parasitics; the check's own set of port registers gives a mean 2.9 ps later than the timer's
``mean_clock_arrival`` at 1,350 MHz and the same at 1,500 MHz.

The plan asks the ``pclk`` spare flops to arrive "likewise within the pclk registers' spread". The check reads it as
the ``clk`` rule with the bound set by the spread: each ``pclk`` spare within the ``pclk`` registers' spread (3.6 and
4.2 ps) of the mean of the ``pclk`` registers on port paths. Read as "inside the registers' own range of arrivals",
the 1,350 MHz grade misses it by 0.4 ps: the flops of groups 29 and 43 hang on the leaf of the ``pclk`` reset
synchronizer and arrive 0.4 ps before its two flops, the earliest ``pclk`` registers. The check reports that figure on
every run.

The check was seen to fail on a bad input: a copy of the 1,350 MHz final DEF with the A input of
``spare_clk_40_nand2_0`` moved from its tie onto the function net ``_000001_`` gave 50 passed, 2 failed, and exit 1:

.. code-block:: text

   FAIL  spare gate inputs on a tie of their own group  (1 of 2408 elsewhere, such as spare_clk_40_nand2_0/A)
   FAIL  spare ties, gate pins and flop D connected as placed  (1 changed, such as spare_clk_40_nand2_0)

A placed DEF without group 40 failed 20 items, among them the count of every master, the pocket pairing, a broken
chain and the east pocket's reach (20.3 um).

Equivalence
-----------

``make equiv-final`` and ``make equiv-final-1500`` passed: the synthesized netlist equal to the RTL, and a copy of the
routed netlist, without the spare cells and with a buffer in each spare flop's place in its chain, equal to the
synthesized one, register by register. The copy is needed since the equivalence checker pairs every register one to
one; ``tools/README.rst`` gives the steps that led to it. Sign-off's ``equiv`` and ``rtl`` compared the whole routed
netlist with the spares in.

Own checks
----------

Every own check of ``make signoff`` passed on both grades, on the layouts above and their hand-off views:

* ``make check-floorplan``: 93 of 93 in both grades, with release 1.0's outline, pins, macros and grid, and the chains
  of release 1.0 in number and balance: 12,087 flops of the function and 172 spares, ``clk`` chains of 802 to 803
  flops (0.1%).
* ``make check-spares``: 52 of 52 in both grades.
* ``make check-clock``: insertion 295.7 and 294.7 ps at SS (limit 380 ps), skew 48.1 and 46.8 ps over every sink and
  24.9 and 22.7 ps between registers (limit 60 ps), the spare flops among the sinks.
* ``make check-cells``: SLVT 1,855 of 71,205 cells (2.6%) and 5,992 of 71,509 (8.4%), limit 28%.
* ``make scan-sim``: 16 of 16 chains shift in both grades; ``make xprop-sim`` and ``make xprop-sim-netlist``: 9 of 9.
* ``make check-models``: 36 of 36 within 10 ps, the largest difference 5.1 ps (``apb_paddr[4]`` at SS) and 0.8 ps.
* ``make check-column`` and ``make column-drc``: passed in both grades.
* ``make column-timing``: at zero skew, flat, 351.1 ps of setup at SS and 72.7 ps of hold at FF between two 1,350 MHz
  copies (361.0 and 68.8 ps in release 1.1), and 288.5 and 58.8 ps between two 1,500 MHz copies (284.4 and 53.4 ps);
  the models within 5.0 and 4.6 ps of flat on every bit.
* ``make equiv-final`` and ``make equiv-final-1500``: passed.

``scan_en`` now needs 1,118 ps of setup before ``clk`` at SS in the 1,350 MHz shift models (973 ps in release 1.1) and
995 ps at 1,500 MHz (838 ps), since its tree reaches the 172 spare flops in every corner of the core. It is static in
``func`` and shifts at 100 MHz, so neither budget binds, and the integration notes give the new figures. ``pclk``
reaches its flops at 90.7 ps at SS at 1,350 MHz (74.0 ps in release 1.1), since its tree now spans the spare groups at
the ends of the east pocket.

Not run or not checked
----------------------

No fix was made with the spares, so the way a fix uses them (mapping, cutting ties, routing only the changed nets,
sign-off's frozen check) is written down but not exercised. The spare check measures the distance from a register to a
group centre to centre, and not along a route. The plan's closing steps beyond the flow's repair were not needed in
either grade: each first layout closed, so no second or third attempt was made. Power and IR rest on the memories'
Liberty power and the specification's figures, and the memories' paths on their typical-only views with a 10% derate.
DRC ran on 60 of the die's 300 windows, and the markers in 12 stock rules are not judged. LVS traced metal to the
cells' pins, since the kit has no LVS deck.
