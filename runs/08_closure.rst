Skew over every clock sink, and the sign-off that passed on it
==============================================================

The layout signed off in ``07_signoff.rst`` kept its register skew within 60 ps, but ``make check-clock`` then
measured registers alone. Measured over every ``clk`` sink, with the same definition (the spread of the arrivals taken
midway between early and late), it was 202.6 ps at SS: the eight clock gates of the RTL sat high in the tree, their clock
pins at 91.5 to 180.6 ps against registers at 268.0 to 294.1 ps, and the memories reached down to 235.2 ps. The check
now reports skew over the registers and over every sink, clock gates and memory clock pins included, and fails where
either exceeds 60 ps at SS. Its first run on the new layout failed, at 78.2 ps.

Clock gates at the leaves
-------------------------

Every trial ran the clock stage on the same placement and was read by ``make check-clock`` on the placement estimate.

=========================================================================  ==================  =================
Clock gates                                                                 Every sink (SS)     Registers (SS)
=========================================================================  ==================  =================
eight gates high in the tree (final layout of ``07_signoff.rst``)           202.6 ps            26.1 ps
each leaf buffer of a gate's branch made a gate after the tree              78.2 ps             36.4 ps
clusters of at most 20 registers a copy (ICGx4), the tree on every net      108.8 ps            30.8 ps
the same, with the tree built on the trunk and ``pclk`` alone               78.1 ps             35.8 ps
ICGx8DC copies, at most 20, 16 or 28 registers a cluster                    57.7, 53.1, 59.8    20.2, 20.5, 22.2
ICGx8DC, at most 16 registers within 15 um                                 36.3 ps             15.1 ps
=========================================================================  ==================  =================

A gate made out of a leaf buffer kept the buffer's place in the balanced tree but added its own delay (44 ps at SS for
an ICGx4 with about 20 registers), and with the tree built on every net the builder put a buffer under each copy. Built
on the trunk and ``pclk`` alone, the tree takes each copy as a sink with its own delay. The strongest gate (ICGx8DC, under
30 ps) brought the spread under 60 ps, but clusters of registers that one gate reaches across the die were up to 85 um
wide and gave 84.6 ps of clock slew at a register. Clusters are now split until they hold at most 16 registers within
15 um: 993 copies, about 700 um2, which raise the utilization from 62.1% to 64.5%.

Memories and their channel registers
------------------------------------

With the memories' lead held to 35 ps, global routing left one edge over capacity at the top of a south pin channel
(x 65.5 um, y 42.2 um), where 141 hold cells stood on the inputs of spectrum bank 5. A limit of 40 ps, what the skew
leaves over the registers' spread and the gates' delay, routed with no overflow, but hold repair still put 671 cells on
memory inputs, against 561 before, up to 103 on one bank. The registers that drive memory inputs are now RVT flops,
about 8 ps slower from clock to output at FF: 443 hold cells on memory inputs, and leads of 15 to 37 ps on the
placement estimate.

Shared edges and slew
---------------------

The column check (``make check-column``) found one net on the top M4 track, 24 nm inside the north edge, with M3 line ends
19 nm from it. M1 to M6 now keep a band of 0.1 um along the north and south edges clear, and the check found no shape
within the rules.

The first whole sign-off of this layout failed one item:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 209 s
           fail slew/func/SS: 1 pins over; worst load_slew7609/A 0.3221 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew7609/A 0.3221 ns (at most 0.32)

The pin sat on the ``scan_en`` tree behind a BUFx2 that drove 46 fF toward the test enables of the gate copies. Under the
case analysis of ``scan_en`` the layout tool read 96 ps there, and 322 ps with the port free, as sign-off reads it in
both modes. Electrical repair now runs with ``scan_en`` free, and the ECO round runs where any pin is within the repair
margin of its limit.

Equivalence
-----------

The equivalence checker, which had proved the routed netlist against the RTL in under three minutes, found no relation between the RTL's
registers and those behind the 993 copies, in every mode tried, within 25 minutes. With the eight gates merged back and
named as in the RTL it passed in two minutes, so the copies are the cause. ``make equiv-final`` now proves the
synthesized netlist against the RTL (20 s) and the routed netlist against the synthesized one register by register,
taking the copies of a gate to power up alike (4 s).

Sign-off
--------

``signoff run signoff/pochard_cde.toml --record`` on the layout of commit db86e70 took 29 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 250 s
   PASS  clocks       16 of 16 items passed, 1568 s
   PASS  mutants      2 of 2 items passed, 1614 s
   PASS  gatesim      22 of 22 items passed, 1720 s
   figures: bench_sweep_cycles=17762 synth_cells=59126 die_area_um2=29617 core_area_um2=29243 cell_area_um2=11473
   wire_length_um=5.4106e+05 power_mw=110.95 period_ns=0.741 setup_slack_ns=0.040593 hold_slack_ns=0.011004
   SIGNOFF PASS pochard_cde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ====================================  =================================
Figure                                      This run                              ``07_signoff.rst``
==========================================  ====================================  =================================
setup slack, func, SS / TT / FF             +40.6 / +159.1 / +190.7 ps            +50.0 / +160.4 / +194.7 ps
hold slack, func, SS / TT / FF              +28.2 / +16.9 / +11.0 ps              +28.4 / +16.1 / +10.8 ps
setup slack, shift, SS                      +389.6 ps                             +408.7 ps
insertion at SS, TT, FF (make check-clock)  294.3 / 219.2 / 177.6 ps              315.4 ps at SS, with a driver
skew over every sink at SS                  46.2 ps                               202.6 ps
register skew (sign-off)                    24.9 ps                               24.3 ps
port registers from their mean              9.2 ps                                12.1 ps
clock-pin slew at TT                        27.9 ps                               23.0 ps
worst slew at SS                            210 ps (limit 320)                    236 ps
static IR drop, VDD / VSS                   2.01% / 1.40%                         2.01% / 1.40%
placed cells, cell area                     69,500, 11,473 um2                    68,681, 10,772 um2
utilization                                 64.5%                                 62.1%
wire                                        541,062 um, 648,397 vias              529,696 um, 633,654 vias
power of the workload at TT                 111.0 mW (estimate)                   103.7 mW
coverage, lines and branches                99.8% and 99.7%                       99.4% and 98.7%
mutants caught, all and control             100% and 100%                         93.3% and 95.0%
==========================================  ====================================  =================================

The own checks ran on the same layout: ``make check-clock`` passed at every corner, ``make check-models`` 36 of 36
within 5.0 ps, ``make check-column``, ``make column-drc`` and ``make column-timing`` passed, ``make check-cells`` gave
2.7% SLVT, and ``make check-floorplan`` 88 of 88. The coverage and mutant figures count the two extra benches; the
top-level bench alone, which binds at a release, gives 99.4% and 98.7%, and 93.3% and 95.0%.

Worst paths
-----------

``make worst-paths`` on this layout, with sign-off's parasitics, in ps (slack, start, end, and the stage with the largest
delay). Its setup figure lies 0.4 ps from sign-off's.

.. code-block:: text

   func, setup at SS
     40.2  u_phasor.g_lane[2].cos_product_low[5] -> u_phasor.g_lane[2].cos_result[11]   launching flop, 70.7
     40.7  u_phasor.g_lane[2].cos_product_low[5] -> u_phasor.g_lane[2].cos_result[10]   launching flop, 70.7
     48.2  u_correlator.sum_imag[0] -> u_correlator.total_imag[14]                       OR3x1 of the adder, 56.6
     48.9  u_phasor.g_lane[0].sin_negative_4 -> u_phasor.g_lane[0].sin_result[11]       launching flop, 68.4
     49.9  u_datapath.lane[7].u_cmul.high_sum_i[0] -> lane[7].u_cmul.negative_i         launching flop, 70.6
   func, hold at FF
     11.0  u_through_bus.out_data[276] -> u_through_bus.out_data[272] (scan input)       launching flop, 23.7
     11.0  u_through_bus.out_data[134] -> u_through_bus.out_data[133] (scan input)       launching flop, 23.6
     11.0  u_through_bus.out_data[314] -> u_through_bus.out_data[312] (scan input)       launching flop, 23.8
     11.1  u_phasor.g_lane[0].cos_product_low[9] -> u_phasor.g_lane[0].cos_negative_4   launching flop, 25.0
     11.1  u_through_bus.out_data[135] -> u_through_bus.out_data[140] (scan input)       launching flop, 23.5
   shift, setup at SS
   9299.1  u_phasor.g_lane[2].cos_product_low[5] -> u_phasor.g_lane[2].cos_result[11]   launching flop, 70.7
   shift, hold at FF
     11.0  u_through_bus.out_data[276] -> u_through_bus.out_data[272] (scan input)       launching flop, 23.7

The worst setup paths are the phasor's final add of a cosine or sine product and the correlator's adder into its
totals, with the launching flop as the largest stage. To gain 10% of frequency (67 ps), the first step would be to split
the phasor's final add and the correlator's total across one more register each, since both sit 40 to 50 ps from the
clock, and then to let repair use SLVT beyond the 2.7% of cells that it takes now, within the 28% that the
specification allows.

Not run or not checked: power and IR rest on the macros' Liberty power and the specification's figures, and the
memories' paths on their typical-only views with a 10% derate. DRC ran on 60 of the die's 300 windows, and 37,317
markers in 11 rules that stock blocks break are not judged. LVS traced metal to the cells' pins, since the kit has no
LVS deck.
