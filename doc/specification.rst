Pochard-CDE specification
=========================

Pochard-CDE estimates the chromatic dispersion of one lane of a self-coherent receiver. It captures a block of 2,048 complex
samples, transforms it into a spectrum with a 2,048-point FFT, rotates the spectrum by the quadratic-phase filter of each of up to
64 candidate dispersion indices, and correlates bins k and k+1,024 of every rotated spectrum. The figure of merit of a candidate is
summed over one to sixteen blocks, and the candidate with the highest figure is reported to the lane equalizer. The equalizer loads
the estimate at link bring-up and after fiber switchovers.

The block is an ASAP7 hard macro named ``pochard_cde``, built flat as one level. It closes at 741 ps (1.35 GHz) at the slow corner
(SS, 0.63 V, 100 C), and a second speed grade of the same RTL closes at 667 ps (1.5 GHz) on the same outline, pins and
grid (Timing, Speed grades). Eight copies stand in a column on the chip, abutted north to south with no channel, and the chip's 513-bit
tap-update bus passes through each copy with exactly one register stage.

Ports, registers and the outcome of every request are given in the interface description (Pochard-CDE interface). This document
gives the function, the number formats that make results bit-exact, the schedule, and the floorplan and clocking of the macro.

Units
-----

Every unit is one Verilog module in one file. Macros, clock gates and synchronizers sit behind wrappers, so that no unit names a kit
cell.

=====================  =================================================================================================
Unit                   Function
=====================  =================================================================================================
``cde_capture``        sample tap handshake, first-beat alignment, 10-bit to 16-bit format
``cde_bank_ctrl``      addresses for capture, passes and sweep, bank crossbar, read and write reorder buffers
``cde_butterfly``      radix-8 network across the eight lanes, or two radix-4 networks, with the 1/8 or 1/4 scaling
``cde_cmul``           one per lane: 16-bit by 12-bit complex multiplier with rounding and saturation
``cde_phasor``         twiddle phases, candidate phases, and the phase to 12-bit cos/sin map of every lane
``cde_correlator``     four conjugate products a cycle, adder tree, 40-bit saturating accumulators, figure of merit
``cde_search``         sequencer of capture, passes, sweep and blocks, figure memory update, best candidate
``cde_apb``            APB registers in the ``pclk`` domain, and the handshakes to the ``clk`` domain
``cde_through_bus``    the 513-bit register stage of the tap-update bus
wrappers               ``cde_sram_256x64``, ``cde_sram_256x32``, ``cde_rf_64x64``, ``cde_clock_gate``, ``cde_sync``,
                       ``cde_reset_sync``
=====================  =================================================================================================

The sizing parameter is ``LANES``. The implemented and signed-off value is 8, which the first full synthesis chose (see
`Size`_). All widths, counts and the schedule below are for eight lanes.

Operation
---------

Software writes the unit phase of every bin through the phase window, sets the candidate start, step and count and the block
count, and writes START. For each block of a run the macro then

1. captures 256 beats of eight samples from the sample tap into spectrum set S0,
2. runs four transform passes between sets S0 and S1, which leave the spectrum in S0,
3. sweeps all candidates back to back. For candidate n it rotates every bin by the phase of index
   ``start + n*step``, forms the conjugate products of bins k and k+1,024, accumulates them, and adds the figure of the block to
   the candidate's entry in the figure memory.

After the last block the best candidate is presented on ``est_index`` and ``est_figure`` with a one-cycle ``est_valid``, copied
into the result registers, and ``done`` is asserted.

Number formats
--------------

All arithmetic is two's complement. ``round(x, s)`` is round-half-up division by 2^s, computed as ``(x + 2^(s-1)) >>> s``.
``sat_w(x)`` limits x to the signed w-bit range. A complex value has a real part I and an imaginary part Q of equal width.

Capture
~~~~~~~

A 10-bit sample becomes the 16-bit spectrum format as the sample times 64. Beat t of a block carries samples 8t to 8t+7, so
sample 8t+l stands on lane l: I in ``smp_data[20l+9:20l]`` and Q in ``smp_data[20l+19:20l+10]``. Sample m is stored at position m
of S0.

Transform
~~~~~~~~~

The FFT is decimation in frequency with radices 8, 8, 8 and 4, in place. Let ``S[i]`` be position i of the set being read.
Pass p (1 to 3) has span L = 256, 32 and 4 and size N = 8L = 2048, 256 and 32. Its groups are the position sets
``g + n*L`` for n = 0 to 7, with g = c*N + b and 0 <= b < L. For a group with inputs ``x_n = S[g + n*L]`` the pass computes

* ``A_k = sum over n of x_n * Q8((n*k) mod 8)``, exactly, with the constants of the radix-8 table below,
* ``X_k = sat_16(round(A_k, 18))``, which is the scaling by 1/8,
* the twiddle phase ``phi = (-(b*k) * (65536/N)) mod 65536``,
* output ``S'[g + k*L] = X_k`` if phi is 0, else ``twiddle(X_k, phi)``.

==  ====================  ==  ====================
m   Q8(m) = I + jQ         m   Q8(m) = I + jQ
==  ====================  ==  ====================
0   32768                  4   -32768
1   23170 - 23170j         5   -23170 + 23170j
2   -32768j                6   32768j
3   -23170 - 23170j        7   23170 + 23170j
==  ====================  ==  ====================

The table is e^(-j*2*pi*m/8) at a scale of 2^15, with 1/sqrt(2) fixed as 23,170/2^15. The products of the constant are kept
exactly until the rounding of ``A_k``, so that an impulse of 32,704 on input 1 of pass-1 group 0, whose twiddles are all W^0,
gives 2,891 - 2,891j on output 1.

``twiddle(X, phi)`` multiplies by ``c + js``, where c and s are the cos/sin map of phi (`Phase to cos/sin`_), as
``I = sat_16(round(X.I*c - X.Q*s, 11))`` and ``Q = sat_16(round(X.I*s + X.Q*c, 11))``. Twiddle W^0 bypasses the multiplier
because the map cannot represent 1.

Pass 4 combines four neighbours ``x_n = S[4m + n]`` with ``A_k = sum over n of x_n * (-j)^(n*k)`` and stores
``S'[4m + k] = sat_16(round(A_k, 2))``. It has no twiddle.

After pass 4, bin ``d1 + 8*d2 + 64*d3 + 512*d4`` stands at position ``256*d1 + 32*d2 + 4*d3 + d4`` (d1, d2, d3 from 0 to 7 and
d4 from 0 to 3). The spectrum is the DFT of the 16-bit samples, scaled by 1/2,048. Each twiddle other than W^0 also has a
gain of about 2047/2048, so a bin loses up to three such factors.

Phase to cos/sin
~~~~~~~~~~~~~~~~

A phase p is an unsigned 16-bit number, and p/65536 of a turn. The map gives 12-bit c and s within one LSB of 2047*cos and
2047*sin (the largest error over all 65,536 phases is 0.75 LSB). It uses a quarter-wave table T of 65 entries,
``T[i] = floor(8188*sin(pi*i/128) + 0.5)``:

.. code-block:: text

   0     201   402   602   803   1002  1201  1400  1597  1794  1990  2184  2377
   2568  2758  2947  3133  3318  3501  3681  3860  4036  4209  4381  4549  4715
   4878  5038  5194  5348  5499  5646  5790  5930  6067  6200  6329  6455  6577
   6694  6808  6918  7023  7124  7221  7314  7402  7486  7565  7639  7709  7775
   7835  7891  7943  7989  8031  8067  8099  8126  8149  8166  8178  8186  8188

For 0 <= r <= 16384, with i = r >> 8 and f = r & 255, the quarter-wave sine is

* ``v = 256*T[i] + (T[i+1] - T[i])*f`` for i < 64, and ``v = 256*T[64]`` for i = 64,
* ``w(r) = (v + 512) >> 10``, from 0 to 2047.

With quadrant q = p[15:14] and r = p[13:0]:

==  ===============  ===============
q   c                s
==  ===============  ===============
0   w(16384 - r)     w(r)
1   -w(r)            w(16384 - r)
2   -w(16384 - r)    -w(r)
3   w(r)             -w(16384 - r)
==  ===============  ===============

Rotation and correlation
~~~~~~~~~~~~~~~~~~~~~~~~

The unit phase ``u[k]`` of bin k is a 16-bit number that software writes. Candidate n has the signed 16-bit index
``d = start + n*step`` and rotates bin k by the phase ``p = (d*u[k]) mod 65536``. With c and s the map of p, the rotated bin is
``Y[k].I = sat_12(round(X.I*c - X.Q*s, 15))`` and ``Y[k].Q = sat_12(round(X.I*s + X.Q*c, 15))``. The sweep always multiplies,
also at phase 0, where c is 2,047. The saturation is needed, since a legal block can give bin 512 = 32,192(1+j), which at phase
8,192 rotates to a Q of 2,845.

The correlator forms ``P[k] = Y[k] * conj(Y[k+1024])`` for k = 0 to 1,023 from 24-bit products, whose sums take 25 bits:
``P.I = Y[k].I*Y[k+1024].I + Y[k].Q*Y[k+1024].Q`` and ``P.Q = Y[k].Q*Y[k+1024].I - Y[k].I*Y[k+1024].Q``. In sweep cycle t
(0 to 255) it adds the four products of the bins at positions 8t to 8t+7 (pairs at offsets 0 and 2, 1 and 3, 4 and 6, 5 and 7)
exactly, and adds that sum to the 40-bit accumulators R and J of the candidate with saturation to the signed 40-bit range.
Both accumulators start from 0 for each candidate.

The block figure of the candidate is ``|R| + |J|``, limited to 2^40 - 1. Figures are unsigned 40-bit numbers. In block 1 of a run
the block figure is written to the figure memory. In every later block it is added to the stored figure with the same limit.
Nothing is carried over from an earlier run or from power-up.

The limits on R, J and the figures keep the arithmetic defined, but legal data never reaches them. A block gives at most 2^33
in R or J, and sixteen blocks stay below 2^38.

Best candidate
~~~~~~~~~~~~~~

After the last block the best candidate is the one with the highest total figure. A tie goes to the lowest signed index, whatever
the sign of the step. ``est_index`` is its index and ``est_figure`` its total figure.

Schedule
--------

A pass or a candidate takes 256 cycles. Passes drain their pipeline before the next pass starts, because each pass reads every
result of the one before. Candidates do not drain: the sweep streams all candidates back to back, and the boundary between two
candidates travels down the pipeline with the data.

==============================================  ==================
Phase                                           Cycles
==============================================  ==================
capture, with the sample source always valid    256
four passes, each 256 and a drain               at most 1,184
64 candidates                                   16,384
sweep drain and result                          at most 56
total                                           at most 17,880
==============================================  ==================

The requirement is 18,500 cycles for a 64-candidate sweep of one block, counted from the cycle in which the first sample beat is
accepted to the cycle in which ``est_valid`` is asserted. The testbench measures it in its workload run: 17,762 cycles, with
passes of 273 cycles from start to the last write.

Memories
--------

=====================  =====  ==============================================================================================
Macro                  Count  Contents
=====================  =====  ==============================================================================================
``fakeram_256x64``     8      spectrum sets S0 (banks 0 to 3) and S1 (banks 4 to 7), two complex values a word
``fakeram7_256x32``    4      the unit phase of each bin, two a word, mapped like S0
``fakeregfile_64x64``  1      the 40-bit running figure of each candidate
=====================  =====  ==============================================================================================

A word of a spectrum bank holds positions 2j (bits 31:0) and 2j+1 (bits 63:32), each as I in the low and Q in the high 16 bits.
Position i lies in bank ``{i[9]^i[6]^i[3]^i[1], i[8]^i[5]^i[2]}`` of its set, at address ``i[10:3]``. With this map every cycle of
capture, of each pass and of the sweep touches four words in four different banks. Passes 1 to 3 read the two groups that share a
word (b and b+1 for even b) over two cycles, four words a cycle, and write them back over two cycles. Pass 4, capture and the sweep
use positions 8t to 8t+7 in cycle t.

Capture writes S0, pass 1 reads S0 and writes S1, and the passes alternate so that pass 4 leaves the spectrum in S0. The sweep
reads S0 only. The phase banks hold ``u`` of the bin at each position, with the map of S0, and are read at the sweep's addresses.
The banks are single-port and have no write mask, so a phase write through APB is a read-modify-write of its word.

Memory enables
~~~~~~~~~~~~~~

A memory performs an access at a rising edge of ``clk`` when its enable is high just before that edge. For a bank this is
``ce_in``, with ``we_in`` high for a write and low for a read. The figure memory has ``ren_in`` for reads and ``wen_in`` for
writes. The rule below holds at these pins. Edges are counted from events at the ports, and a beat is transferred at the
edge before which ``smp_valid`` and ``smp_ready`` are both high.

Capture writes one word into each of S0 banks 0 to 3 three edges after each beat of the block is transferred, so
each of these banks takes 256 writes. The beats that capture discards before the marked beat give no access. The rest of
the block runs to a fixed schedule from edge E, at which the block's 256th beat is transferred. In the table, n is
CAND_COUNT as taken at START, and c runs from 0 to n - 1.

=========================  ============================  ======  =====================  ===============
Phase                      Memories                      Access  Edges after E          Per memory
=========================  ============================  ======  =====================  ===============
pass 1                     S0 banks 0 to 3               read    5 to 260               256
pass 1                     S1 banks 4 to 7               write   22 to 277              256
pass 2                     S1 banks 4 to 7               read    279 to 534             256
pass 2                     S0 banks 0 to 3               write   296 to 551             256
pass 3                     S0 banks 0 to 3               read    553 to 808             256
pass 3                     S1 banks 4 to 7               write   570 to 825             256
pass 4                     S1 banks 4 to 7               read    827 to 1,082           256
pass 4                     S0 banks 0 to 3               write   842 to 1,097           256
sweep                      phase banks 0 to 3            read    1,099 to 1,098 + 256n  256n
sweep                      S0 banks 0 to 3               read    1,105 to 1,104 + 256n  256n
figure update, block 1     figure memory                 write   1,377 + 256c           n
figure update, later       figure memory                 read    1,377 + 256c           n
figure update, later       figure memory                 write   1,380 + 256c           n
=========================  ============================  ======  =====================  ===============

Every enable of a pass or of the sweep is on all four banks of its set. A pass reads in 256 consecutive edges and writes
in 256 consecutive edges that begin 17 edges after its first read, or 15 in pass 4, which reorders neither its reads nor
its writes. The next pass, or the sweep after pass 4, reads from the second edge after the last write. With E taken from
the last block, ``est_valid`` is high before edge E + 1,123 + 256n, or E + 1,126 + 256n when the run has more than one
block.

The phase and figure windows enable a memory only while the core is idle, between the start and the completion of the APB
access. A read of PHASE_DATA reads once the phase bank that holds the bin. A write of PHASE_DATA reads that bank and
writes it three edges later. A read of FIGURE_LO reads the figure memory once. A refused access enables nothing.

No other access is made. In particular, no memory is enabled while the core is idle, while capture waits for beats, or
between the blocks of a run. Every access of the schedule carries data that the block uses, and the passes and the sweep
issue no access for the fill or drain of their pipelines.

An abort stops the schedule in the cycle in which it reaches the clk domain. The access already held in a pin register
still takes place at the next edge, and none after it. A write there completes, while the data of that read and of every
read still in the pipeline is dropped. A reset of the clk domain acts one edge later at the banks, because their enables
reach the channel registers without a reset term. Their accesses continue to the second edge after the synchronized reset
rises, and those of the figure memory to the first. A window access that a reset cuts short may have made its read, its
read and write, or nothing.

Clocks and resets
-----------------

=========  ===========================  ==========================================================
Clock      Period                       Domain
=========  ===========================  ==========================================================
``clk``    741 ps or 667 ps by grade,   datapath, memories, through bus, sample tap, estimate output
           10 ns in shift
``pclk``   4 ns, 10 ns in shift         APB registers, ``done``, and the ``pclk`` side of each handshake
=========  ===========================  ==========================================================

The clocks are asynchronous. Configuration is copied into the ``clk`` domain when START reaches it, so APB writes during a run
affect only the next start. START, ABORT, phase accesses and figure reads cross as four-phase level handshakes through two-flop
synchronizers, with address and data held until the acknowledge. A side acts only on a rising request. The end of a run crosses
back the same way, with its result held until the acknowledge. Each domain's reset state is synchronized into the other domain,
and while either reset is asserted both sides hold their handshake flops at zero. A toggle scheme is not used, because a reset of
one side alone would turn a stored toggle into a false start or a false completion.

``rst_n`` resets the ``clk`` domain and ``prst_n`` the ``pclk`` domain. Each is asynchronous at its pin, passes through a two-flop
synchronizer, and then acts synchronously, because no ASAP7 scan flop has an asynchronous reset. Both clocks must run during a
reset. The minimum length of each reset is 32 ns (eight ``pclk`` cycles). It covers the synchronizer of its own domain, the
synchronizer of the other domain, which must see the reset to clear its handshake side, and the abort of a run in the ``clk``
domain. The synchronized reset is ORed into the enable of every clock gate, so that gated flops see clock edges while in reset.

The synchronized ``pclk`` reset acts in the ``clk`` domain exactly as ABORT. Otherwise a ``pclk`` reset would clear STATUS.BUSY
while the sequencer kept running, and a phase write after it would change the tables of a running sweep.

The through-bus stage takes no functional reset, because the bus belongs to the chip and one lane's reset must not cut it for the
lanes below.

Modes
-----

In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz. Every flop is scanned, in 16 chains.
Chains 0 to 14 hold ``clk`` flops, with lengths within 5% of each other, and chain 15 holds the ``pclk`` flops, so that no chain
changes clock. Clock gates are latch-based, with their test enable on ``scan_en``. Each pipeline group, the phasor generator,
the correlator and capture have their own gate, which the layout copies to the leaves of the tree (see Clock tree). SRAMs
are enabled only as Memory enables gives. The scan flops are swapped in after the floorplan and stitched by placement after
global placement, so that the RTL carries the scan ports with ``scan_out`` tied low. After ``shift``, both resets and a new phase table are needed before a run.

Floorplan
---------

The macro is a rectangle of 4:3 with the long side east to west. Utilization, standard cells with taps and macros over the
core area, is 62%, which the column's height budget sets. The RTL was frozen at commit 7e7711b. On the trial die of 192 by
144 um its routed cells with taps covered 10,788 um2 and the macros 7,256 um2, so a core of 18,044 / 0.62 = 29,100 um2 was
needed. The die is 198.72 by 149.04 um, on the site and row grid, with a core of 197.64 by 147.96 um (29,243 um2) inside a
margin of 0.54 um. The routed block then stands at 62.1%.

=========================  ==================================================================================================
Region                     Contents
=========================  ==================================================================================================
north row, 42 um tall      S0 banks 0 to 3 and phase banks 0 and 1, in face-to-face pairs around pin channels that hold each
                           bank's read and write registers
south row, 42 um tall      S1 banks 4 to 7 and phase banks 2 and 3, arranged alike
middle band                the eight lanes side by side, butterfly network and crossbar, the phasor generator at the centre,
                           at most 65% dense
middle band, mid-height    the through-bus register as a strip under its pins
west pockets               capture and the estimate output
east pockets               correlator, sequencer, figure register file, APB registers, handshakes, clock entry
=========================  ==================================================================================================

The macros are 16.72 by 42.0 um (256x64), 8.36 by 42.0 um (256x32) and 8.36 by 28.0 um (64x64), 7,256 um2 together. Each has its
signal pins on M4 along its left edge and blocks M1 to M4. Macros keep orientation N or FN, so that their pins face a channel, and
sit flush with the core edge so that no short row is left.

The tap-update bus runs as straight vertical wires on M7 over the macros, which leaves M5 to the bank channels. Its pins are on
M7, spread evenly across the north and south edges outside the macros' pin channels, with bit b at the same x on both. The sample tap and the estimate output are on
the west edge, and APB, ``done``, the clocks at mid-edge, the resets and scan on the east edge, on M4 and M6. Routing uses M1 to
M7. M8 and M9 carry the chip grid. Since the twins abut on the north and south edges, M1 to M6 keep a band of 0.1 um along
those edges clear of wires, wider than any of their spacing rules, and only the bus pins and the supply straps on M7
reach the edge.

Power grid
~~~~~~~~~~

The grid has followpin rails on M1 and M2, no core ring, straps on M5 and M6 over the whole core and the macros, whose supply pins
are on M4, and vertical straps on M7. The M7 straps run the full height and are the block's supply pins, at fixed x, so that twins
abut without a gap in the supply. They stand at most 10 um apart, between the through-bus wires, and are built with a strap
of each rail every 4.8 um, because one strap of each rail over the register file left 6% of drop at its pins. The register
file also has a macro grid twice as dense as the other macros'. For IR analysis each rail is fed
only where the chip's M8 straps cross the M7 pins, with an M8 strap of each rail every 20 um. The macros draw 2.5 mW for each
256x64 and 1.5 mW for each 256x32 and for the register file. Static drop stays within 3% of the supply on each rail.

Power and the drop at that power are taken over the sweep, the block's sustained operation: from the ``clk`` edge of the
first beat of a run, from which the sweep's cycles are counted, to the edge at which ``est_valid`` rises. The sweep is
18% of the workload run, whose rest is mostly bring-up, the load of the phase table and the read-back with the
datapath's clocks gated off. Idle power, with both clocks running after bring-up and configuration and no run, is
measured at TT apart from sign-off.

Clock tree
~~~~~~~~~~

The clock enters at the east mid-edge and runs on a buffered trunk on M6 to the centre, then in a balanced tree to every
flop, clock gate and SRAM. The tree uses LVT cells, since an RVT tree was estimated at 430 to 480 ps.

Insertion delay is the latest arrival of the rising ``clk`` edge at any pin that clocks state (flops and SRAM clock pins),
from an ideal edge at the clock pin and with the 5% late derate. The Liberty models carry it as ``max_clock_tree_path``, and the
chip's spine balances the copies by it. It stays within 380 ps at SS. Skew is the spread of those pins' arrivals, each taken
midway between its early and late arrival. It stays within 60 ps at SS over every register and SRAM clock pin. The spread
over every sink, clock gates included, is reported beside it.

The clock gates of the RTL stand at the leaves of the tree. The layout copies each gate once for every cluster of at most
16 of its flops within 15 um, and each copy drives its cluster with no buffer between. A gate at the root of its branch
would be clocked about 200 ps before its flops, far outside the skew limit, and its enable would lose that time. The copies
are the strongest gate of the library (ICGx8DC), whose delay stays under 35 ps at SS, and the tree balances them with that
delay. They take about 700 um2, so the utilization rises from the 62% of the RTL freeze to about 64%.

Each SRAM is clocked ahead of its channel registers, because the macros need 55 ps of hold with their derate and a
channel register gives about 43 ps at FF, so a balanced tree would need a delay cell on each of the 902 SRAM inputs. The
lead is bounded by the skew: 60 ps less the flops' own spread (about 15 ps) and the gates' delay ahead of them (about
30 ps) leaves about 40 ps at most, where 30 ps was planned. The channel registers that drive SRAM inputs are RVT flops,
about 8 ps slower from clock to output at FF than LVT ones, so that they give part of the hold time themselves. The
layout then gives each macro the smallest lead that meets its input hold at FF with 5 ps to spare, at most 40 ps on the
placement estimate, and hold repair mends the inputs that remain.

Timing
------

The period is 741 ps, with 22 ps of setup and 8 ps of hold uncertainty and 5% derates. The SRAMs have one typical view, derated by
10%, so that their clock-to-output is about 240 ps and their setup about 55 ps. Every SRAM output and input is registered in the
channel beside the macro. Only an inverter stands between a register and an SRAM input, because the ASAP7 scan flop has an
inverted output alone. A 16-by-12 multiply spans two stages. The correlation accumulator closes in one
cycle, because a new product set arrives every cycle, and the adder tree before it is pipelined.

Port budgets count from the mean clock arrival at the registers on port paths, as sign-off times them, and the chip's spine
balances the copies by the insertion delay that the Liberty models report. Registers on port paths must therefore arrive within
30 ps of their mean. Counted so, the through bus has about 290 ps from its pin to the register and 312 ps from the register's
clock to its output pin, so its wires need buffering only. The 512 data flops are clocked every cycle with no enable and no gate,
because an enable across the width would cost most of those 312 ps.

The scan ports are counted in the same way, from the registers of their chain, so chains 0 to 14 count from
``clk`` and chain 15 from ``pclk``. Nothing shifts in ``func``, but the ports stay timed there so that no path from
them is left unbounded. Every budget has a minimum of 0, and in ``shift`` the other ports keep their ``func``
budgets.

====================  ==============  ============
Port                  ``func``        ``shift``
====================  ==============  ============
``scan_in[15:0]``     input 333 ps    input 5 ns
``scan_out[15:0]``    output 333 ps   output 5 ns
====================  ==============  ============

SLVT cells may make up at most 28% of all cells. LVT is the base flavour.

Speed grades
~~~~~~~~~~~~

The 1,500 MHz grade is a second implementation of the same RTL, with the same ports, memories, schedule and results.
Both grades share the outline, the pin positions, the macro placement and orientation, the power grid and the number
and balance of the scan chains. The port budgets on ``clk`` keep the share of the period that the 1,350 MHz budgets
take, rounded down to the ps, and the constraints derive them, the bound on crossings and resets included, from the
grade's period. Uncertainty, insertion and skew are the chip's and do not change. The memories' power for the IR
analysis scales with the frequency.

=======================================  ==================  ==================
Item                                     1,350 MHz           1,500 MHz
=======================================  ==================  ==================
``clk`` period at SS                     741 ps              667 ps
``tu_in_*`` input, ``tu_out_*`` output   407 ps              366 ps
``smp_*`` input and output               333 ps              300 ps
``est_*`` output                         296 ps              266 ps
``scan_*`` in ``func``                   333 ps              300 ps
crossings and asynchronous resets        741 ps              667 ps
APB and ``done`` on ``pclk``             2.0 ns              2.0 ns
``tu_*``, ``smp_*``, ``est_*`` in shift   as in ``func``      as in ``func``
``scan_*`` in ``shift``                  5 ns                5 ns
memory power for IR, 256x64 / 256x32 /   2.5 / 1.5 / 1.5 mW  2.78 / 1.67 /
64x64                                                        1.67 mW
=======================================  ==================  ==================

Spare cells
-----------

Both grades carry spare cells in their base layers, so that a later fix can be made in the metal and via masks alone.
The spares serve no function until a fix uses them, and they leave the RTL, the outline, the pins, the macros, the
power grid and the number of scan chains unchanged.

The spare group
~~~~~~~~~~~~~~~

A group is a cluster of 19 LVT cells in two neighbouring rows. Its mix covers the small changes that control logic
usually needs: a new state bit, a changed condition, a gated or inverted signal, a changed read-back bit, a buffer for a
longer wire, and delay for a short path.

=========================  ======  ===========  ===========  ============================================================
Cell                       Count   Kind         Area um2     Use
=========================  ======  ===========  ===========  ============================================================
``SDFHx1``                 2       ``sdf``      0.729        a register, already scanned, as the function's flops are
``INVx2``                  2       ``inv``      0.117        inversion
``NAND2xp5``               2       ``nand2``    0.117        conditions
``NOR2xp33``               2       ``nor2``     0.117        conditions
``AND2x2``, ``OR2x2``      1 each  ``and2``,    0.175        gating
                                   ``or2``
``XOR2xp5``, ``XNOR2xp5``  1 each  ``xor2``,    0.262        compares and read-back bits
                                   ``xnor2``
``AO22x1``                 1       ``ao22``     0.131        a 2-to-1 select, with one inverter
``OAI21xp5``               1       ``oai21``    0.073        a compound condition
``BUFx4f``                 1       ``buf``      0.117        a longer wire
``HB1xp67``                2       ``hold``     0.117        hold delay
``TIEHIx1``, ``TIELOx1``   1 each  ``tiehi``,   0.087        the group's constants
                                   ``tielo``
a group                    19                   2.04
=========================  ======  ===========  ===========  ============================================================

Every gate input is tied to the ``TIEHIx1`` or the ``TIELOx1`` of its own group, alternately, and every gate output is
left open, so that a fix cuts a tie in metal and nothing outside the group moves. The two flops have D on the group's
``TIELOx1``, scan enable on ``scan_en``, and scan input and output stitched into a chain of their own clock, so that a fix
moves D alone and the flop it takes is already on a chain. They are sinks of the balanced tree of their clock, so that a
fix that uses one leaves the tree, its insertion and its skew as signed off. A ``clk`` spare flop arrives within 30 ps of
the mean arrival of the registers on port paths, so that a fix may use it for a port register within sign-off's window.
A ``pclk`` spare flop likewise arrives within the spread of the ``pclk`` registers' arrivals (about 4 ps) of the mean of
the ``pclk`` registers on port paths. Both are measured at SS, midway between early and late. The gates and ties are kept from repair,
resizing and buffer removal, and every spare is fixed in place once placement is legal.

A spare is named by its group and kind, as ``spare_clk_07_nand2_1``: the group's clock, its index, the kind of the table
and the count within the group. The ties drive the nets ``spare_clk_07_high`` and ``spare_clk_07_low``.

Number and placement
~~~~~~~~~~~~~~~~~~~~

Groups stand on a grid over the core, 10 columns by 7 rows of 19.76 by 21.14 um, at every point that lies over standard
cells and not over a macro or a pin channel. The pockets, the ends of the die beyond the macro rows from the south edge
to the north, hold the control logic, where most fixes fall, and take two groups at each point: both on ``clk`` in the
west, and one on ``clk`` and one on ``pclk`` in the east, where the APB registers and the ``pclk`` side of the handshakes
stand. The grid misses the six 10 um pin channels, so each channel gets two ``clk`` groups of its own at about a quarter
and three quarters of its 42 um length, kept to the channel's middle so that the channel registers keep their reach to
the macro pins.

=============================  ======  ======  ===========================================
Place                          Points  Groups  Clock
=============================  ======  ======  ===========================================
middle band                    18      18      ``clk``
west pocket                    14      28      ``clk``
east pocket                    14      28      14 on ``clk`` and 14 on ``pclk``
pin channels                   6       12      ``clk``
all                                    86      72 on ``clk`` and 14 on ``pclk``
=============================  ======  ======  ===========================================

That is 1,634 cells and 175.4 um2, 172 spare flops of which 28 are on ``pclk``, and 172 hold buffers. Every register of
the function has a full group of its own clock within 20 um of it, measured centre to centre on the placed layout.

The groups are placed after global placement and before the scan stitch and the clock tree. Each grid point takes the
least occupied footprint within 4 um of it, on the rows and clear of the macros' halos and of the placement regions of
other cells, and the groups are legalized with the rest. The scan stitch then takes the spare flops into the chains by
location like any other flop, so that chains 0 to 14 hold 802 or 803 flops each and chain 15 on ``pclk`` holds 227.

How a fix uses them
~~~~~~~~~~~~~~~~~~~

A fix is synthesized from the changed RTL, and each new or changed gate is mapped onto the nearest free spare of its kind,
whose ties are cut. Only the nets whose pins change are routed again, with the base layers, the cells, their places and
the fill unchanged. The routing runs on M2 to M7 and reaches the cells' M1 pins through V1, so a fix changes M2 to M7
and the vias V1 to V6 alone. Everything up to M1, V0 included, is the cells' own layout and stays as it is in the grade.
A tie is cut in those layers too, since each spare input reaches its tie through the routing. A short path into a spare
flop takes the group's hold buffers, since no cell can be added. Sign-off's frozen check then compares the fixed layout
with the grade's, keeping the base layers, the pins, their order and the outline, and lists the metal and via layers
that changed, and the equivalence check compares the fixed netlist with the resynthesized RTL. ``make check-spares``
holds the final layout of each grade to all of this section.

Metal revision 1
----------------

Revision 1 of each grade is the grade with two changes that chip integration asked for once the base layers were
made. Both are built from the spare cells in the metal and via masks alone, so the cells, their places, the fill, the
pins and the outline of the grade stay, and wafers of the grade held after M1 can be finished as either.

The two changes
~~~~~~~~~~~~~~~

======  =======================================  =====================================  ======================================
Change  The grade                                Revision 1                             Reason
======  =======================================  =====================================  ======================================
A       a run whose result figure is 0 gives     ``est_valid`` stays low for such a     a lane with its receiver off, or a
        ``est_valid`` like any other             run; ``est_index`` and ``est_figure``  flushed snapshot buffer, delivers
                                                 still take its result, and the run     zeros, and the lane equalizer would
                                                 ends in the ``pclk`` domain as before  load the lowest candidate
B       STATUS is read only, and DONE with the   a write of 1 to STATUS bit 1 clears    the chip takes ``done`` as a level
        ``done`` port stays set until the next   DONE and the port; a run end at the    interrupt, which software must be able
        START                                    same ``pclk`` edge wins                to acknowledge without a run
======  =======================================  =====================================  ======================================

Change A gates the port alone. The internal end of the run, ``estimate_valid``, still crosses to the ``pclk`` domain
and clears BUSY, sets DONE and loads the RESULT registers, so a run with a zero figure ends like any other. Change B
decodes a write to STATUS in the APB setup phase, as the other local registers do, and acts on the next state of DONE.
Neither change adds a crossing or changes the timing of an access.

Change A
~~~~~~~~

``est_valid`` keeps a register of its own in both grades, so that the port stays a flop output with the same budget,
Liberty arcs and column timing. A gate on the grade's own register would have to settle within the port's budget:
counted from the mean register clock with the setup uncertainty, the pin is due 423 ps after the clock at 1,350 MHz and
379 ps at 1,500 MHz, too little for eight levels of small spare gates between groups. A spare ``SDFHx1`` on ``clk``
takes over the port instead. Its D is the NAND of the next state of ``estimate_valid`` and the nonzero output of a zero
detect of ``best_figure``, the value that ``estimate_figure`` loads at the same edge, and its QN drives the port through
spare ``BUFx4f`` repeaters. The scan flop has QN alone, so the register holds the complement of the port, and it has no
reset: the reset reaches it through the next state, which is low while ``rst`` is high, so the port is low from the
first ``clk`` edge of a reset. The patched RTL describes exactly this register (``estimate_port_inverted``), so that
equivalence pairs it with the spare flop.

The zero detect is an AND of the 40 QN outputs of the ``best_figure`` flops, and it is built first. It is shared out
among the full spare groups nearest those flops, up to six bits to a group, whose gates join them over short wires in
three levels, and the groups' results are then joined across groups. The next state of ``estimate_valid`` is tapped at
its own gate, behind any buffers or pairs of inverters that repair put on its way. The port register is the ``clk``
spare flop nearest the detect's result, the last input of the next state to settle. The NAND stands beside it, and
``estimate_valid``'s next state is repeated to it. The detect stands in the east pocket and the estimate pins in the
west, so the width of the die lies on the port path, which has the budget for it. A register beside the pins would put
that width on the next state's path instead, which then missed its setup at 1,500 MHz (run record "Metal change 1 in
both grades"). A port register within one repeat of the pin drives the port through the nearest spare ``BUFx4f``,
since its QN is too weak for the port's load. A weak gate whose output leaves its group drives it through the group's
``BUFx4f`` first, and a net longer than 40 um is repeated by the ``BUFx4f`` of the groups on its way.

Change B
~~~~~~~~

The clearing write is the AND of ``apb_psel``, ``apb_pwrite``, ``apb_pwdata[1]``, word address 1 (``apb_paddr[2]`` high
and ``apb_paddr[11:3]`` low) and the access state IDLE (both state flops low), taken after the ports' input buffers.
DONE's next state keeps the grade's logic and is gated by a spare AND: it is cleared by a clearing write unless the
run end (the acknowledge seen, not yet acknowledged, and the ``clk`` domain out of reset) sets it at the same edge. The
gates come from the ``pclk`` groups of the east pocket beside the APB registers.

The change script
~~~~~~~~~~~~~~~~~

The script runs on each grade's final database as make builds it. Before it runs, the rebuild is compared with a
committed digest of the grade's base: a hash of every cell's name, master, place and orientation, fill included,
in each of 80 tiles, of the pins and the outline, and of each layer of the hand-off GDS but M2 to M7 and V1 to V6. A
difference stops the revision and names the tile or layer.

The script finds every spare by query: a gate is free while its output is open, a flop while its D is on its group's
low tie. Each new gate takes the nearest free spare of a kind that gives the function needed (``NAND2xp5``, ``AND2x2`` or
``AO22x1`` with one pair tied low for two inputs of one polarity, ``NOR2xp33``, ``OAI21xp5`` with B tied high, ``OR2x2``
or ``AO22x1`` with both second inputs tied high for the other), an inverting gate where one stands within 3 um of the
nearest, and a group of the logic's own clock unless another stands more than 8 um nearer, so that the east pocket's
``pclk`` groups stay for fixes of the APB registers. The inputs of a used spare leave their ties, and the ties of the
pins that its function holds go to its own group's high or low net. No cell is added, removed, resized or moved.

Only the nets whose pins changed are routed: the change's new nets, the base nets that it taps or disconnects, and the
ties that the used spares leave. They are routed in a session of their own, read from the change's DEF, in which every
other net is held as special wiring with its own shapes, since the router may otherwise rip up and move routed neighbours
and clock trunks whatever their wire type. Their wiring is then spliced into the change's DEF, from which the revision's
database, netlist and parasitics are written. Every clock net and every other net keeps its wiring, so the tree's
insertion and skew and the hold of unchanged paths stay as signed off. The script writes the spares that it used, with
the signal that each now carries, and the nets that it routed.

Layers and masks
~~~~~~~~~~~~~~~~

The change routes on M2 to M7 and reaches the cells' pins through V1, whose pad on M1 lies inside the pin's own M1
shape. The M1 mask and every layer below it are therefore the grade's, and the revision changes the 12 masks M2 to
M7 and V1 to V6. The hand-off of each revision lists the masks that differ, layer by layer, from a flat comparison of
its GDS with the grade's.

The grade and revision 1 side by side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision's RTL, testbench and reference model are patches in ``eco/``, which make applies to a copy of ``rtl/``,
``tb/`` and ``model/`` in the build folder, so nothing of the grade changes. ``make TARGET-eco1`` builds revision 1 of
the 1,350 MHz grade and ``make TARGET-1500-eco1`` that of the 1,500 MHz grade, in folders and view names with ``_eco1``
after the grade (``build/pnr_eco1``, ``build/handoff_1500_eco1``). Each first builds its grade's layout if needed,
checks it against the digest, and then makes the change. The patched RTL is synthesized at the grade's period, and that
netlist is the reference for equivalence.

Each revision has its own sign-off configuration with the grade's limits, ``signoff/pochard_cde_eco1.toml`` and
``signoff/pochard_cde_1500_eco1.toml``. Its frozen table starts from the grade's final layout as make builds it and
keeps the base layers, the pins, their order and the outline, and every metal and via layer but for the nets that the
change routed, which a list written from the change's own list names. Its goals hold the cells added, removed and moved at 0.
``make signoff`` builds and signs off both grades and then both revisions.

Revision 2
----------

Revision 2 of each grade is revision 1 with a clock gate in front of each of the 14 memory clock pins. In the grade
and in revision 1 every memory clock pin toggles on every ``clk`` edge whether the memory is enabled or not, and the
abstract memories draw 1.345 pJ at the pin on each edge. That is 50.8 mW at 1,350 MHz and 56.5 mW at 1,500 MHz for as
long as ``clk`` runs, most of an idle block's power. The ports, the registers and the function are those of revision 1.

The gates
~~~~~~~~~

==============================  ===========  ===================  ==========================================
Memory clock pin                Count        Enable               Edges passed
==============================  ===========  ===================  ==========================================
bank ``clk`` (S0, S1, phases)   12           ``enable_q``         each read or write of the bank
register file ``rclk``          1            ``memory_read``      each read of a figure
register file ``wclk``          1            ``memory_write``     each write of a figure
==============================  ===========  ===================  ==========================================

Each gate is the design's clock gate wrapper, latch-based like every other gate, with its test enable on ``scan_en`` so
that in ``shift`` every memory sees every edge as before. Its enable is the registered enable that the memory samples
at the same edge, so the gate passes exactly the edges at which the memory reads or writes, and a memory's outputs
hold between its reads. No behaviour at the ports or at a register changes.

The memory gates take no reset term. The specification ORs the synchronized reset into the enable of every register
gate, so that the registers see edges in reset. A memory needs no edge in reset, and its enable is low there, so a
reset term would only give the memory about 43 edges with no access in each ``clk`` reset.

How it is made
~~~~~~~~~~~~~~

The gates are new cells, and no spare is a clock gate, so revision 2 is a scripted change in every layer on each
grade's revision 1 final database, not a new layout: every placed cell, the wiring of every net that the change does
not touch, the supply grid and the timing of revision 1 stay. The script runs no clock tree synthesis. It places the
library's strongest gate, ``ICGx8DC``, in a run of fill beside its macro's clock pin, removes only that fill and
refills the gap, with no cell moved, since a small gate cannot drive a macro clock pin within the clock-pin slew.

Each memory is clocked ahead of its channel registers, because its inputs need 55 ps of hold at FF with the derate.
A gate fed at the pin's old arrival would add its own delay, eat that lead and call for hold cells in the pin
channels. Each gate is therefore fed from a point of the memory's own branch about one gate delay earlier, or, where
no such point keeps the arrival, from a new buffer beside the branch's first buffer on the tree net above it, with one
or two delay buffers where needed, so that each memory's arrival, midway between early and late as skew takes it,
stays within 5 ps of revision 1's at SS and FF and its inputs' hold and outputs' setup keep their margins. The feeds
are also held so that the block's earliest insertion of each ``clk`` edge at SS and FF, which a memory sets in both
grades, stays within the models' 10 ps of revision 1's: a memory must not come more than that before revision 1's
earliest, and the memory that set it must not come more than that after it. The register file's two gates share one
chain of delay buffers; where every shared chain misses these bounds while some keep the arrival alone, each gate
takes a chain of its own from the same tap, chosen pin by pin. That is so at 1,500 MHz, where revision 1's register
file set the earliest insertion of the falling edge through a weak buffer on a long net, whose fall came 15 ps
quicker than its rise, while behind a gate both edges come alike. A buffer of the old branch that is left without a
load stays in place. The enables come from the registers beside each bank and from the search control for the register file, whose
enable setup to its earlier-clocked gates is checked. Only the changed nets are routed, in a session in which every
other net is held as special wiring, as in revision 1.

Clock skew and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

A memory gate's clock pin arrives up to about 80 ps before the registers' mean, since it is fed ahead of its memory.
It clocks no state, and its timing is the check of its enable. Skew is therefore taken over the pins that clock
state, every register and memory clock pin, and stays within 60 ps at SS in every configuration. The spread over every
clock pin, clock gates included, is reported beside it. Insertion, the earliest and latest arrival at a register or
memory clock pin as the Liberty models carry it, stays within 10 ps of the grade's at each corner, since the chip's
spine is balanced on the grade's models.

Layers and masks
~~~~~~~~~~~~~~~~

The change adds cells and removes fill, so it changes the base layers beside each macro clock pin as well as the metal
and via layers of the changed nets. The hand-off lists the masks that differ from revision 1, layer by layer.

Revision 2 beside the grade and revision 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL change and the testbench's monitor change are patches in ``eco/``, applied after revision 1's, so nothing of
the grade or of revision 1 changes. ``make TARGET-eco2`` and ``make TARGET-1500-eco2`` build revision 2 of each grade in
folders and view names with ``_eco2`` after the grade, each from its grade's revision 1 as make builds it. The
patched RTL is synthesized at the grade's period, and that netlist is the reference for equivalence. The sign-off
configurations ``signoff/pochard_cde_eco2.toml`` and ``signoff/pochard_cde_1500_eco2.toml`` carry the grade's limits,
a frozen table that starts from revision 1's final layout and keeps its ports, pins, their order, the outline, the
placement but for the fill that the gates replace, and every metal and via layer but for the changed nets, a goal of
no cell moved, and a goal of the sweep's power at least 20 mW (1,350 MHz) and 22 mW (1,500 MHz) below revision 1's.

Row derivative
--------------

The row derivative ``pochard_cde_row`` is the 1,350 MHz grade on its outline turned a quarter, for a die on which the
lanes stand side by side. Eight copies abut west to east with no channel, and the tap-update bus enters each copy on its
west edge and leaves it on its east edge, with one register stage as before. The derivative is built from revision 2's
sources through synthesis and a layout of its own, so its ports, registers, function and memory clock gates are those of
revision 2 of the 1,350 MHz grade, and its limits are the grade's. The outline, the pins, the floorplan, the grid's
offset, the seams and the clock tree differ, as this section gives.

Outline
~~~~~~~

The die is 149.04 um wide and 198.72 um tall, the grades' outline turned a quarter, so its area of 29,617 um2 and the
utilization of the RTL freeze stay. It spans 2,760 sites of 0.054 um and 736 rows of 0.27 um, and the core inside the
margin of 0.54 um holds 732 rows of 2,740 sites. Eight copies take 1,192.3 um from west to east.

Pins
~~~~

The port names, budgets, drivers and loads are the grade's. The bus crosses the middle band straight, and every other
interface stands in the pockets at mid-edge of the north and south edges.

==============================================  ==============  ======  ==========================================
Pins                                            Edge            Layers  Place
==============================================  ==============  ======  ==========================================
``tu_in_*``                                     west            M4, M6  spread over y = 44.58 to 125.92 um, bit 0
                                                                        northmost and ``tu_in_valid`` southmost
``tu_out_*``                                    east            M4, M6  bit b at the y and on the layer of bit b
                                                                        of ``tu_in_*``
``clk``, ``pclk``                               north           M5, M7  within 1.5 um of mid-edge, x = 74.52 um
APB inputs, ``rst_n``                           north           M5, M7  the north pocket, west of the clocks
APB outputs, ``done``, ``prst_n``, ``scan_en``  north           M5, M7  the north pocket, east of the clocks
scan chains 0 to 7                              north           M5, M7  the north pocket, west of the clocks
scan chains 8 to 15                             north           M5, M7  the north pocket, east of the clocks
``smp_*``                                       south           M5, M7  the south pocket, west part
``est_*``                                       south           M5, M7  the south pocket, east part
VDD, VSS                                        north to south  M7      61 straps over the full height
==============================================  ==============  ======  ==========================================

The bus pins of each layer are spread evenly over that layer's free tracks, 257 on M4 and 256 on M6 on each edge. Their
span runs from 1 um above the south row's halo to 1 um below the register file's halo, so that no bus wire has to pass
the register file (see Floorplan below).

Floorplan
~~~~~~~~~

The macros cannot turn a quarter, since their M4 pins and obstructions would then run across M4's direction. The two
macro rows therefore stay along the north and south edges, 149 um long and 42 um tall, and each is split at mid-edge by
a pocket under the pins of that edge. Each half of a row starts at the core's west or east edge and holds two spectrum
banks face to face around a pin channel and, after a gap of 0.2 um, a phase bank whose pins face the pocket. In the west
half the banks stand MY (FN), R0 (N) and MY from the edge. The east half mirrors it from the core's east edge, with R0,
MY and R0. The table lists each half from its edge.

=========================  ==================================================================================================
Region                     Contents
=========================  ==================================================================================================
north row, west half       S0 banks 0 and 1 around their pin channel, phase bank 0
north row, east half       S0 banks 3 and 2 around their pin channel, phase bank 1
south row, west half       S1 banks 4 and 5 around their pin channel, phase bank 2
south row, east half       S1 banks 7 and 6 around their pin channel, phase bank 3
pockets                    x = 56.20 to 92.83 um, 36.62 um wide, under the pins of the north and south edges
middle band                y = 43.58 to 155.14 um between the rows' halos, with the figure register file at its north
                           edge under phase bank 1
through-bus strip          the through-bus register, 5.4 um wide at mid-width over the span of the bus pins
=========================  ==================================================================================================

The pin channels are 13.608 um (252 sites) wide. The grades' 10 um channels stood at up to 114% of the detailed router's
capacity at their tops (run record "Global and detailed routing"), so 90% needs at least 10 x 1.14 / 0.9 = 12.7 um. Of
the widths from there up, 13.608 um, with the centre lines of the M7 straps at 1.968 um from the core's west edge, is
the nearest at which no M7 strap comes within 0.2 um of the edge of a macro's grid. An M7 strap on that edge puts the
core grid's and the macro grid's M6-M7 vias together, which broke the V6 spacing rule in the grades (same record). The
channel registers of each bank pair are held in a placement region in their channel, as in the grades.

The register file stands at x = 92.826 um, y = 127.92 um in R0, under phase bank 1 and below it by the gap, with its
pins facing west towards the pocket and the search. It blocks M4 across its width, and its own grid blocks part of the
M6 tracks over it, so the bus pins stay in the band below it, whose lower 85 um hold about 990 free M6 and 1,760 free M4
tracks.

Power grid
~~~~~~~~~~

The grid is the grades': followpin rails on M1 and M2, straps on M5 and M6 over the core and the macros, denser over the
register file, and M7 straps 0.544 um wide over the full height as the supply pins, VDD and VSS alternating with each
rail every 4.8 um. The M7 straps start at 1.968 um from the core's west edge. No M7 strap crosses the west or east edge.
The copies are fed by the chip's M8, which runs east to west with a strap of each rail every 20 um, and for IR analysis
each rail is fed only where those straps cross the M7 pins.

The bus's split between M4 and M6 and the pitch of the M6 straps were judged together on the global route's guides
(``make bus-congestion-row``). With 257 bits on M4, 256 on M6 and the grades' M6 pitch of 5.4 um, the band's gcells
over the bus pins' span are used 49% on M4 and 47% on M6 on average, and 83% and 74% at the 99th percentile, against
each gcell's own free tracks less the 10% kept for detailed routing, and the router's own edges do not overflow. The
5.4 um pitch leaves 1,081 of the span's M6 tracks free. A coarser pitch would free tracks on a layer that is no fuller
than M4, and an even split already loads both alike, so the split and the pitch are kept.

Seams
~~~~~

The copies abut on their west and east edges, where only the bus pins reach the edge. A band of 0.1 um along both edges
keeps M1 to M3, M5 and M7 clear over the whole edge. On M4 and M6 it keeps the band clear but for each bus pin and the
track beside it on each side, an opening of two track pitches from the pin's centre. The pieces of the band between the
openings are wide metal, which must stand 72 nm from a pin of minimum width, and an opening of 1.5 pitches left 60 nm.
No strap reaches these edges, and M7 is kept out too, since a signal wire there would meet the neighbour's. The north
and south edges meet no copy.

Clock tree
~~~~~~~~~~

The clock enters at the north mid-edge, and a trunk drops through the north pocket to the centre of the band, from which
the tree spreads. Insertion and skew are defined and limited as in the grades (Clock tree).

The memory branches are built as revision 2 builds them. Each of the 14 memory clock gates is an ``ICGx8DC`` beside its
macro's clock pin, kept out of the tree builder's sinks, and fed earlier than the registers by its own delay and the
memory's lead, so that the memory keeps at least 5 ps of input hold at FF with a lead of at most 40 ps. A tree built
through the gates would balance each gate as a sink about 30 ps ahead of what it drives, and its memory would then
arrive with its channel registers or later. The gates count only in the spread over every clock pin.

Each gate is fed from one of the tree nets above the leaf buffer of most of its input registers, through a ``BUFx12``
beside that net's driver, which drives the long wire to the gate, and up to two delay cells of one kind (``BUFx2``,
``BUFx4`` or ``HB1xp67``) ahead of it. The tree's levels lie 30 to 40 ps apart, and the delay cells fill the lead
between them. The clock script tries every feed and delay with the placement's parasitics and takes the shortest lead
with 5 ps of hold at FF, or else the most hold, within 20 ps of lead, half the grades' 40 ps, since the routed leads of
the first whole layout came 2 to 26 ps longer than estimated. The feed buffer keeps one strong size, because a weak one
driving the long wire made the routed lead up to 40 ps longer than its estimate. With the gate's own delay of about
55 ps at FF, no lead within the limit gives every memory its hold, so hold repair puts hold cells on the rest of the
memories' inputs. ``HB1xp67``, which the grades keep from repair, is free for it in the derivative, since it gives about
twice a ``BUFx2``'s delay in the same area, and the cells sit at the channel tops, which overflowed the global routes by
one track at one edge with ``BUFx2`` cells alone.

The farthest sinks, the south row's channel registers, memory pins and port registers, lie about 74 + 198 = 272 um from
the clock pin, against 274 um in the grades. The grades' 296 ps of insertion at SS is therefore the estimate against the
limit of 380 ps.

Spare cells
~~~~~~~~~~~

The derivative carries the grades' groups (Spare cells), on a grid of 8 by 11 points of 18.5 by 18.0 um over the band
and the pockets, 80 groups in all. The pockets are 36.6 um wide, so a 20 um grid would stand one column in each, and
registers at a pocket's edges would lie 21 um from a group; at 18.5 um each pocket holds two columns. Each point of a
pocket takes two groups, one on ``clk`` and one on ``pclk`` in the north pocket, the pocket of the APB pins, and two on
``clk`` in the south pocket, so that four groups are on ``pclk``. Each of the four pin channels takes two ``clk``
groups of its own, and a point on the through-bus strip takes its gap beside the strip.

Building it
~~~~~~~~~~~

``make TARGET-row`` builds the derivative in folders and view names with ``_row`` after the block (``build/pnr_row``,
``build/handoff_row``), from revision 2's patched sources. Its sign-off configuration ``signoff/pochard_cde_row.toml``
carries the 1,350 MHz grade's limits with the row's outline. ``make check-floorplan-row`` holds the floorplan to the
derivative's own record of outline, pins, macros, grid and chains.

Size
----

The cell count is measured at the first full synthesis, and ``LANES`` is set to whichever of 8 or 4 comes nearer 80,000 cells.
Eight lanes gave 62,981 cells, including the 13 macros, against 80,000 planned, and four lanes would give about 37,000, so
``LANES`` is 8. The planned size of the block is corrected to about 63,000 synthesized cells. Scan, the clock tree and repair
add to it in layout.
