Clock tree structure
====================

Scratch runs on the placed database of the first netlists (trial die) decided the structure of the ``clk`` tree.

* A trunk of placed buffers from the east pin to the centre, with the tree built only on the trunk's last net and the
  seven gated nets, left the gated branches unbalanced against the free tree: latency 141 to 479 ps, 338 ps of skew.
  Dropped.
* Trunk buffers held as placed and an ordinary tree below them: the tree builder kept the trunk and balanced everything
  under its last buffer, gates included, at 301 to 385 ps. The late registers were the SRAM channel registers, whose leaf
  buffers could not enter the channel regions. The regions are now removed before the tree, which gave 276 to 298 ps.
* Trunks of three BUFx12 gave a mean of 319 ps, two BUFx16f 285 ps, and an SLVT tree 275 ps. The LVT tree with two
  BUFx16f trunk buffers on M6 was kept.
* SRAM clocks: one buffer at the macro fed from a high tree net raised the registers' skew to 51 ps, and one buffer at
  the feed's driver clocked the register file 42 ps after its registers. A pair of buffers, one beside the feed's driver
  and a sized one at the macro, kept skew at 25 ps and put every macro 25 to 34 ps ahead.
* Setup repair after the tree swapped 37,000 cells to SLVT (38%). The flow now restores LVT by slack when the share
  passes 26%, and a repair on few cells then met setup at 26.0%. On the later netlists repair needs 3 to 8% SLVT.

SRAM lead
---------

With every SRAM about 30 ps ahead at SS, hold at FF still failed on their inputs (55 ps of macro hold with derates,
8 ps uncertainty, 5% clock derates), and 48 to 82 hold buffers filled the top of each south pin channel. Each macro's
lead is now the smallest that meets its input hold at FF by 5 ps, at most 50 ps on the placement estimate. On the
final layout of commit a460f4a the leads are 23 to 56 ps at SS.

=====================  ==================  ==================  ==================
Figure                 SS                  TT                  FF
=====================  ==================  ==================  ==================
``clk`` insertion      281 to 307 ps       see sign-off        see sign-off
``clk`` register skew  26.3 ps
=====================  ==================  ==================  ==================

The figures are the flow's own estimate at the ECO stage of commit a460f4a; the sign-off record gives the extracted ones.
