Release 1.2
===========

Release 1.2 adds the spare cells of ``12_spare_cells.rst`` to both grades. Its commit is aac6d67; later commits change
documents only.

Release runs
------------

``signoff run signoff/pochard_cde.toml --release`` and ``signoff run signoff/pochard_cde_1500.toml --release`` ran one
after the other on the working build, from commit 48e06f7 on, while the commits up to aac6d67 added documents and
pictures only, so the flow, the sources and the configurations were those of aac6d67 throughout. They took 22 and 23
minutes. The record check compared each run's figures with the rows that sign-off 5 and 6 wrote into
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 1107 s
   PASS  gatesim      22 of 22 items passed, 1264 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pochard_cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  slack        36 of 36 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 352 s
   PASS  gatesim      22 of 22 items passed, 1294 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pochard_cde_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A release counts the top-level bench alone, so coverage is 99.4% of lines and 98.7% of branches and the mutants caught
are 93.3% and 95.0%, as in releases 1.0 and 1.1; the three survivors are those that the memory enable monitors of the
extra bench catch.

Clean rebuild
-------------

``make signoff`` then ran on a clean clone of commit aac6d67, in a folder with no locked limits beside it, in 54
minutes. For each grade in turn it rebuilt synthesis, the layout with its spares, the GDS and the hand-off views with
the spare list from the sources, ran the whole sign-off and the project's own checks:

.. code-block:: text

   SIGNOFF PASS pochard_cde: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pochard_cde_1500: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which has no locked limits beside it; in the working copy it passed
(``signoff lock``: 0 of 6 locked files missing or changed). The record check passed in both grades, 16 of 16 items.
Both final DEFs equal, by MD5, those of sign-off 5 and 6 in ``12_spare_cells.rst``, and so do both placed DEFs. Every
own check passed in both grades: the spare check (52 of 52), the floorplan and release 1.0's record (93 of 93), the clock check at every corner, the SLVT share, the
scan shift (16 of 16), the four-state reset on the RTL and the netlist (9 and 9), the timing models (36 of 36), the
column check, the seam DRC and the through bus between copies.

``.ci/run`` on a clean clone of commit c7802f9, whose flow and sources equal those of aac6d67, with an empty home, took
6.4 minutes and passed its eleven targets: the testbench, the model, both layouts through detailed routing, both
floorplan checks, the spare check on both placed layouts, both early sign-offs and the equivalence of the released
grade's routed netlist.
