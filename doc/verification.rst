Pochard-CDE verification
========================

The reference model and the testbench come from the specification and the interface description. The model is a
SystemVerilog package that computes every result to the bit, and the testbench calls it as its scoreboard. The testbench
was written from the two documents alone, without the RTL's internals.

Reference model
---------------

``make model`` runs the model's own test in the simulator and in Verilator. It compares the transform with a direct DFT
of the same samples on random samples, tones and impulses, the phase map with 2047 times the cosine and sine over all
65,536 phases (largest error 0.7456 LSB), and the worked numbers of the specification, and checks the bin map, the tie
rule, the limits and the start rules. It prints 38 passed, 0 failed. A copy of the model with 23,171 in place of 23,170
failed two of its checks.

Testbench runs
--------------

Each run is ``+test=NAME +seed=N`` of ``tb/pochard_cde_tb.sv``. All eleven take about 10 s in Verilator.

================  =============================================================================================
Run               What it checks
================  =============================================================================================
``workload``      one block, 64 candidates, source always valid; the estimate and all 64 figures against the model;
                  prints ``FIGURE sweep_cycles``
``blocks``        two runs back to back on other data, runs of 3 and 2 blocks with random stalls, junk beats before
                  the marked beat and stray marks on beats 1 to 255
``config``        negative steps and ties to the lowest signed index, 16 refused starts, START while BUSY, index
                  extremes, 1 candidate over 16 blocks
``apb``           reset values, field widths, unmapped addresses, all 2,048 phases written and read back, index wrap,
                  all 64 figures, refusals while BUSY, ABORT when idle, START with ABORT
``busy``          phase and figure accesses and STARTs refused in every phase of a two-block run, indexes unchanged,
                  a retry after idle, configuration writes that reach only the next start
``abort``         52 aborts in capture, each pass and drain, the sweep and its drain, each followed at once by START,
                  and aborts in a stalled capture with a source that holds its beat
``reset_core``    ``rst_n`` alone for 32 ns in every cycle of a figure read, a phase write, a START and the end of a
                  run, in mid-run and held, and the first access after it, with no wait state
``reset_apb``     the same with ``prst_n`` alone, which acts as ABORT, with at most two wait states in the first access
                  after it, then a phase write and a run on the new table
``reset_both``    the same with both resets
``tone``          full-scale tones at bins 512 and 1,536 over 64 phases, where 104 of 256 rotated tone bins saturate
``impulse``       an impulse on every butterfly input of every pass, and tones with odd digits
================  =============================================================================================

Revision 1 runs the testbench of ``eco/tb.patch`` on the patched RTL, with the reference model of ``eco/model.patch``
(``make revision-bench``, ``make revision-bench GRADE=1500``). Its estimate monitor accepts ``est_index`` and
``est_figure`` changing without ``est_valid`` only for a run whose model figure is 0, and every write to STATUS is
judged for DONE and the ``done`` port. A twelfth run adds:

================  =============================================================================================
Run               What it checks
================  =============================================================================================
``revision``      zero-figure runs over index ranges that make the lowest signed index win (5 to -4, -100 over
                  two blocks, 32767 and -1, -32768 and -1, one candidate) with no ``est_valid`` and the result,
                  DONE, RESULT and BUSY as specified and the next START accepted; single samples whose figure is 0
                  and just above; STATUS writes of 0, 1, 4, FFFFFFFD, 2, FFFFFFFF and random words, while idle and
                  while BUSY; 20 short runs with a clearing write whose setup phase ends 2 edges before to 2 after the
                  run end, judged from the ports, failing unless one lands on the same edge; clearing writes in and
                  after each reset
================  =============================================================================================

Six faults planted in a copy of the patched RTL each fail it: ``est_valid`` not gated, DONE cleared by a write of 0,
the clear winning over the run end, the clear only on exactly 0x2, no clear while CORE_RESET is set, and the clear one
edge late.

Every run also checks in every cycle after reset that the through bus equals its input one cycle earlier, that no
output is unknown, that the estimate holds between results and is 0 under ``rst_n``, that ``smp_ready`` is high only
while capturing, and that no ``est_valid`` or ``done`` comes without a run.

With ``tb/cde_memory_enables.sv`` compiled beside it, the testbench also judges the enables of all 13 memories at their
pins in every cycle against the rule of the specification (Pochard-CDE specification, Memory enables). That file binds
a monitor to each memory model, and the testbench plans every access of the schedule from what it started and the
beats it saw, and of each window access from the APB. A memory enabled outside a plan, or a planned access missing,
fails the run. The sign-off design check counts a bind as reaching inside the design, so the top-level bench runs
without the file, and the sign-off configuration runs the bench with it as an extra bench (workload, busy, abort,
reset_core and reset_apb). ``make bench`` compiles it in all eleven runs. A copy of the RTL with one more phase-bank
read in each window access failed all eleven runs at its first phase write.

The unit bench ``tb/cde_saturation_tb.sv`` (``make bench-saturation``) drives the correlator and the search through
their own ports, with sequences that the units accept but a run never gives. The correlator gets candidates of up to
47,000 cycles of products, where a block has 256. They take R and J past both of their 40-bit limits, hold them there
and bring them back, reach 2^39 exactly, one past the top, and give ``|R| + |J|`` of 2^40, 2^40 - 1 and 2^40 - 2. The
search gets block figures near 2^40 over up to sixteen blocks, so that running figures pass the limit by one, meet it
exactly or pass it far, and several candidates tie at it with positive, negative and zero steps. Every correlator
figure, estimate, result and figure read is compared with the model's ``saturate``, ``add_figure``, ``block_figure``
and ``best_candidate``. The run takes under a second. The sign-off command counts it for coverage beside the
testbench, though not at a release, and it catches no mutant, because mutants are made in the whole macro, which this
bench does not instantiate. A copy of the correlator that saturated at 39 bits failed 13 of its 18 figures, and a copy
of the search whose running limit lost its top bit failed in its first run.

The sparse runs (``make bench-sparse``) take the testbench patched by ``tests/sparse/sparse_source.patch``. Their source
offers each beat in one ``clk`` cycle of every two, or of every four, holds its data and ``smp_first`` until the beat
is taken, and keeps ``smp_valid`` low in every other cycle. Each run tries every phase of the offers, with a
BLOCK_COUNT of 1 (``sparse2_one``, ``sparse4_one``) or 3 (``sparse2_several``, ``sparse4_several``) and three
candidates. Every estimate is compared with the model, ``est_valid`` must come at edge E + 1,123 + 256n, or three
edges later with several blocks, and DONE must follow. From the first cycle with ``smp_ready`` high after the START,
or after the previous block's 256th transfer, ``smp_ready`` must stay high until the block's 256th transfer; the
first low cycle of a block fails the run with the block, the beats transferred and the edge. A run that gives no
``est_valid`` by a bound taken from the schedule fails as a capture hang, with STATUS and the beats transferred, and is
aborted. A revision takes its patched sources, and ``make bench-sparse-row`` takes revision 2's, as the row derivative
does.

Own checks
----------

The sign-off command covers the testbench, coverage, mutants, gate-level simulation and equivalence. These checks cover
what it does not, and each was seen to fail on a bad input.

=======================  ===================================================  ============================================
Target                   Check                                                Seen to fail on
=======================  ===================================================  ============================================
scan chains              ``make scan-sim``: a pattern through all 16 chains   a netlist copy with a cut link, a skipped
                         of the final netlist at the shift period             flop, and a clock gate's test enable low
control outputs known    ``make xprop-sim``, ``make xprop-sim-netlist``:      an RTL copy with one reset term removed
after reset              four-state simulation from X, each reset alone and
                         both
floorplan and scan       ``make check-floorplan`` on the placed DEF           a DEF copy with one bus pin moved
floorplan of release     ``make check-floorplan`` also compares the outline,  a record copy with ``tu_in_data[5]`` moved
1.0 in every grade       pins, macros, grid stripes and scan chains with the  east by 36 nm
                         committed record of release 1.0
clock insertion, skew    ``make check-clock`` at SS, TT and FF, skew over     the placed database, which has no tree, and
                         the registers and over every sink                    a layout with the gates made at the leaf
                                                                              buffers (78.2 ps over every sink)
SLVT share, utilization  ``make check-cells``                                 a DEF copy with every cell renamed to SLVT
spare cells              ``make check-spares`` on the final layout against    a final DEF copy with one spare gate input
                         the placed one: the mix, the ties, the open          moved onto a function net, and a placed DEF
                         outputs, chains and clocks of the spare flops,       copy without one group
                         spares unchanged, reach and arrivals; ``make
                         check-spares-placed`` in CI
timing models            ``make check-models``, six models of both modes      a model copy with one hold table moved
                                                                              by 20 ps
column pins and supply   ``make check-column`` on eight stacked copies        a column with one copy shifted by a track
seam DRC                 ``make column-drc``, one seam against one copy       the same, with M7.AUX.3 at the seam
bus between copies       ``make column-timing``, models against flat          an FF model copy with every hold table moved
                                                                              by 20 ps
routed netlist           ``make equiv-final``, through the synthesized one,   a netlist with one inverter before a memory
                         with the spare cells taken out of the routed copy    pin made a buffer
base of a revision       the digest comparison before the change              a rebuild with one cell moved by one site,
                         (``make finish-eco1``)                               and a GDS with one M1 path deleted
revision's spares        ``make check-spares-eco1``: used spares against the  a final DEF copy with a used input back on
                         change's list, free spares against the base's rules  its tie, and one with a free output on a
                                                                              function net
revision's routed nets   ``make check-change-eco1``: no clock net, each new,  a change list with a clock net added
                         tapped or a used group's tie, and the sign-off
                         configuration's list equal to the change's
revision's clock tree    ``make check-clock-change-eco1``: insertion within   a log copy with the FF insertion 10.8 ps
                         10 ps of the grade's at each corner, skew 60 ps      above the base's
revision's LEF           the revision's own abstract against the grade's      a LEF copy with one VDD rectangle moved
                         pin by pin (``make handoff-eco1``)
revision's masks         the hand-off's mask list, flat per layer             a GDS copy with one M1 box added
power window             the probe in every workload run: window against      ``make window-check-fault``, a probe whose
                         ``sweep_cycles`` within one cycle                    start is one pass (256 edges) late
sparse source            ``make bench-sparse``: one offer in two or four      ``make sparse-fault``: capture's ready a
                         cycles, every phase, the schedule's ``est_valid``,   cycle late hangs all 12 sparse runs, each
                         ``smp_ready`` high through each block                failed by the time-out, and first by the
                                                                              ready check
skew over registers and  ``make check-clock``, 60 ps at SS over every         a copy of the check with 60 ps added to the
memories                 register and memory clock pin                        ``wclk`` wire (69.0 ps)
memory clock pins of     the pin check of revision 2's extra bench (``make    ``make check-gate-fault-eco2``: the register
revision 2               revision-bench-eco2``): one edge for each access     file's read gate held open fails all 12 runs
                                                                              at ``rclk`` alone
idle power               ``make idle-power``: no macro clock pin toggling     revision 2's limits on revision 1's netlist,
                         in revision 2, and 45 and 50 mW below revision 1     and a netlist copy with one gate's enable
                                                                              tied high (3.6 mW, 1 of 14 pins)
revision 2's clock tree  ``make check-clock-change-eco2``: insertion within   log copies with the earliest insertion at
                         10 ps of the grade's, each memory within 5 ps of     TT 10.5 ps low, a bank 6 ps late at FF, and
                         revision 1's at SS and FF, slews                     61 ps of slew at ``wclk``
revision 2's cells and   ``make check-change-eco2``: no cell moved, every     a DEF copy with one feed buffer moved by one
nets                     added cell and routed net on the change's lists      site
revision 2's models      ``make check-models-release-eco2``: within 10 ps of  the grade's models in every arc
                         revision 1's, and of the grade's insertion
=======================  ===================================================  ============================================

Revision 2's benches
--------------------

Revision 2 passes revision 1's testbench and model unchanged. Its patch ``eco/eco2_tb.patch`` changes only the monitor
of the memory enables: it is clocked by the block's ungated ``clk`` and no longer by the macro's own pin, with every
rule of the schedule as before. It stays bound in the memory models rather than in the wrappers, since sign-off's
mutant check builds a flattened copy in which the wrappers are gone, and a bind there judged no mutant run. Beside
it a check at each of the 14 macro clock pins, ``rclk`` and ``wclk`` apart, requires exactly one rising edge at each
``clk`` edge at which the memory's enable is high and none otherwise. It starts at the first known enable and never
pauses, so it holds through every reset, since the memory gates take no reset term.

``make revision-bench-eco2`` and ``-1500-eco2`` pass 12 of 12 runs in Verilator and in the simulator, with
``sweep_cycles`` 17,762. In the workload run the pin check passes 17,664 accesses at each S0 bank, 1,024 at each S1
bank, 17,408 at each phase bank and 64 at each of ``rclk`` and ``wclk``. Coverage and mutants on the patched RTL,
with the extra benches, are 99.8% of lines, 99.7% of branches and 30 of 30 and 20 of 20 mutants; by the top-level
bench alone, which a release counts, 99.4%, 98.7%, 29 of 30 and 19 of 20. Two mutants survive there, the register
file's ``wen_in`` held at 1 at the pin and an extra read enable of the S0 banks; no port shows either, and only the
pin check catches the first. A copy with the synchronized reset ORed into the write gate failed at ``wclk`` alone,
with 56 edges and no access in bring-up and 5,407 in ``test=reset_core``.

The pin check runs only in the extra bench, which a release leaves out, so it has no sign-off fault entry; ``make
check-gate-fault-eco2`` stands in, in CI. The functional bench holds ``scan_en`` at 0, so the gates' test enable is
not exercised; that every memory sees every edge in ``shift`` rests on the RTL and the equivalence. The check has no
delays and does not judge the last edge of a run.

Known limits
------------

* The memory enables are judged only in the extra bench, which a release leaves out. At a release the three mutants
  that no port can show (the figure memory's write enable and spectrum bank 0's enable held at 1, and an extra read
  enable in the bank control) survive, and the bars are met by the top-level bench alone (93.3% and 95.0%).
* The limits on R, J and the figures cannot be reached with legal data, so the top-level bench reaches none of their
  branches. The unit bench reaches them all, but it counts for coverage only outside a release, and no mutant is made
  in the units that it instantiates.
* A one-LSB error in a 16-bit spectrum bin shows only through the figures, after the rotation drops four bits.
* FIGURE_HI is 0 for all real data, and ``scan_out`` is checked by the scan simulation alone.
* The scan simulation has no delays, so shift timing rests on sign-off's ``shift`` mode. Capture cycles and fault
  coverage are not simulated.
* The four-state simulation does not finish a run, since it feeds no samples.
* ``make equiv-final`` compares a copy of the routed netlist without its spare cells, a buffer standing in each spare
  flop's place in its chain, since the equivalence checker pairs every register one to one and the spare flops have no
  partner. That the spares touch no net of the function rests on ``make check-spares``; sign-off's equiv and rtl
  checks compare the whole netlist with the spares in.
* Both speed grades run the same testbench, at the period of each grade's design description, and the same own checks
  on their own layouts (``make TARGET-1500`` for the 1,500 MHz grade). The RTL and the schedule are the same, so the
  testbench's cycle figures are too.
