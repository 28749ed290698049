Release 1.1
===========

Release 1.1 adds the 1,500 MHz grade of ``10_speed_grade_1500.rst`` and keeps the 1,350 MHz grade as released. Its commit
is 1e437f2; later commits change documents only.

``signoff run signoff/pochard_cde_1500.toml --release`` ran at commit aa011f7, which differs from 1e437f2 in the tools'
README alone, on the working build; the clean rebuild below gave the same final DEF. It took 21 minutes and ended as
below; the record check compared the run's figures with the rows of ``pochard_cde_1500`` in ``runs/signoff.csv``.

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 1105 s
   PASS  ir           2 of 2 items passed, 1133 s
   PASS  mutants      2 of 2 items passed, 1209 s
           note: survivor 8 (all): rtl/cde_sram_256x64.v:26: u_datapath.u_spectrum_bank0.enable_q stuck at 1 ...
           note: survivor 16 (all): rtl/cde_rf_64x64.v:11: u_search.memory_write stuck at 1 ...
           note: survivor 96 (control): rtl/cde_bank_ctrl.v:413: u_datapath.u_bank_ctrl.read_issue stuck at 1 ...
   PASS  gatesim      22 of 22 items passed, 1257 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pochard_cde_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``10_speed_grade_1500.rst``: setup +34.9 ps at SS, hold +8.5 ps at FF, 122.23 mW. A release
counts the top-level bench alone, so coverage is 99.4% of lines and 98.7% of branches and the mutants caught are 93.3%
and 95.0%, as in release 1.0; the three survivors are those that the memory enable monitors of the extra bench catch.

Clean rebuild
-------------

``make signoff`` then ran on a clean clone of commit 1e437f2, in a folder with no locked limits beside it, in 52 minutes. For
each grade in turn it rebuilt synthesis, the layout, the GDS and the hand-off views from the sources, ran the whole
sign-off and the project's own checks:

.. code-block:: text

   SIGNOFF PASS pochard_cde: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_1500: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which has no locked limits beside it; in the working copy it passed
(``signoff lock``: 0 of 6 locked files missing or changed). The record check passed in both grades, 16 of 16 items.
Both final DEFs equal, by MD5, those of the runs recorded in ``08_closure.rst`` and ``10_speed_grade_1500.rst``. Every own
check passed in both grades: the floorplan and release 1.0's floorplan record (93 of 93), the clock check at every corner,
the SLVT share (2.7% and 7.9%), the scan shift (16 of 16), the four-state reset on the RTL and the netlist (9 and 9),
the timing models (36 of 36), the column check, the seam DRC and the through bus between copies.

``make ci`` ran on a clean clone of commit aa011f7, whose flow and sources equal those of 1e437f2, with an empty home, in
8.6 minutes, and passed its nine targets: the testbench, the model, both layouts through detailed routing, both
floorplan checks, both early sign-offs and the equivalence of the released grade's routed netlist.
