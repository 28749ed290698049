Whole sign-off run that passed
==============================

After the first whole run (``05_first_signoff.rst``) the configuration listed the crossings and the ignored inputs,
each rail got an M7 strap every 4.8 um with a denser grid over the register file, repair kept slew 15% under the limit,
and synthesis kept 40 ps of setup margin on ``clk``. The whole ``signoff run signoff/pochard_cde.toml --record`` on the
layout of commit ba48c1a took 15 minutes and ended as below. The record check wrote ``runs/signoff.csv`` in that run, so
it was not compared.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 38 s
   PASS  crossings    10 of 10 items passed, 104 s
   PASS  electrical   13 of 13 items passed, 163 s
   PASS  slack        36 of 36 items passed, 169 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  power        4 of 4 items passed, 539 s
   PASS  routing      6 of 6 items passed, 544 s
   PASS  drc          3 of 3 items passed, 670 s
   PASS  mutants      2 of 2 items passed, 679 s
   PASS  gatesim      22 of 22 items passed, 685 s
   PASS  ir           2 of 2 items passed, 750 s
   PASS  clocks       16 of 16 items passed, 859 s
   SIGNOFF PASS pochard_cde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==========================================  ====================================  =================================
Figure                                      This run                              First whole run
==========================================  ====================================  =================================
setup slack, func, SS / TT / FF             +50.0 / +160.4 / +194.7 ps            +36.9 / +172.2 / +204.0 ps
hold slack, func, SS / TT / FF              +28.4 / +16.1 / +10.8 ps              +22.4 / +16.9 / +10.8 ps
setup slack, shift, SS                      +408.7 ps                             +486.1 ps
``clk`` mean arrival, SS / TT / FF          279.6 / 208.8 / 168.4 ps              273.6 / 204.0 / 164.5 ps
``clk`` register skew                       24.3 ps                               23.5 ps
port registers from their mean              12.1 ps                               10.2 ps
clock-pin slew at TT                        23.0 ps                               23.9 ps
worst slew at SS                            236 ps (limit 320)                    331 ps, 31 pins over
static IR drop, VDD / VSS                   2.01% / 1.40%                         6.06% / 4.85%
synthesized cells                           59,126                                58,978
placed cells, cell area                     68,681, 10,772 um2                    68,057, 10,754 um2
utilization                                 62.1%                                 62.1%
wire                                        529,696 um, 633,654 vias              534,041 um, 630,418 vias
power of the workload at TT                 103.7 mW (estimate)                   103.3 mW
coverage, lines and branches                99.4% and 98.7%                       99.4% and 98.7%
mutants caught, all and control             93.3% and 95.0%                       93.3% and 95.0%
==========================================  ====================================  =================================

The worst IR drop is still at the register file (14.1 mV on VDD). The project's own checks passed on the same layout
(``make own-checks``): clock insertion 315.4 ps latest at SS with 26.1 ps of skew, SLVT 4.2% of the cells, all 16 scan
chains shifted, the four-state reset simulation on the RTL and the netlist, the floorplan and scan check (88 of 88), and
the timing models within 4.4 ps of the layout at every corner (18 of 18).

Clean rebuild
-------------

``make signoff`` then ran on a clean clone of commit 891fa72, from the sources through synthesis, layout, GDS and the
hand-off views, in 17 minutes. It gave the same figures, ``SIGNOFF PASS pochard_cde: 29 passed``, with the record check
passing against ``runs/signoff.csv``, and the own checks printed 88, 1, 16, 9, 9 and 18 passed with none failed
(floorplan, cells, scan shift, four-state reset on the RTL and on the netlist, timing models; the clock check passed at
every corner).

What the runs do not cover: power and IR rest on the macros' Liberty power and the specification's figures, so they are
estimates; paths that touch the macros rest on their typical-only views with a 10% derate; DRC ran on 60 of the die's
300 windows, and 36,220 markers in 11 rules that stock blocks break too are not judged; LVS traced metal to the cells'
pins, since the kit has no LVS deck, and took the macros as black boxes; the kit has no antenna rules.
