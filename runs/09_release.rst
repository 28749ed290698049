Release 1.0
===========

The release run repeats the whole sign-off with the release bars, on the layout of ``08_closure.rst``, whose flow has not
changed since. ``signoff run signoff/pochard_cde.toml --release`` took 22 minutes and ended as below; the record check
compared the run's figures with ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 192 s
   PASS  drc          3 of 3 items passed, 969 s
   PASS  clocks       16 of 16 items passed, 1093 s
   PASS  mutants      2 of 2 items passed, 1197 s
           note: survivor 8 (all): rtl/cde_sram_256x64.v:26: u_datapath.u_spectrum_bank0.enable_q stuck at 1 ...
           note: survivor 16 (all): rtl/cde_rf_64x64.v:11: u_search.memory_write stuck at 1 ...
           note: survivor 96 (control): rtl/cde_bank_ctrl.v:413: u_datapath.u_bank_ctrl.read_issue stuck at 1 ...
   PASS  gatesim      22 of 22 items passed, 1288 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pochard_cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``08_closure.rst``: setup +40.6 ps at SS, hold +11.0 ps at FF, 110.95 mW. A release counts
the top-level bench alone, so coverage is 99.4% of lines and 98.7% of branches and the mutants caught are 93.3% and
95.0%. The three survivors are those that the memory enable monitors of the extra bench catch.

Clean rebuild
-------------

``make signoff`` then ran on a clean clone of commit ac728f9, from the sources through synthesis, layout, GDS and the
hand-off views, in 27 minutes. It rebuilt the same layout and ended ``SIGNOFF PASS pochard_cde: 29 passed``, with the
record check passing and the same figures. Every own check passed: the floorplan and scan check (88 of 88), the clock
check at every corner (294.3 ps of insertion and 46.2 ps of skew over every sink at SS), SLVT 2.7%, the scan shift (16 of
16), the four-state reset on the RTL and the netlist (9 and 9), the timing models (36 of 36), the column check, the seam
DRC and the through bus between copies.

The CI's ``make ci`` ran on a clean clone of commit 7eab437 in 7.5 minutes and passed its six targets.
