Release 1.4, second run
=======================

The first release run of release 1.4 (``18_release_1_4.rst``) failed one own check on the 1,500 MHz revision 2, which
the fifth attempt at its feeds closed (``19_falling_insertion.rst``). This run is the release run of commit 1f8fd7a,
which is release 1.4.

Clean rebuild with the release bars
-----------------------------------

``make signoff`` ran on a clean clone of commit 1f8fd7a, in a folder beside the locked limits, with an environment
that held only the path, the kit's and the flow's folders, the Python with the layout module, a temporary folder and a
home folder of its own. It took 238 minutes, the first 49 of them beside a CI run. It rebuilt both grades from
the sources through synthesis, layout, GDS and the hand-off views, then revision 1 and revision 2 of each: the patched
sources, their synthesis, the base comparison with the committed digests of release 1.2, the change scripts and the
revisions' hand-off views. Every configuration has figures in ``runs/signoff.csv``, so each ran the whole sign-off
with ``--release``, and then the project's own checks:

.. code-block:: text

   SIGNOFF PASS pochard_cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_1500_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_1500_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   real    238m19.817s
   rc=0

No own check failed on any configuration, so ``make signoff`` exited 0. ``check-models-release`` of the 1,500 MHz
revision 2, which the first run failed, passed: the largest difference is the earliest falling insertion at SS,
214.9 ps against 206.0 ps, +8.9 ps in both modes. Lock passed in each run (3 of 3), and the record check compared each
run's figures with ``runs/signoff.csv`` (18 of 18 in each). The frozen check of revision 1 passed 22 of 22 items and
its goals 5 of 5 in both grades; that of revision 2 passed 23 of 23 and its goals 4 of 4 in both grades. A release
counts the top-level bench alone: coverage is 99.4% of lines and 98.7% of branches in all six; the mutants caught are
93.3% (control 95.0%) in the released configurations and 96.7% (control 95.0%) in both revision 2s. Figures at the
release bars, in the order above: setup at SS +35.8, +32.1, +35.8, +35.8, +32.1 and +28.2 ps; hold at FF +11.0, +7.4,
+11.0, +11.0, +7.5 and +8.1 ps; power at the sweep 161.51, 179.95, 161.51, 139.47, 179.96 and 155.48 mW; IR drop 2.02,
2.24, 2.02, 1.75, 2.24 and 1.94% of VDD.

The change scripts repeated the working build's passes (four routed passes at 1,350 MHz and three at 1,500 MHz, with
the register file fed apart from the second pass on, each loop ended by a pass that chose as the one before), and the final DEFs of all six configurations and the placed DEFs of both grades
equal the working build's by MD5, so the layouts are those of the ``--record`` sign-offs in ``17_revision_2.rst``
(1,350 MHz) and ``19_falling_insertion.rst`` (1,500 MHz).

CI
--

``.ci/run`` on a clean clone of commit 1f8fd7a, with an empty home folder, passed its 29 targets in 49 minutes,
beside the first 49 minutes of this release run; it rebuilt both revision 2 layouts with final DEFs equal to the
working build's by MD5 (the 1,500 MHz change fed the register file's gates apart in its second pass and stopped after
the fourth, as in the working build). Beside the release run it does not show the 30-minute aim; alone on the machine the
same targets took 33 minutes on commit 06891d9, before the fifth attempt added the split passes.
