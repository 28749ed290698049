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

The CI's ``make ci`` ran on a clean clone of commit 7eab437 in 7.5 minutes and passed its six targets.
