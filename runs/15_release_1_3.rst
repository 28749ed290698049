Release 1.3
===========

Release 1.3 adds revision 1 of both grades, the metal change of ``14_metal_change_1.rst``, and keeps release 1.2 as it
is. Its commit is baaa3cd; later commits change documents only.

Clean rebuild with the release bars
-----------------------------------

``make signoff`` ran on a clean clone of commit baaa3cd, in a folder beside the locked limits, with an environment
that held only the path, the kit's and the flow's folders and a home folder of its own. It took 121 minutes. It rebuilt
both grades from the sources through synthesis, layout, GDS and the hand-off views, and then both revisions: the
patched sources, their synthesis, the base comparison with the committed digests (111 of 111 in both grades), the
change script and the revisions' hand-off views. It ran the whole sign-off of each of the four configurations with
``--release`` and then the project's own checks on each:

.. code-block:: text

   SIGNOFF PASS pochard_cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_1500_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock passed in each run (3 of 3), and the record check compared each run's figures with ``runs/signoff.csv`` (16 of
16 in each), the revisions' rows being those of sign-off 7 and 8. A release counts the top-level bench alone: coverage is
99.4% of lines and 98.7% of branches and the mutants caught are 93.3% and 95.0% in all four, the same three memory
enable mutants surviving as in releases 1.0 to 1.2. The frozen check of both revisions passed 22 of 22 items and
their goals 5 of 5 (no cell added, removed or moved). Every own check passed on all four configurations (38 tallies,
no check failed), among them for each revision the spare check, the clock against release 1.2, the nets that the
change routed and the equivalence of its routed netlist with the patched RTL.

The final DEFs of all four configurations, and the placed DEFs of both grades, equal those of the working build that
sign-off 7 and 8 read, by MD5, and the grades' final DEFs equal release 1.2's.

CI
--

``.ci/run`` on a clean clone of commit e865a7b, with an empty home folder, passed its 19 targets in 20 minutes; the
commits after it up to the release change the record of figures alone. On a clean clone of c2dd7f1, which records this
release, it passed the same 19 targets in 15 minutes.
