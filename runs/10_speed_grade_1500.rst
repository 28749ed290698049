Speed grade of 1,500 MHz: the frozen RTL closed at 667 ps
==========================================================

The 1,500 MHz grade is a second implementation of the RTL frozen at commit 7e7711b, closed at 667 ps at SS in both
modes. It is built by the same make (``make GRADE=1500 TARGET``, or ``make TARGET-1500``) in folders of its own, from the
same scripts and settings as the released grade, and signed off by ``signoff/pochard_cde_1500.toml``, which includes the
specification's limits of the grade. The released 1,350 MHz grade keeps its layout: after the constraints took the
grade's period, its synthesis and every stage of its layout were rebuilt and came out bit for bit equal to release 1.0
(each DEF and the routed netlist compared by MD5).

Constraints and configuration
-----------------------------

One SDC serves both grades. It takes the grade from ``CDE_GRADE`` (1350 unless named), sets the functional ``clk``
period from it (741 or 667 ps), and derives every ``clk`` figure from that period: the port budgets as 55%, 45% and 40%
of it rounded down to the ps (407, 333 and 296 ps, or 366, 300 and 266 ps), the scan ports' ``func`` budget as the
sample tap's, and the bound on crossings and resets as one period. Uncertainty and derates are those of the released
grade. Each grade's configuration includes its locked limits, the feed points of the grid and a common file (macros,
scan, crossings, extra benches), and states its own ``shift`` and scan budgets, as review row G1 asks: every functional
port keeps its ``func`` budget of the grade in ``shift``, ``scan_*`` keep 5 ns, and take 300 ps in ``func``. Sign-off's
sdc check passed 21 of 21 items in both modes of the 1,500 MHz configuration.

``make check-floorplan`` now also compares the placed DEF of either grade with a committed record of release 1.0's
floorplan (outline, 1,365 pins by layer and shape, 13 macros by master, place and orientation, the 612 stripes of the
grid, and the scan chains' number and balance). Both grades passed it, 93 of 93 items; a record with one pin moved by
36 nm failed it.

The released layout at 667 ps
-----------------------------

``make worst-paths CDE_GRADE=1500`` timed the final layout of release 1.0, with sign-off's parasitics, against the
constraints of the new grade. It missed by 33.8 ps at SS, and 1,680 endpoints lay within 74 ps of the worst. By register
group (``make worst-paths`` sums the endpoints so, with bit and lane indices taken out):

.. code-block:: text

   1680 endpoints within 74 ps of the worst (-33.8 ps), by register group:
     -33.8 ps     43 endpoints  u_phasor.g_lane[].cos_result[]
     -25.8 ps     38 endpoints  u_correlator.total_imag[]
     -25.1 ps     43 endpoints  u_phasor.g_lane[].sin_result[]
     -24.1 ps      8 endpoints  u_datapath.lane[].u_cmul.negative_i
     -22.9 ps     39 endpoints  u_correlator.total_real[]
     -22.9 ps      3 endpoints  u_datapath.u_butterfly.e1_i[]
     -22.2 ps      3 endpoints  u_datapath.u_butterfly.e0_i[]
     -21.7 ps     24 endpoints  u_phasor.g_lane[].cos_product_high[]

These are the cones that the plan names: the phasor's final add, the correlator's one-cycle accumulator and the complex
multiplier's sign stage, with the butterfly's adders and the phasor's products close behind.

Synthesis at 667 ps
-------------------

Synthesis read the same script with the grade's constraints, so the only change was the period (with the script's
40 ps of extra setup uncertainty and 10% late derate on the estimate, as for the released grade):

======================================  ====================  ====================
Figure of synthesis                     1,350 MHz             1,500 MHz
======================================  ====================  ====================
cells                                   59,139                61,849
area with the macros' Liberty area      16,040 um2            16,282 um2
SLVT share                              3.5%                  10.7%
worst slack on the estimate             -47.7 ps              -67.4 ps
======================================  ====================  ====================

The estimate's worst path at 667 ps ran from ``u_correlator.candidate_first`` through a fan-out of 54 and 35 into
``total_real[36]``, which placement buffers; the 1,350 MHz estimate was also negative, by the extra margin that the
script adds.

Layout
------

Every stage ran with the released grade's scripts and settings (8 threads for routing, 4 elsewhere), on the same
floorplan, and the first run closed. Figures from the flow's own timing, setup at SS and hold at FF:

================================  ==========  =========  ==========  ===========  ============
Stage                             Setup       Hold       SLVT        Cells        Utilization
================================  ==========  =========  ==========  ===========  ============
placement (ideal clock)           -139.8 ps   .          4.1%        64,700       60.9%
clock tree, repaired              +16.1 ps    +10.0 ps   8.0%        68,372       64.3%
global route, before repair       +12.6 ps    -9.1 ps    8.0%        68,372       64.3%
global route, repaired            +26.2 ps    +10.0 ps   7.9%        70,252       64.9%
detailed route, 0 violations      +28.0 ps    +5.2 ps    7.9%        70,252       64.9%
================================  ==========  =========  ==========  ===========  ============

Global routing had no overflow. The ECO stage found nothing to mend (hold above its 5 ps floor, no router violation),
and the final layout is the routed one. Repair alone chose the SLVT cells, 7.9% of all cells against the 28% limit;
the SLVT restore to 26% never acted. The run took about two minutes from the netlist to GDS.

Paths after
-----------

``make worst-paths-1500`` on the final layout, with the parasitics of sign-off's timing run:

.. code-block:: text

   func, max paths at SS
     worst 34.6 ps, which sets the figure of this mode and corner
     34.6 ps  u_phasor.g_lane[0].sin_negative_4 -> u_phasor.g_lane[0].sin_result[11]
     34.9 ps  u_phasor.g_lane[1].sin_fraction[5] -> u_phasor.g_lane[1].sin_product_high[10]
     38.7 ps  u_correlator.g_pair[0].imag_low[7] -> u_correlator.imag_sum_word[7]
     39.6 ps  u_phasor.g_lane[3].sin_slope[0] -> u_phasor.g_lane[3].sin_product_low[10]
     39.9 ps  u_phasor.g_lane[0].cos_fraction[1] -> u_phasor.g_lane[0].cos_product_low[10]
   2417 endpoints within 74 ps of the worst (34.6 ps)
   func, min paths at FF
     worst 8.3 ps, which sets the figure of this mode and corner
      8.3 ps  tu_in_data[330] -> u_through_bus.out_data[330]
      8.7 ps  u_datapath.lane[3].u_cmul.carry_word_i[9] -> u_datapath.lane[3].u_cmul.sum_word_i[8]
      8.8 ps  tu_in_data[360] -> u_through_bus.out_data[360]
      8.8 ps  scan_in[15] -> u_apb.start_req
   shift, max paths at SS
     worst 399.5 ps, which sets the figure of this mode and corner
    399.5 ps  u_pclk_reset_sync.stage2 -> u_apb.u_clk_side.u_pclk_reset_sync.stage1

The worst register group of each cone before and after, in ps at SS:

=============================================  =====================  =====================
Register group                                 release 1.0 at 667 ps  1,500 MHz layout
=============================================  =====================  =====================
phasor's final add, ``cos_result``             -33.8                  +45.7
phasor's final add, ``sin_result``             -25.1                  +34.6
correlator's accumulator, ``total_imag``       -25.8                  +81.2
correlator's accumulator, ``total_real``       -22.9                  +57.6
complex multiplier's sign, ``negative_i``      -24.1                  +62.6
complex multiplier's sign, ``negative_q``      -20.3                  +51.5
=============================================  =====================  =====================

The correlator's accumulator, which no pipelining could reach (review row G2), closed on cells and placement alone. The
worst paths are now the phasor's products and final add, led by their launching flops as before.

``make worst-paths`` read its list of each mode at each corner from every path into registers and memories, crossings
and inputs included, worst first. Before, it listed register-to-register paths of ``clk`` alone, so that its shift list
started at a 10 ns register path (9,299 ps) while sign-off's ``shift`` figure is set by the reset crossing of ``pclk``
into ``clk``, bounded by one functional period. On release 1.0 the shift list now starts at 389.5 ps against sign-off's
389.6 ps. On this layout its figures lie within 0.3 ps of sign-off's (setup 34.6 against 34.9 ps, hold 8.3 against
8.5 ps, where sign-off's hold path ``scan_in[15]`` into ``u_apb.start_req`` is fourth in the list at 8.8 ps).

Sign-off
--------

``signoff run signoff/pochard_cde_1500.toml --record`` on the final layout took 20 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 168 s
   PASS  ir           2 of 2 items passed, 986 s
   PASS  mutants      2 of 2 items passed, 1047 s
   PASS  gatesim      22 of 22 items passed, 1173 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_sweep_cycles=17762 synth_cells=61836 die_area_um2=29617 core_area_um2=29243 cell_area_um2=11586
   wire_length_um=5.518e+05 power_mw=122.23 period_ns=0.667 setup_slack_ns=0.034934 hold_slack_ns=0.008545
   SIGNOFF PASS pochard_cde_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both grades side by side, the 1,350 MHz figures from ``08_closure.rst``:

==========================================  ====================  ====================
Figure                                      1,350 MHz, 741 ps     1,500 MHz, 667 ps
==========================================  ====================  ====================
setup slack, func, SS / TT / FF             +40.6 / +159.1 /      +34.9 / +117.1 /
                                            +190.7 ps             +152.5 ps
hold slack, func, SS / TT / FF              +28.2 / +16.9 /       +20.0 / +14.1 /
                                            +11.0 ps              +8.5 ps
setup slack, shift, SS                      +389.6 ps             +399.5 ps
insertion at SS, TT, FF                     294.3 / 219.2 /       285.3 / 212.0 /
(``make check-clock``)                      177.6 ps              172.4 ps
skew over every sink, SS                    46.2 ps               46.3 ps
register skew (sign-off)                    24.9 ps               23.7 ps
port registers from their mean              9.2 ps                10.0 ps
clock-pin slew at TT                        27.9 ps               24.0 ps
worst slew at SS                            210 ps                226 ps
static IR drop, VDD / VSS                   2.01% / 1.40%         2.23% / 1.55%
SLVT share (``make check-cells``)           2.7%                  7.9%
placed cells, cell area                     69,500, 11,473 um2    70,252, 11,586 um2
utilization                                 64.5%                 64.9%
wire                                        541,062 um,           551,803 um,
                                            648,397 vias          657,148 vias
DRC markers in stock rules (not judged)     37,317                38,019
coverage, lines and branches                99.8% and 99.7%       99.8% and 99.7%
mutants caught, all and control             100% and 100%         100% and 100%
64-candidate sweep                          17,762 cycles         17,762 cycles
==========================================  ====================  ====================

Power at TT
-----------

Sign-off's power figure is the workload run (``test=workload,seed=1``) at TT, with each grade's own ``clk`` period.
``make leakage`` sums the Liberty leakage of every cell of the final layout at TT by flavour, without activity.

==============================================  ====================  ====================
Power at TT                                     1,350 MHz             1,500 MHz
==============================================  ====================  ====================
workload power (sign-off)                       110.95 mW             122.23 mW
of it in the memories                           80.02 mW              88.75 mW
of it in the clock network                      11.24 mW              12.52 mW
workload energy (sign-off)                      8,111 nJ in 73.1 us   8,775 nJ in 71.8 us
leakage (sign-off, with the workload's states)  1.825 mW              1.877 mW
leakage of the cells (``make leakage``)         0.121 mW              0.161 mW
  of it LVT / SLVT / RVT                        0.077 / 0.043 /       0.074 / 0.086 /
                                                0.0002 mW             0.0002 mW
leakage of the memories (``make leakage``)      1.676 mW              1.676 mW
==============================================  ====================  ====================

The cells' leakage rises by a third, as SLVT cells go from 2.7% to 7.9% of the cells and take from a third to over half
of it; the memories' leakage, which is most of the total, does not change. The workload's power rises by 10%, nearly
as the frequency, and most of it is the memories' Liberty power with the specification's figures, an estimate.

Own checks on the 1,500 MHz layout
----------------------------------

Each ran as ``make CHECK-1500`` on the same layout and its hand-off views:

* ``make check-floorplan-1500``: 93 of 93, the floorplan of release 1.0 included.
* ``make check-clock-1500``: insertion 285.3 ps at SS (limit 380 ps), skew 46.3 ps over every sink and 23.5 ps between
  registers (limit 60 ps); 212.0 and 172.4 ps of insertion at TT and FF.
* ``make check-cells-1500``: SLVT 5,524 of 70,252 cells, 7.9% (limit 28%).
* ``make scan-sim-1500``: 16 of 16 chains shift; ``make xprop-sim-netlist-1500``: 9 of 9.
* ``make check-models-1500``: 36 of 36 within 10 ps, the largest difference 0.9 ps (``scan_out[1]`` at SS).
* ``make check-column-1500`` and ``make column-drc-1500``: passed, with 3,591 bus pins met and no rule at the seam that
  one copy lacks.
* ``make column-timing-1500``: at zero skew 284.4 ps of setup at SS and 53.4 ps of hold at FF between two copies, flat;
  the models within 5.0 ps of flat on every bit. Its first run gave 358.4 ps of setup, because the column's constraints
  named 741 ps; they now take the period from the grade's func hand-off constraints, and the released grade's figures
  (361.0 and 68.8 ps) are unchanged.
* ``make equiv-final-1500``: the synthesized netlist equal to the RTL, and the routed one to the synthesized one.
* ``make bench-1500``: all eleven runs pass at 0.667 ns.

Not run or not checked
----------------------

The plan's closing steps (SLVT on the critical cones, sizing, the tree's balance) were not needed beyond what the flow's
repair does: the first layout closed, so no second or third attempt was made. The hold margin at FF (+8.5 ps) is
thinner than the released grade's (+11.0 ps). Power and IR rest on the memories' Liberty power and the specification's
figures, and the memories' paths on their typical-only views with a 10% derate. DRC ran on 60 of the die's 300 windows,
and 38,019 markers in 11 stock rules are not judged. LVS traced metal to the cells' pins, since the kit has no LVS deck.
