Design review
=============

The plan was reviewed twice against the requirements, before design work and again with nothing run, by working
concrete cases through it. Each finding below gives its failing case, its severity, the fix or the reason for
none, and the test or run that covers it. A run named ``test=NAME`` is a run of the top-level testbench. The last column says
what has been run so far. Sign-off 1, 2 and 3 are the whole sign-off runs in the run records "First whole sign-off
run", "Whole sign-off run that passed" and "Skew over every clock sink, and the sign-off that passed on it". Every
check that passed in sign-off 1 passed again in sign-offs 2 and 3.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 20 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Toggle crossings turn a reset of one domain into an event. After a run both toggles are 1, ``prst_n`` alone clears the
       ``pclk`` start toggle and the ``clk`` side sees a start, and ``rst_n`` alone makes the ``pclk`` side see a finish.
     - high
     - Four-phase level handshakes that act on a rising request, both sides' handshake flops held at zero while either reset is
       asserted, and a minimum reset length of 32 ns.
     - each reset alone in every cycle of a start, a phase write and a figure read (``test=reset_core``, ``test=reset_apb``)
     - passed in sign-off 1; the reset_core run found and led to the fix of commit 7e7711b (DONE with zero results when rst_n came within 7 ns of est_valid)
   * - R2
     - Flops behind clock gates miss the synchronous reset, because the gate enables fall when the sequencer goes idle.
     - high
     - The synchronized reset is ORed into every clock gate's enable.
     - four-state simulation from X with no control output unknown after reset, and gate-level simulation from random starts
     - passed: make xprop-sim on the RTL and the final netlist, and sign-off 1's gate-level runs from random starts
   * - R3
     - ABORT followed by START about 11 cycles later meets a pass still draining into S0, or the start is dropped.
     - high
     - ABORT clears every in-flight valid, write enable and tag at once. BUSY runs from the START until the ``clk`` side is idle,
       and START while BUSY is refused.
     - abort in capture, in each pass, in the sweep and in each drain, followed at once by START (``test=abort``)
     - passed in sign-off 1 (52 aborts)
   * - R4
     - A phase write during a run lands between two blocks, and later blocks use another filter.
     - high
     - Phase and figure accesses while BUSY end with PSLVERR.
     - a phase write and a figure read in every phase of a run, each refused, with the result unchanged (``test=busy``)
     - passed in sign-off 1
   * - R5
     - A lane's ``rst_n`` cuts the chip's tap-update bus for the lanes below it.
     - medium
     - The through-bus stage has no functional reset and registers ``tu_in_valid`` every cycle.
     - ``rst_n`` pulsed mid-traffic while the bus output is checked against its input one cycle earlier (every run)
     - passed in sign-off 1, checked in every cycle of every run
   * - R6
     - Rotated bins wrap at 12 bits. Bin 512 = 32,192(1+j) at phase 8,192 gives Q = 2,845, which wraps to -1,251.
     - medium
     - Rotated I and Q saturate to -2,048 to 2,047.
     - a full-scale tone at bins 512 and 1,536 swept over 64 phases (``test=tone``), and the model's own test
     - passed in sign-off 1 and in make model
   * - R7
     - SRAM input hold fails at FF by about 20 ps with a balanced clock, on all 902 SRAM inputs.
     - medium
     - Each SRAM is clocked ahead of its channel registers by at most 40 ps, what the 60 ps skew over every sink leaves,
       and the channel registers that drive SRAM inputs are RVT flops, slower from clock to output.
     - hold at FF in sign-off, and the skew over every sink and the leads in ``make check-clock``
     - hold +11.0 ps at FF in sign-off 3; leads of 17 to 44 ps and 46.2 ps of skew over every sink at SS. Sign-offs 1 and
       2 had leads up to 56 ps, inside the register skew but not the skew over every sink (C1)
   * - R8
     - 12 address bits cannot map 2,048 phases, 64 figures and the control registers.
     - medium
     - Indirect windows for phases and figures.
     - all 2,048 phases written and read back, and all 64 figures read (``test=apb``)
     - passed in sign-off 1
   * - R9
     - The figure memory is never cleared, so a second run adds the first run's figures.
     - medium
     - Block 1 of a run writes each figure without reading it.
     - two runs back to back with different data (``test=blocks``), and the four-state simulation
     - passed in sign-off 1 and in make xprop-sim
   * - R10
     - The radix-8 constant is not defined, so two authors' RTL and model differ by one LSB.
     - medium
     - The specification fixes 23,170/2^15, carried exactly until the rounding at bit 18.
     - impulses on the butterfly inputs compared with the model (``test=impulse``), and the model's check against a direct DFT
     - passed in sign-off 1 and in make model
   * - R11
     - An enable on the 512 through-bus data flops costs most of the 312 ps that the input budget leaves.
     - medium
     - The data flops are clocked every cycle with no enable or gate.
     - placed and routed timing of the ``tu_in_*`` paths at SS
     - met in sign-off 3 (setup +40.6 ps at SS overall); between two copies, timed flat, the bus has 361.0 ps of setup
       at SS and 68.8 ps of hold at FF (``make column-timing``)
   * - R12
     - At 62% the middle band between the macro rows runs at 73% while the row ends stay near 16%.
     - medium
     - The correlator and the control units go to the east pockets, the band is held below 65%, and utilization counts cells and
       macros over the core.
     - band density from the floorplan check, and global-route overflow
     - band at 56.3% at placement and no global-route overflow on the final outline (run record "Global and detailed
       routing")
   * - R13
     - The output budget counted from the ``clk`` pin leaves nothing for a 380 ps tree.
     - not a fault
     - None needed. Port budgets count from the mean clock arrival at the port registers, and the through-bus output load is 10 fF.
     - port budgets and port-register skew in sign-off's timing checks
     - passed in sign-off 1: port registers within 10.2 ps of their mean
   * - R14
     - An RVT clock tree misses 380 ps of insertion.
     - caution
     - The tree uses LVT or SLVT cells, with its trunk on M6 and M7.
     - insertion and skew at SS from the project's clock script
     - met: 294.3 ps at SS with an LVT tree (``make check-clock``, the models' ``max_clock_tree_path``)
   * - R15
     - The 3% IR limit holds only with close M7 straps.
     - caution
     - M7 straps at most 10 um apart, between the through-bus wires.
     - sign-off's IR check fed at the chip's M8 crossings
     - failed in sign-off 1 (6.06% on VDD, 4.85% on VSS at the register file); passed in sign-off 2 (2.01% and 1.40%) with
       an M7 strap of each rail every 4.8 um and a denser grid over the register file

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 20 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - ``prst_n`` alone during a run clears BUSY while the ``clk`` side keeps sweeping, so a phase write is let through and the
       run ends with a figure from two tables.
     - high
     - The synchronized ``pclk`` reset acts in the ``clk`` domain exactly as ABORT.
     - ``prst_n`` in each phase of a run, then a phase write and a new run compared with the model (``test=reset_apb``)
     - passed in sign-off 1
   * - S2
     - After an ABORT or ``rst_n`` in mid-capture the source still holds the beat it offered, so every later block starts at the
       wrong sample.
     - high
     - The sample tap has a first-beat marker ``smp_first``. Each capture discards beats until the marked one.
     - abort and ``rst_n`` in mid-capture with a source that holds its beat (``test=abort``, ``test=reset_core``)
     - passed in sign-off 1
   * - S3
     - A refused phase write still advances PHASE_INDEX, so its retry writes the next bin.
     - medium
     - Both window indexes advance only on an access that completes without error.
     - a retry after a busy refusal and after a ``clk`` reset, in both windows (``test=busy``, ``test=reset_core``)
     - passed in sign-off 1

Closure review
--------------

The signed-off layout was read against its own documents, with nothing run, before the closure work.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 20 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - Skew is measured over registers alone. The eight clock gates are clocked 90 to 180 ps at SS against registers at
       270 to 295 ps, and the memories up to 56 ps ahead of their registers, so the spread over every ``clk`` sink is not
       within 60 ps.
     - high
     - The layout copies each gate once for every cluster of at most 16 of its registers within 15 um, the tree balances
       the copies with their own delay, and the memories' lead is held to 40 ps.
     - skew over every sink at each corner in ``make check-clock``, which fails over 60 ps at SS
     - 202.6 ps before; 46.2 ps at SS on the layout of sign-off 3
   * - C2
     - The insertion delay is given as 315.4 ps, 330.7 ps and 279.6 ps in three places, so the spine cannot tell which
       to balance by.
     - medium
     - Insertion is defined once, as the latest rise at any sink with an ideal edge and the late derate, which the models
       carry as ``max_clock_tree_path``.
     - ``make check-clock`` and ``make check-models`` read the same figure
     - 294.3, 219.2 and 177.6 ps at SS, TT and FF, equal in both
   * - C3
     - Three mutants survive that add memory enables while idle, which the specification forbids and nothing checks.
     - medium
     - The specification states every memory's enables by phase and edge, and the testbench judges them at the memory
       pins in every cycle.
     - monitors bound to the memory models in the extra bench of the sign-off configuration
     - all three caught in sign-off 3; at a release the extra bench does not count and they survive
   * - C4
     - The 40-bit limits of R, J and the figures are reached by no RTL run.
     - medium
     - A unit bench takes the correlator and the search to and past each limit through their own ports and compares
       with the model.
     - ``tb/cde_saturation_tb.sv`` as an extra bench, and ``make bench-saturation``
     - passed in sign-off 3; lines 99.8% and branches 99.7% with it
   * - C5
     - A wire of one copy stands 19 to 24 nm from the shared north edge, within the spacing rules of its twin's shapes.
     - medium
     - M1 to M6 keep a band of 0.1 um along the north and south edges clear of wires.
     - ``make check-column`` and ``make column-drc`` on a column of eight copies
     - found by ``make check-column`` on the layout of sign-off 2, passed on the layout of sign-off 3

Speed grade review
------------------

The plan's section "Speed grade of 1,500 MHz" was reviewed against the requirements, with nothing run, before the
second implementation. Sign-off 4 is the whole sign-off of the 1,500 MHz configuration in the run record "Speed grade
of 1,500 MHz: the frozen RTL closed at 667 ps".

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 20 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - The grade's shift-mode and scan port budgets are unstated. A 1,500 MHz configuration that reuses the 1,350 MHz
       grade's ``shift`` budgets (407, 333 and 296 ps) and ``scan_*`` at 333 ps in ``func`` fails sign-off's SDC check in
       ``shift`` against constraints of 366, 300 and 266 ps, or leaves the two modes on budgets of different grades.
     - medium
     - In ``shift`` every functional port keeps its ``func`` budget of the grade, ``scan_*`` keep 5 ns, and ``scan_*``
       take 300 ps in ``func``. The SDC derives every ``clk`` figure from the grade's period, the crossing and reset
       bound included, and each grade's configuration states its own ``shift`` and scan budgets.
     - sign-off's sdc and port-budget items in both modes of the 1,500 MHz configuration
     - passed in sign-off 4 (sdc 21 of 21); the 1,350 MHz constraints are unchanged, its layout rebuilt bit for bit
   * - G2
     - The correlator's worst path cannot be pipelined: its largest stage is an OR3 of the one-cycle accumulator, which
       the requirements fix at one cycle, so the plan's fallback of pipelining could not reach it.
     - caution
     - The plan says so; the cone closes on cells and placement alone.
     - setup at SS of the 1,500 MHz layout, worst paths listed by register group (``make worst-paths-1500``)
     - closed without pipelining: the accumulator's totals went from -25.8 ps (release 1.0's layout at 667 ps) to
       +57.6 ps (``total_real``) and +81.2 ps (``total_imag``)
   * - G3
     - Hold at FF is named at the wrong registers: the phasor's register group launches both the worst setup path and
       the worst hold path with logic (+11.1 ps at FF), while the memories' channel registers are RVT and off the
       critical cones.
     - caution
     - The plan's risk names the phasor and the through bus's scan hops.
     - hold at FF of the 1,500 MHz layout in both modes
     - +8.5 ps at FF in sign-off 4, set by the scan input ``scan_in[15]`` into ``u_apb.start_req``; the through bus's
       inputs lie at 8.3 to 9.2 ps in ``make worst-paths-1500``, and no phasor path is among the ten worst there

Spare cell review
-----------------

The plan's section "Spare cells for metal-only changes" was reviewed against the requirements, with nothing run, before
the spares were built, by working a fix that uses a spare flop and gate through the pin channels, the clocks and the
budgets. Sign-off 5 and 6 are the whole sign-offs of both grades with the spares in the run record "Spare cells in
both grades".

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 20 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - The east pockets had no ``clk`` spare flops. The sequencer, the correlator and the ``clk`` side of the handshakes
       stand there, and a sequencer flop at the pocket's north edge was at least 42 um from a ``clk`` group; a fix on a
       ``pclk`` spare fails equivalence on the register's clock and adds an unlisted crossing.
     - serious
     - Each east-pocket grid point has one group on ``clk`` and one on ``pclk``, and the 20 um rule holds per clock.
     - ``make check-spares`` and ``make check-spares-placed``: the largest distance from a register to a full group of
       its own clock, by clock and region
     - passed in both grades: farthest ``clk`` register 17.0 um (1,350 MHz) and 16.2 um (1,500 MHz), farthest ``pclk``
       register 12.8 and 16.1 um
   * - E2
     - The spare flops were not scan flops. A fix that adds a state bit on a ``DFFHQNx1`` leaves a flop that no metal
       change can put on a chain, against full scan in 16 chains.
     - serious
     - The spare flops are ``SDFHx1`` with D tied low, scan enable on ``scan_en``, stitched into a chain of their own
       clock, so that a fix moves D alone.
     - ``make scan-sim``, the chains' balance in ``make check-floorplan``, and the spare check's chain items
     - passed in both grades: 172 spare flops on chains of their own clock, ``clk`` chains of 802 to 803 flops (0.1%),
       16 of 16 chains shifting
   * - E3
     - The 20 um grid missed most pin channels. A grid column falls in all three channels of a row for about a quarter of
       the grid offsets, so a channel register at the die edge was 42 um from any group.
     - medium
     - Each of the six channels has two groups of its own, at about a quarter and three quarters of its length.
     - the spare check's distance for the registers of each channel
     - passed in both grades: at most 13.6 um in any channel
   * - E4
     - A spare used as a port register could miss sign-off's 30 ps window: a fix that moves ``est_valid`` onto a spare
       clocked 45 ps after the port registers' mean fails the clocks item by 15 ps.
     - medium
     - Every ``clk`` spare flop arrives within 30 ps of the port registers' mean.
     - the spare check's arrivals at SS on the final layout; ``make check-clock`` with the spares among the sinks
     - passed in both grades: ``clk`` spares from -6.0 to +9.9 ps (1,350 MHz) and from -3.8 to +13.2 ps (1,500 MHz) of
       the mean
   * - E5
     - A short path into a spare flop could not be repaired: at FF a function flop and one ``NAND2xp5`` into a spare
       clocked 60 ps later miss hold by about 22 ps, and a metal-only fix cannot add a delay cell.
     - caution
     - Each group has two ``HB1xp67`` hold buffers, and the spares are balanced like registers.
     - hold at FF in both grades; the spare check counts the hold buffers
     - 172 hold buffers in both grades; hold at FF +11.0 ps (1,350 MHz) and +7.4 ps (1,500 MHz) in sign-off 5 and 6,
       whose spare flops are sinks of the balanced tree. No fix had used a spare then, so no path into one was timed
   * - E6
     - The section's counts were off: the table added to 17 cells, not 18, and the pockets give about 15 grid points
       more than counted.
     - caution
     - The table and totals are corrected to 19 cells and 2.04 um2 a group.
     - the spare check's counts by master against the specification
     - passed in both grades: 86 groups of 19 cells, 1,634 cells. The built grid gives 46 points and 28 second groups
       where the plan estimated about 55 and 15, since the pockets run the full height of the die

Metal change 1 review
---------------------

The plan's section "Metal-only change 1" was reviewed against the requirements, with nothing run, before the change
script was written, by working both changes through the spares, the budgets of both grades, the router and the base
comparison. Sign-off 7 and 8 are the whole sign-offs of both revisions in the run record "Metal change 1 in both
grades".

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 20 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - F1
     - Change A was timed on the 1,350 MHz budget alone. At 1,500 MHz ``est_*`` has 266 ps, so the pin is due 379 ps
       after the clock, not 423 ps, and a gated port with a detect of eight levels of small spares, 20 um hops and a
       10 fF pin load misses it, with no cell to resize.
     - serious
     - Change A is registered in both grades: a spare ``SDFHx1`` takes the NAND of ``estimate_valid``'s next state and
       the detect's nonzero output, its QN drives the port through spare repeaters, and the RTL patch describes that
       register.
     - setup at SS of the detect into the port register and of the port, in both revisions (``make change-paths``);
       the testbench's zero-figure runs on the patched RTL, and sign-off's bench and gate simulation on the revisions
     - passed in both grades: the detect into the port register +186.9 ps (1,350 MHz) and +82.8 ps (1,500 MHz)
       at SS, the port +135.5 and +131.3 ps; the zero-figure runs pass on the patched RTL in both grades, and sign-off
       7 and 8 passed the bench and gate simulation. A register beside the pins first missed by 81 ps at 1,500 MHz
   * - F2
     - The spare supply beside the change was counted from the plan's first pocket size: pockets of 36 by 42 um give
       about 8 groups, not 28, and the detect needs five or six groups, most of a pocket.
     - medium
     - The supply is counted on the built layout (14 points and 28 groups in each full-height pocket, 18 in the band).
       The change names the groups that it takes and reports what is left by region.
     - the spare check on both revisions: used spares against the change's netlist, free spares and reach by region
     - passed in both grades (49 of 49): 67 and 75 spares in 19 and 21 groups, 67 and 65 of 86 groups left
       full; up to 1,232 east-pocket registers now lie beyond 20 um of a full free group, reported for the next change
   * - F3
     - The change's routing could move clock and untouched nets. A leaf clock wire detoured round a new tap in the
       1,500 MHz grade gains a few fF and 5 to 10 ps against +7.4 ps of hold at FF, where no buffer can be added, and a
       moved branch can break the port registers' 30 ps window.
     - serious
     - Every clock net and every net that the change does not touch keeps its wiring: the change's nets are routed in a
       session of their own with every other net held as special wiring, and spliced into the base. Insertion at each
       corner stays within 10 ps of the grade's.
     - sign-off's frozen check of every metal and via layer with the routed nets exempt by name; ``make check-change``
       (no clock net among them); ``make check-clock-change`` against the grade; hold at FF in both modes
     - passed in both grades: frozen 22 of 22 with 159 and 168 nets exempt, none a clock; insertion within 0.1 ps of
       the grade's at every corner; hold at FF +11.0 and +7.5 ps in sign-off 7 and 8
   * - F4
     - The frozen check compared with a rebuild, not with the base that was made. Routed databases and GDS are not
       committed, so a rebuild of the grade that differs from that base by one legalized cell, after a tool update or
       at another thread count, passes the frozen check, and the revision's masks fit no wafer.
     - serious
     - A committed digest of the grade's base (every cell's name, master, place and orientation by tile, fill
       included, the pins, the outline and each base layer of the GDS) is compared with the rebuild before the change
       runs, and a difference stops the revision.
     - the base comparison in ``make finish-eco1`` and ``make finish-1500-eco1``, in CI; seen to fail on a rebuild with
       one cell moved
     - passed in both grades (111 of 111); a rebuild with one cell moved by one site stopped the revision, naming
       tile x04_y03

Power and revision 2 review
---------------------------

The plan's section "Power at the sweep, and revision 2" was reviewed against the requirements, with nothing run,
before the window, the patches and the change script were written. The runs are in the run records "Power at the
sweep" and "Revision 2".

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 20 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - The locked monitor of the memory enables is bound inside each macro and clocked by the macro's own pin. With a
       gated clock it sees no edge while every enable is low, and the register file's write monitor never sees the
       64 writes of a sweep.
     - serious
     - Revision 2 patches that monitor alone: it is clocked by the ungated ``clk`` with the macro's enables, and every
       rule of the schedule stays. A check at each macro clock pin, ``rclk`` and ``wclk`` apart, holds the edges to
       exactly one for each access. The monitors stay bound in the memory models rather than the wrappers, since
       sign-off's mutant check flattens the wrappers away and a bind there judged no mutant run.
     - the extra benches on revision 2 in both grades; the pin check seen to fail on a gate held open
       (``make check-gate-fault-eco2``)
     - passed in both grades: 12 of 12 runs in Verilator and in the simulator, 144,512 accesses judged at the 14 pins
       in the workload run; the register file's read gate held open failed all 12 runs at ``rclk`` alone
   * - G2
     - The sweep window was placed at the end of the run, dropping capture and the four passes and counting the
       read-back with the datapath gated off.
     - serious
     - A probe beside the locked bench prints the time of the first counted beat and of ``est_valid``'s rise, every
       configuration's window names them, and the run fails unless the window's length equals ``sweep_cycles``
       within one cycle.
     - the power check of every configuration; ``make window-check-fault``, a start one pass late
     - passed: windows of 13,160.9 ns and 11,846.6 ns, equal to sign-off's ``workload_ns``; the late start failed by
       190 and 171 ns (run record "Power at the sweep")
   * - G3
     - Skew over every clock pin cannot hold with gated memory clocks: a gate fed early enough to keep its memory's
       lead arrives 75 to 80 ps before the registers' mean.
     - serious
     - Skew is taken over every register and memory clock pin and stays within 60 ps; the spread over every clock
       pin, gates included, is reported. Insertion, earliest and latest, over registers and memories stays within
       10 ps of the grade's.
     - ``make check-clock`` on all six configurations with both figures; ``make check-clock-change`` on revision 2;
       the models' insertion against the grade's (``make check-models-release``)
     - passed: revision 2 at SS 46.1 ps (1,350 MHz) and 51.6 ps (1,500 MHz) over registers and memories, 84.5 and
       86.8 ps over every pin; rising insertion within 2.2 ps of the grade's but the earliest at SS of the 1,500 MHz
       grade, 7.6 ps earlier (the register file's gated pins); each memory's arrival within 5 ps of revision 1's at SS
       and FF (worst 4.9 and 4.1 ps) after the fourth attempt at the feeds (run record "Revision 2"); at 1,500 MHz
       the models' earliest falling insertion at SS +8.9 ps against revision 1's, after the fifth attempt fed the
       register file's gates apart (run record "Revision 2: the falling edge's insertion at 1,500 MHz"); the release
       run of bfd5d2a had failed it at +10.2 ps
   * - G4
     - The design's gate wrapper holds ``ICGx1``, which cannot drive a macro pin: about 325 ps of slew at SS.
     - serious
     - The change script places ``ICGx8DC`` in a gap beside each macro clock pin and reports each pin's slew.
     - the gates' and macro pins' slew in ``make check-clock-change``; sign-off's clock-pin slew at TT
     - passed: macro pins 21.1 to 25.0 ps at TT, the gates' clock pins at most 44.6 ps at TT (limit 60 ps)
   * - G5
     - The reset term of the design's gates gives a memory gate about 43 edges with no access in each ``clk`` reset.
     - minor
     - The memory gates take no reset term, and the specification states the exception.
     - the pin check through each reset in the extra benches
     - passed in both grades; a write gate given the reset term failed at ``wclk`` alone with 56 extra edges in
       bring-up and 5,407 in ``test=reset_core``
   * - G6
     - A grid change would break the premise of the change and rip out signal wires over the band.
     - minor
     - Revision 2 keeps the supply grid and the wiring of every untouched net.
     - sign-off's frozen check with every metal and via layer held but the changed nets; ``make check-change``
     - passed in both grades: ``make check-change`` 10 of 10 (no cell moved or resized, the supply wiring equal to
       revision 1's), and sign-off's frozen check with only the routed nets exempt
   * - G7
     - The plan counted the memories' 1.68 mW of leakage as clock-pin power.
     - minor
     - Corrected to 50.8 mW at the clock pins.
     - none needed
     - the idle power measurement gives 50.8 mW (1,350 MHz) and 56.5 mW (1,500 MHz) at the 14 pins, with leakage apart

Row derivative review
---------------------

The findings below concern the row derivative, the 1,350 MHz grade on its outline turned a quarter with the bus
crossing from the west edge to the east edge. The runs are in the run record "Row derivative".

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 20 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - H1
     - A tree built through the memory gates loses the memories' hold lead. The tree builder balances clock gates as
       sinks about 30 ps ahead of what they drive, so a memory behind its gate arrives with its channel registers or
       later, where its inputs need it 6 to 40 ps ahead for 55 ps of hold at FF. The memories that needed 40 ps come
       out about 35 ps short. The wrapper's ``ICGx1`` into a macro pin also gives about 325 ps of slew at SS.
     - serious
     - The clock script builds the memory branches as revision 2 of the grades builds its macro branches. Each gate
       is an ``ICGx8DC`` beside its macro's pin, kept out of the builder's sinks and fed a gate delay plus the lead
       early, for at least 5 ps of input hold at FF and a lead of at most 40 ps. The gates count only in the spread
       over every clock pin.
     - hold at FF in both modes in sign-off, and the memory leads and the gates' and macro pins' slew in ``make
       check-clock-row``
     - met: hold at FF +8.5 ps in both modes, memory leads -0.3 to +37.6 ps at SS, gate inputs at most 49.7 ps
       and memory clock pins 22.7 ps of slew at TT. No feed within the lead gives every memory its hold alone, so
       hold cells on the memories' inputs give the rest.
   * - H2
     - The register file in the band blocks the straight bus. With the register file at the band's north edge, about
       y = 127 to 156 um with its halo, about a quarter of evenly spread bus pins, about 131 bits, would fall in its
       span. It blocks M4 across its width, and its own grid, at a pitch that does not line up with the core's,
       blocks about 29% of the M6 tracks there.
     - medium
     - The bus pins spread over the band below the register file, whose lower 85 um hold about 990 free M6 and 1,760
       free M4 tracks.
     - the floorplan check of the pin positions (``make check-floorplan-row``), and the router's overflow and
       violations at global and detailed route
     - met: every bus pin below the register file, 0 overflow at global route and 0 router violations
   * - H3
     - The seam keep-out contradicts the bus pins. The grades keep M1 to M6 out of a band of 0.1 um along their seam
       edges, since only M7 reaches them. At the row's seams the 1,026 bus pins stand on M4 and M6, so the same rule
       would cover every pin or be broken, and the column check's continuity of the M7 straps across the seam has
       nothing to find at a west or east edge.
     - medium
     - The band keeps M1 to M3 and M5 out over the whole edge, and M4 and M6 everywhere but the bus pin shapes, with
       the tracks beside each pin clear. The row check counts the 513 bus pin pairs at each seam and checks no strap
       continuity. The layout's band also keeps M7 out, and its openings reach two tracks from each pin's centre,
       since 1.5 tracks broke the spacing of wide metal to the pins.
     - ``make check-row-row`` and ``make row-drc-row``, each seen to fail once on a copy shifted by one track
     - met for check-row and row-timing, which fail on the shifted copy. Row-drc passes that copy, since a shift by
       one track brings no shape within a rule of the neighbour's at a west or east seam, and it fails on a wire
       beside a bus pin that reaches the edge.
   * - H4
     - The clock distance was misstated. From the north mid-edge pin the south row's channel registers, memory pins
       and port registers lie about 74 + 198 = 272 um away, as in the grades, not 230 um.
     - minor
     - Stated as about 272 um, with the grades' 296 ps of insertion at SS as the estimate against 380 ps.
     - the clock check's insertion at SS (``make check-clock-row``)
     - met: 277.3 ps at SS, against 380 ps
