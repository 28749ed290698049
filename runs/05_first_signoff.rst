First whole sign-off run
========================

The first whole ``signoff run signoff/pochard_cde.toml`` ran on the RTL of commit 7e7711b and the layout of commit
a460f4a (198.72 x 149.04 um, routed with 0 violations), in both modes at SS, TT and FF. It took 16 minutes and ended
``SIGNOFF FAIL``: 24 checks passed, five failed, and frozen, antenna, rebuilt, levels and faults had nothing to judge.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 37 s
           fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1],
           apb_pwdata[16], apb_pwdata[17], apb_pwdata[18] and 13 more
   FAIL  crossings    1 of 2 items passed, 106 s
           fail unlisted/func: 203 crossings with no [[crossing]] entry: prst_n (asynchronous) to
           u_pclk_reset_sync.stage1 (pclk), rst_n (asynchronous) to u_clk_reset_sync.stage1 (clk), ...
   FAIL  electrical   11 of 13 items passed, 185 s
           fail slew/func/SS: 31 pins over; worst load_slew7069/A 0.3309 ns (at most 0.32),
           u_phasor.g_lane[1].high_sum[7]$_DFF_P_/SE 0.3275 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 190 s
   PASS  gatesim      22 of 22 items passed, 792 s
   FAIL  ir           0 of 2 items passed, 831 s
           fail drop/VDD: 6.0643 % (at most 3), 42.4 mV at u_search.u_figure_memory.u_ram (160.888, 134.4)
           fail drop/VSS: 4.8459 % (at most 3), 33.9 mV at u_search.u_figure_memory.u_ram (160.888, 134.4)
   PASS  clocks       16 of 16 items passed, 954 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pochard_cde: run once with --record, and commit it

Figures
-------

==========================================  ===================================================
Figure                                      Value
==========================================  ===================================================
setup slack, func, SS / TT / FF             +36.9 / +172.2 / +204.0 ps
hold slack, func, SS / TT / FF              +22.4 / +16.9 / +10.8 ps
setup slack, shift, SS                      +486.1 ps
``clk`` mean arrival, SS / TT / FF          273.6 / 204.0 / 164.5 ps
``clk`` register skew                       23.5 ps
port registers from their mean              10.2 ps
clock-pin slew at TT                        23.9 ps
synthesized cells, registers                58,978, 12,087
placed cells, cell area, macro area         68,057, 10,754 um2, 7,256 um2
utilization                                 62.1%
wire                                        534,041 um, 630,418 vias
power of the workload at TT                 103.3 mW, of which 80.0 mW in the macros (estimate)
coverage, lines and branches                99.4% and 98.7%
mutants caught, all and control             93.3% and 95.0%
==========================================  ===================================================

Power and IR drop are estimates, because the macros have only the power that their Liberty views and the
specification's figures give them. Paths that touch the macros rest on their typical-only views with a 10% derate.
DRC ran on 60 of the die's 300 windows, and 31,557 markers in 11 rules that stock blocks break too are not judged.
LVS traced metal and vias to the cells' pins, since the kit has no LVS deck, and the macros are black boxes.

Causes and fixes
----------------

* The unread inputs are the byte address and the upper 16 write-data bits, which the interface ignores. They are now
  allowed with that reason.
* The crossings are the handshakes and the data they qualify. Each is now listed with its scheme, and the data
  crossings as qualified by the synchronized request or acknowledge.
* The slew misses are on the ``scan_en`` tree, whose routed wires took 31 pins up to 3% over the limit. Repair now keeps
  slew 15% under the limit and includes the ``scan_en`` tree.
* The IR drop is local to the register file: its current comes down the one VDD M7 strap above it from the feed at
  y = 130 um, into M6 at four crossings, across to the one VDD M5 strap of its macro grid and into its M4 pins, with
  2.5 to 3.5 mA through each via stack. The phase banks (16.3 and 14.5 mV) are the next worst.
* The record needs a run with ``--record``, which CI cannot make.
