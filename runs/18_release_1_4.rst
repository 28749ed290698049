Release 1.4 run
===============

Release 1.4 is to move the power window to the sweep in every configuration (``16_power_window.rst``) and add revision
2 of both grades (``17_revision_2.rst``), keeping the layouts of releases 1.2 and 1.3. Its release run on commit
bfd5d2a ended with every configuration signed off at the release bars but one own check failed, so release 1.4 is not
made.

Clean rebuild with the release bars
-----------------------------------

``make signoff`` ran on a clean clone of commit bfd5d2a, in a folder beside the locked limits, with an environment
that held only the path, the kit's and the flow's folders, the Python with the layout module, a temporary folder and
a home folder of its own. It took 208 minutes. It rebuilt both grades from the sources through synthesis, layout, GDS
and the hand-off views, then revision 1 and revision 2 of each: the patched sources, their synthesis, the base
comparison with the committed digests of release 1.2 (111 of 111 in both grades), the change scripts (revision 2's in
four passes at 1,350 MHz and three at 1,500 MHz, as in the working build) and the revisions' hand-off views. Every
configuration has figures in ``runs/signoff.csv``, so each ran the whole sign-off with ``--release``, and then the
project's own checks:

.. code-block:: text

   SIGNOFF PASS pochard_cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_1500_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_1500_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own check failed: check-models-release          (pochard_cde_1500_eco2)

Lock passed in each run (3 of 3), and the record check compared each run's figures with ``runs/signoff.csv`` (18 of
18 in each). A release counts the top-level bench alone: coverage is 99.4% of lines and 98.7% of branches in all six;
the mutants caught are 93.3% (control 95.0%) in the four released configurations, the same three memory enable mutants
surviving as in releases 1.0 to 1.3, and 96.7% in both revision 2s. The frozen check of revision 1 passed 22 of 22
items and its goals 5 of 5 in both grades; that of revision 2 passed 23 of 23 items and its goals 4 of 4 (no cell
moved, power at the sweep under its goal) in both grades. Figures at the release bars: setup at SS +35.8, +32.1,
+35.8, +35.8, +32.1 and +28.2 ps, hold at FF +11.0, +7.4, +11.0, +11.0, +7.5 and +8.1 ps, power at the sweep 161.51,
179.95, 161.51, 139.47, 179.96 and 155.48 mW, IR drop 2.02, 2.24, 2.02, 1.75, 2.24 and 1.94% (in the order above).

Every own check passed on five configurations. On ``pochard_cde_1500_eco2`` every own check passed but
``check-models-release``: its comparison of revision 2's models with revision 1's failed 2 of 36 rows, the earliest
``clk`` insertion of the falling edge at SS in both modes, 216.2 ps against 206.0 ps, 10.2 ps over revision 1's (bound 10 ps). The check
stops there, so its comparison with release 1.2's insertion did not run in that build. In the working build the same
check had passed at 9.6 ps, against a copy of revision 1's model at 206.6 ps: the working build's copy predated the
step that takes revision 1's insertion over registers and memories (its register file's ``wclk`` sets the earliest,
0.6 ps below the registers'). The clean build is the one that counts. Revision 2's model takes its earliest insertion
from the registers, with its memories' earliest only 0.2 ps below by the model's own offset table, while the clock
check puts the register file's gated pins at 207.0 ps on the rising edge at SS, the earliest of all registers and memories and 8.2 ps
before their revision 1 figure; why the model and the clock check disagree in revision 2 was not traced. (Traced later in
``19_falling_insertion.rst``: they do not disagree, since the clock check reports the rising edge and the miss is
the falling edge of the same pin.)
The miss is listed in ``signoff/pending`` as the project's own row.

The final DEFs of all six configurations, and the placed DEFs of both grades, equal those of the working build by MD5,
so the layouts of revision 2 are those of the ``--record`` sign-offs in ``17_revision_2.rst``.

CI
--

``.ci/run`` on a clean clone of commit 06891d9, with an empty home folder and no other run on the machine, passed its
29 targets in 33 minutes, rebuilding both revision 2 layouts with the fourth attempt's change script; the commits
after it change documents only.
