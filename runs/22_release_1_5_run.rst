Release 1.5 run, stopped before revision 2
==========================================

``make signoff`` ran on a clean clone of commit b80347b, with only the tools' paths, the kit, the flow's platform
folder, ``TMPDIR`` and an empty ``HOME`` in its environment, in the two lanes of that commit: the 1,350 MHz grade, its
revision 1, its revision 2 and the row derivative in one, the 1,500 MHz grade and its two revisions in the other. It
did not become the release: revision 2 of both grades was stopped as it began, so that the row derivative ran next and
alone within the session. The run ended after 182 minutes with exit status 2, from the two stopped lanes alone, and
release 1.5 is not made.

Memory
------

A first attempt on commit 8880436 ran beside CI on another clean clone. At 06:40 the machine's memory was full (48.3 GB
in use) and the out-of-memory killer stopped the 1,500 MHz grade's whole sign-off::

    Out of memory: Killed process 24179 (python3) total-vm:11802812kB, anon-rss:7392720kB

That attempt was stopped, and the second began once CI had ended. Its two whole sign-offs alone reached 47.1 GB within
its first 11 minutes, and a swap file of 16 GB was added to the machine for the rest of the run, of which less than
0.1 GB was used; it was removed after the run. Each whole sign-off took 45 to 55 minutes beside the other, against 32 minutes alone, and each
configuration about 65 minutes with its layout, hand-off and own checks, so the lanes would have ended about 4.6 hours
after the start. Commit 284d35d makes the whole sign-offs take turns on a lock while the other lane builds and checks; no run has
exercised it yet.

Results
-------

The lock check had nothing to compare in this clone, which had no locked copy beside it, and was not applicable;
``signoff lock`` in the working checkout passes (13 locked files, none changed). Every own check of the configurations
that ran passed. Each final DEF equals the working build's by MD5, the six of release 1.4 being those of its release
run.

=========================  ==============================================  ===============  =================
Configuration              Sign-off with the release bars                  Own checks       Final DEF by MD5
=========================  ==============================================  ===============  =================
``pochard_cde``            SIGNOFF PASS, 28 checks, record 18 of 18        all passed       equal
``pochard_cde_1500``       SIGNOFF PASS, 28 checks, record 18 of 18        all passed       equal
``pochard_cde_eco1``       SIGNOFF PASS, 29 checks, record 18 of 18        all passed       equal
``pochard_cde_1500_eco1``  SIGNOFF PASS, 29 checks, record 18 of 18        all passed       equal
``pochard_cde_eco2``       stopped as it began                             not run          equal in CI
``pochard_cde_1500_eco2``  stopped as it began                             not run          equal in CI
``pochard_cde_row``        SIGNOFF PASS, 28 checks, record 18 of 18        all passed       equal
=========================  ==============================================  ===============  =================

Revision 2's final DEFs of both grades, rebuilt by CI on a clean clone of commit bbe28a9, equal release 1.4's by MD5,
and release 1.4's run signed them off. The flow of bbe28a9 differs from b80347b's only by the target that reads the
global route's guides.

CI on a clean clone of bbe28a9 with an empty ``HOME`` passed 37 of 37 targets in 36 minutes, while the first attempt
ran beside it for its first 22 minutes.
