Power at the sweep
==================

Sign-off took power, and the static IR drop at that power, over the whole workload run: 73,107 ns at 1,350 MHz, of which
the sweep is 18%. The rest is bring-up, the APB load of the phase table and the read-back, with the datapath's clocks
gated. From commit c5d6f50 every configuration's power window is the sweep of the workload run, from the ``clk`` edge of
the block's first beat, from which ``sweep_cycles`` counts, to the edge at which ``est_valid`` rises. The released
layouts did not change. Release 1.2 and revision 1 were signed off again on them for power and IR drop, and their
figures were recorded anew.

How the window is taken
-----------------------

The testbench files stay as locked. ``tests/power/sweep_window.sv`` holds a probe and a top,
``pochard_cde_window_tb``, which instantiates the locked bench and the probe beside it; sign-off's bench rules allow no
``bind``, so the probe reads the bench's own signals from that level and nothing inside the design. The design
descriptions of all six configurations name that top and file, and ``make bench`` and ``make revision-bench`` build
it.

The probe finds both ends from the simulation alone. It samples ``smp_valid``, ``smp_ready`` and ``est_valid`` at the
falling edge of ``clk``, where the bench and the block hold them, and takes the time of the rising edge at which the
first beat after reset is accepted and of the rising edge after which ``est_valid`` is high. In the workload run it
prints both as figures, and each configuration's ``[power]`` table names them:

============================  ====================  ====================
Figure                        1,350 MHz             1,500 MHz
============================  ====================  ====================
``sweep_start_ns``            57,498.265            57,497.734
``sweep_end_ns``              70,659.166            69,344.321
window                        13,160.901 ns         11,846.587 ns
``clk`` edges in the window   17,761                17,761
``sweep_cycles``              17,762                17,762
============================  ====================  ====================

The figures are the same on the RTL, on the final netlists in sign-off's activity run, in both revisions' patched
benches, and in the four-state simulator. The bench counts ``sweep_cycles`` to the edge at which it sees ``est_valid``
high, one after the edge at which it rises, so the window is one cycle shorter than ``sweep_cycles`` at the period.

The probe fails the run where the window's length differs from ``sweep_cycles`` at the measured ``clk`` period by more
than one cycle, comparing its own ends with the bench's count. ``make window-check-fault`` builds the probe with its
start one pass (256 ``clk`` edges) late and passes only when that workload run fails on the check:

.. code-block:: text

   FIGURE sweep_start_ns 57687.961
   FIGURE sweep_end_ns 70659.166
   INFO 70660.278 ns: sweep window 57687.961 to 70659.166 ns, 17505 edges of 741 ps, sweep_cycles 17762
   %Error: sweep_window.sv:91: Assertion failed in pochard_cde_window_tb.sweep_window.judge: sweep window of
   12971205 ps differs from sweep_cycles 17762 at 741 ps by 190437 ps, more than one cycle
   pass window-check-fault: the workload run failed on a start 256 edges late

``make GRADE=1500 window-check-fault`` fails the same way at 667 ps, by 171,419 ps.

Figures before and after
------------------------

Power at TT from the workload run on the final netlist, and the static IR drop at that power. Memories are the
macros' Liberty power with the specification's 27.5 mW (1,350 MHz) and 30.6 mW (1,500 MHz) for IR added; internal,
switching and leakage power are those of the cells and the macros' Liberty views without that addition.

====================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Figure                1.2, 1,350   sweep        1.3, 1,350   sweep        1.2, 1,500   sweep        1.3, 1,500   sweep
====================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
power                 111.495 mW   161.506 mW   111.498 mW   161.514 mW   122.436 mW   179.949 mW   122.441 mW   179.960 mW
memories              80.016 mW    80.084 mW    80.016 mW    80.084 mW    88.745 mW    88.822 mW    88.745 mW    88.822 mW
clock network         11.478 mW    17.440 mW    11.479 mW    17.443 mW    12.536 mW    19.339 mW    12.540 mW    19.345 mW
sequential            11.753 mW    33.128 mW    11.754 mW    33.130 mW    12.937 mW    37.919 mW    12.938 mW    37.922 mW
combinational         8.248 mW     30.854 mW    8.249 mW     30.857 mW    8.217 mW     33.868 mW    8.218 mW     33.872 mW
leakage               1.828 mW     1.807 mW     1.828 mW     1.807 mW     1.886 mW     1.853 mW     1.886 mW     1.853 mW
internal              69.109 mW    98.752 mW    69.110 mW    98.752 mW    75.873 mW    110.093 mW   75.874 mW    110.093 mW
switching             13.058 mW    33.448 mW    13.061 mW    33.455 mW    14.087 mW    37.413 mW    14.091 mW    37.423 mW
window                73,106.8 ns  13,160.9 ns  73,106.8 ns  13,160.9 ns  71,790.8 ns  11,846.6 ns  71,790.8 ns  11,846.6 ns
energy                8,151.0 nJ   2,125.6 nJ   8,151.3 nJ   2,125.7 nJ   8,789.8 nJ   2,131.8 nJ   8,790.1 nJ   2,131.9 nJ
IR drop, VDD          2.013%       2.017%       2.013%       2.017%       2.234%       2.239%       2.234%       2.239%
                      14.09 mV     14.12 mV     14.09 mV     14.12 mV     15.64 mV     15.67 mV     15.64 mV     15.67 mV
IR drop, VSS          1.399%       1.626%       1.399%       1.626%       1.553%       1.553%       1.553%       1.553%
====================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

The columns marked 1.2 and 1.3 are the whole-run figures of the release 1.2 record (48e06f7) and of revision 1's
records (0da80b9 at 1,350 MHz, baaa3cd at 1,500 MHz). The sweep columns are ``signoff run signoff/CONFIG.toml --only
power,ir --record`` on the working tree that became c5d6f50, each PASS in power and IR.

At the sweep the block draws 45% (1,350 MHz) and 47% (1,500 MHz) more than the run's average. The datapath's share
grows more than threefold: sequential and combinational power rise from 20.0 to 64.0 mW at 1,350 MHz and from 21.2 to
71.8 mW at 1,500 MHz, and the clock network by half. The memories stay where they were, because each macro clock pin
draws its Liberty power on every ``clk`` edge, enabled or not. Revision 1 stays within 0.02 mW of release 1.2 in
every part.

The worst VDD drop stays at the register file, ``u_search.u_figure_memory.u_ram``, and moves by less than 0.04 mV, because it
is carried by the memories' own current, which the window does not change. At 1,350 MHz the worst VSS drop moves to
the clock buffer ``clkbuf_5_5__f_clk_trunk_14374`` and rises from 1.40% to 1.63%. Every configuration stays within the
3% limit at the sweep, so nothing is listed as pending.
