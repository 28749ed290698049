Pochard-CDE integration notes
=============================

These notes are for the owner of the chip's top level. They give the views that the macro hands over, how eight copies
abut, and the figures that the top needs from the macro's own timing. The figures come from the final layout of commit
ba48c1a, measured by ``make handoff`` and ``make check-models``.

Views
-----

``make handoff`` writes every view into ``build/handoff``.

===================================  ================================================================================
File                                 Contents
===================================  ================================================================================
``pochard_cde.lef``                  abstract, 198.72 x 149.04 um: 1,365 signal pins, VDD and VSS pins on M7, M1 to M7
                                     blocked over the whole outline
``pochard_cde_SS.lib``, ``_TT``,     timing models of the ``func`` mode, one corner each
``_FF``
``pochard_cde.v``                    routed netlist, without tap, fill and decap cells
``pochard_cde.spef``                 parasitics of the final layout; ASAP7 has one set of extraction rules, so each
                                     corner's file is the same
``pochard_cde.func.sdc``,            the constraints of each mode as read on the final layout
``pochard_cde.shift.sdc``
``pochard_cde.gds``                  the layout; the 13 memories are empty cells, to be replaced by the memories' own
                                     layouts
===================================  ================================================================================

Each model is written in a session with only its corner loaded, from the constraints without the port drivers, since
the clock port's driver would otherwise be counted into every arc. Its clock insertion tables are scaled by the 5% early
and late derates of the constraints, which its port arcs already carry. ``make check-models`` compares every port arc
and the clock insertion of each model with the macro's own timing at that corner. The largest difference is 4.4 ps
(setup of ``apb_pwdata[1]`` at SS), against a limit of 10 ps.

Abutment
--------

Copies abut north to south with no channel. The M7 supply straps run the full height at fixed x (VDD and VSS
alternating, 4.8 um apart for each rail), so that abutted copies share them. The chip's M8 and M9 grid sits above, and
the macro routes nothing above M7. Bit b of ``tu_in_data`` on the north edge and of ``tu_out_data`` on the south edge
stand at the same x on M7, so the bus of one copy meets the next one's without a jog.

Clock insertion
---------------

The spine balances the eight copies by the insertion delay of the models. Measured on the routed layout, from the
clock pin to every register and memory, over both edges, with the derates of the constraints:

=======  =======  ======================  =====================
Corner   Clock    Earliest (ps)           Latest (ps)
=======  =======  ======================  =====================
SS       clk      215.3                   330.7
SS       pclk     59.6                    78.7
TT       clk      157.4                   242.3
TT       pclk     44.7                    56.9
FF       clk      124.3                   193.5
FF       pclk     36.1                    45.3
=======  =======  ======================  =====================

The earliest ``clk`` sink is a memory, which the tree clocks ahead of its registers to meet the memories' input hold.
Port budgets count from the mean arrival at the registers, which ``make check-clock`` reads as 278.9, 207.9 and
167.5 ps for ``clk`` at SS, TT and FF.

Through bus between copies
--------------------------

From the worst arcs of the layout's own timing at each corner, a bit from one copy's register to the next copy's
register has a setup margin of 741 - 22 - (483.3 - 112.8) = 348 ps at SS and a hold margin of 198.1 - 140.8 - 8 = 49 ps
at FF, before the spine's skew between neighbours.

Resets
------

``rst_n`` and ``prst_n`` are asynchronous and reach only their two-flop synchronizers. The macro bounds them with a
maximum delay of 741 ps. The models still give them a setup arc against ``clk`` and ``pclk`` that credits the
synchronizer's clock latency, so a top that times them against the clocks gets more room on ``rst_n`` than the macro's own
bound. Each reset must last at least 32 ns with both clocks
running.

Scan
----

``scan_en`` selects the ``shift`` mode, with both clocks at 100 MHz. Chains 0 to 14 run on ``clk`` with 792 or 793 flops
and chain 15 on ``pclk`` with 199 flops. A chain of 793 or 199 flops delivers its pattern inverted at ``scan_out``, and a
chain of 792 flops delivers it true, because each scan flop of the kit has an inverting output alone.
