Placed timing at SS and the RTL changes it called for
=====================================================

The first placement of the full design (commit df3853b, trial die 192 x 144 um) timed at SS with scan flops, clock gates,
5% derates and 22 ps of setup uncertainty, with ideal clocks and no timing repair after placement:

=====================================================  =========  =========
Start and end                                          Endpoints  Worst ps
=====================================================  =========  =========
``u_phasor.g_lane[4]`` inside the lane                 11         -173.2
``u_correlator`` inside, the figure stage               38         -125.2
port to ``u_datapath.u_capture``                       1          -121.0
``u_phasor.g_lane[6]`` inside the lane                 15         -120.1
``u_datapath.u_bank_ctrl`` to lane 3                   71         -103.4
``u_datapath.u_bank_ctrl`` to spectrum banks 0 and 1   2          -91.4
``u_phasor.g_lane[0]`` to lane 0                       51         -82.9
=====================================================  =========  =========

Worst slack was -173.2 ps and TNS -30.3 ns over 800 endpoints. The worst path ran from the phasor's interpolation
register through a chain of 11 full adders, the rounding and the quadrant negation into ``sin_out``, and its last
stage drove 17 to 20 fF of wire at 88 to 99 ps a cell, because ``sin_out`` feeds a multiplier across the band. The
correlator's worst path formed ``|R|+|J|`` with its limit in one stage. A sample-tap input passed five or six gates before
its register, after a 333 ps input budget.

Changes
-------

The RTL was changed over 18 rounds of synthesis and placement, each checked with the unit benches and a top-level
harness against the reference model (commit cbfd48a):

* the sample-tap inputs are registered first, and ``smp_ready`` comes from flops,
* the phasor has a request register in each lane, its map is rebalanced over more stages and its output register has
  no logic in front (latency 5 to 7 cycles),
* the multipliers register their data and phasor result in the lane and split the sum over two stages (latency 3 to 5),
* ``|R|+|J|`` is split over two stages,
* spectrum writes pass a register in the band before the channel registers.

The 64-candidate sweep went from 17,750 to 17,762 cycles. Registers went from 8,912 to 12,031 and cells from 59,253 to
59,032.

Result
------

==========================================  ==========  ==========  =========
Run                                         WNS (ps)    TNS (ns)    Endpoints
==========================================  ==========  ==========  =========
first placement, commit df3853b             -173.2      -30.3       800
after the RTL changes, commit cbfd48a       -72.7       -0.18       7
final outline, commit a460f4a               -27.2       -0.32       23
grid and slew margin, commit 9236f2a        -120.3      -1.34       39
synthesis margin, commit ba48c1a            -25.2       -0.07       6
==========================================  ==========  ==========  =========

The second row was timed on the trial die. Its worst path was the correlator's 40-bit accumulator, which must close in
one cycle. The flow adds no timing repair after placement, so those endpoints rest on synthesis' sizing, and a small
RTL change moved the worst single endpoint by 30 to 40 ps. The third row is the placement of the resized outline, with
the worst endpoints in the phasor lanes (-27.2 ps) and the correlator (-19.9 ps), within 5% of the period. The clock
tree stage's repair closes them.

The same RTL placed at -120.3 ps once the grid and the slew repair changed (commit 9236f2a). The worst path was a
multiplier's sum stage, a ripple of eleven full adders that synthesis had sized to meet its estimate by a few ps, whose
first flop drove 14.3 fF of wire at 120 ps and whose last adder drove 3.8 fF at 152 ps of slew. Synthesis now keeps
40 ps more setup uncertainty on ``clk`` than layout does (62 ps in place of 22), which placed the design at -25.2 ps
over 6 endpoints for 161 more cells (commit ba48c1a).
