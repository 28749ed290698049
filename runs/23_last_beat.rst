Sample tap's last beat
======================

A source that offers each beat in one ``clk`` cycle of every two, holding it until it is taken, never had the 256th
beat of a block transferred, and the run hung with BUSY set until an ABORT or a reset. This record gives the mend, its
test, and the runs that laid out every configuration again from the mended RTL, on the flow of commits 466e7a2 to
f421861.

Cause and mend
--------------

The capture registers the tap's inputs before any logic, so it learns of a transfer one cycle late. With 255 beats
taken it counted every cycle with ``smp_ready`` high as a possible 256th transfer and dropped ``smp_ready`` in the
next, so that a 257th could not be taken. While the last beat was pending, ``smp_ready`` therefore alternated 1, 0
whatever ``smp_valid`` did, and offers at an even period fell into the low cycles for ever. Commit 466e7a2 judges the
present cycle's transfer from the ``smp_valid`` pin, with ``capturing & smp_valid`` in both terms of ``ready_full``, so
``smp_ready`` stays high from the start of a capture to its 256th transfer. The pin now reaches the ``capturing``
register through two gates as well as its own input register. It is the flow's worst setup path before the small
repair round at 741 ps (+51.0 ps after global routing), and sign-off meets the port's input budget.

Test
----

``make bench-sparse`` runs four runs of the testbench patched by ``tests/sparse/sparse_source.patch`` (one offer in two
or four cycles, every phase, one block or three), which check the model's estimate, ``est_valid`` at E + 1,123 + 256n,
DONE, and ``smp_ready`` high through each block. ``make sparse-fault`` runs them on the capture with its old ready term::

    sparse2_one: 2 of 2 sparse runs hung, smp_ready fell in 2, 0 other errors
    sparse4_several: 4 of 4 sparse runs hung, smp_ready fell in 4, 0 other errors
    pass sparse-fault: all 4 tests failed, every sparse run by the ready check and the time-out

On the capture of 466e7a2^ by hand, the ready check fired after 255 beats of the first block, 1.7 to 6 us before the
time-out, in all 12 sparse runs. A copy whose ``smp_ready`` fell for one cycle after beat 129 of every block failed the
check in every block of every run, also in runs with no offer refused, and otherwise ended on schedule; that copy is
not kept. The runs pass on the mended RTL at 741 and 667 ps and on revision 2's sources, and the locked testbench's 11
runs pass on the mended RTL.

Layouts
-------

=============================  ===============================================  =======================================
Run                            Seen                                             Fix
=============================  ===============================================  =======================================
both grades and the row        the 1,350 MHz grade's global route left 2        0.10 of each layer kept back for
(0.15 kept back)               edges a track over (the top of the bank 4/5      detailed routing, against 0.15
                               channel, the middle of the band); 50 and 100
                               passes, on the incremental route or the first,
                               ended alike
0.10 kept back                 0 overflow and 0 router violations in all        .
                               three
revision 1 at 1,500 MHz        ``estimate_valid`` beside the west pins, its     the next state tapped at its own gate,
                               next state carried across the die by repair:     the port register at the detect's
                               no repeater taken for the port, then the         result, the die's width on the port
                               detect's result 121.4 ps late across the die,    path
                               then the port path 26.2 ps and the next state
                               19.3 ps short with the register in the east
revision 2 at 1,350 MHz        spectrum bank 0's two feeds took turns (4.5,     the pass nearest revision 1's arrivals
                               10.6, 4.5 ps), and the sixth pass ended at 7.8   stands
                               ps, over the 5 ps bound
the row's whole sign-off       crossings failed: ``u_apb.u_acknowledge_sync.    the stitch pairs the stages of a
                               stage1[3]`` ended chain 15 and drove             synchronizer bus too, whose names
                               ``scan_out[15]``; the other 27 checks passed     escape the bit's bracket
=============================  ===============================================  =======================================

The crossings check on the row read::

    fail synchroniser/u_apb.abort_req: u_apb.u_clk_side.done_req to u_apb.u_acknowledge_sync.stage1[3]: stage 1 of 2
    (u_apb.u_acknowledge_sync.stage1[3]) must feed one flip-flop of its own clock and nothing else, and feeds
    scan_out[15], u_apb.u_acknowledge_sync.stage2[3]

The stitch's pattern for a first stage missed the escaped bracket of a bus bit in the database's name, so the four
stages of ``u_apb.u_acknowledge_sync`` took their places along the curve like any flop. The earlier layouts had them
inside their chains by chance. With the stages paired, every configuration was laid out again, the base digests of
revision 1 were written again from the grades' layouts, and both revisions were made again on them.

Revision 1 at 1,500 MHz
~~~~~~~~~~~~~~~~~~~~~~~

Change 1 took the spare flop nearest ``estimate_valid`` as the port register and found no repeater to take for the
port, since that flop stood within one repeat of the pin. With one taken, the path from ``best_figure`` through the
detect and across the die to the port register missed by 121.4 ps::

    u_search.best_figure[22]$_DFFE_PP_/QN     402.0
    spare_clk_62_oai21_0/Y                     709.2
    spare_clk_16_buf_0/Y                       987.2    (seven repeaters)
    spare_clk_08_sdf_1/D                      1005.7    required 884.3, slack -121.4

Tapping the next state at its gate, behind repair's inverter pairs, and taking the flop nearest that gate in the east
put the die's width on the port path, 26.2 ps short, and left the next state 19.3 ps short behind the detect. With the
port register at the detect's result and the NAND beside it, change 1 closed at +14.4 ps on the port path and +133.5
ps on the next state after its routing, and the 1,350 MHz grade's change kept its base's worst path.

Final layouts
-------------

The flow's own timing of the final layouts of commit f421861, at SS and FF:

=========================  ============  ===========  ========  =====================================
Configuration              Setup ps      Hold ps      Overflow  Router violations
=========================  ============  ===========  ========  =====================================
``pochard_cde``            +41.1         +10.8        0         0
``pochard_cde_1500``       +24.6         +11.2        0         0
``pochard_cde_row``        +35.8         +5.8         0         0
``pochard_cde_eco1``       +41.0         +10.8        .         0
``pochard_cde_1500_eco1``  +13.3         +11.2        .         0
``pochard_cde_eco2``       +41.0         +10.8        .         0
``pochard_cde_1500_eco2``  +18.8         +11.2        .         0
=========================  ============  ===========  ========  =====================================

Revision 2's memory arrivals came within 4.9 ps (1,350 MHz, pass 5) and 4.4 ps (1,500 MHz, pass 6) of revision 1's.

Sign-off
--------

Each configuration was signed off whole with ``--record`` on the working build of commit 97ad1f1 (the layouts of
f421861, which the later commits leave as they are), the whole runs taking turns on the lock, and its own checks ran
after it. The grades' check-floorplan failed at first on the scan-enable trace (commit f49044b mends it) and passed
93 of 93 when run again. Sign-off's figures, at SS and FF:

=========================  ==============  ========  =======  ==========  =======  ===========================
Configuration              Verdict         Setup ps  Hold ps  Cells um2   mW       Own checks
=========================  ==============  ========  =======  ==========  =======  ===========================
``pochard_cde``            PASS, 28        +48.8     +10.4    11,607      161.21   all passed
``pochard_cde_1500``       PASS, 28        +33.8     +10.8    11,871      181.68   all passed
``pochard_cde_row``        PASS, 28        +43.6     +6.2     11,501      138.30   all passed
``pochard_cde_eco1``       PASS, 29        +48.7     +10.4    11,607      161.22   all passed
``pochard_cde_1500_eco1``  PASS, 29        +33.7     +10.8    11,871      181.68   all passed
``pochard_cde_1500_eco2``  PASS, 29        +35.2     +10.8    11,883      157.20   all passed
``pochard_cde_eco2``       PASS, 29        +48.7     +10.4    11,619      139.20   all passed
=========================  ==============  ========  =======  ==========  =======  ===========================

Every whole sign-off took 24 to 32 minutes. On a clean clone with an empty ``HOME``, CI passed 41 of 41 targets on
commit 97ad1f1 in 37 minutes beside the sign-offs, and on commit 6309d57 in 32 minutes alone, and the seven final DEFs
of that clone equal the working build's by MD5. The CI run of f421861 had failed check-floorplan, and that of 7091497 bench-sparse and
sparse-fault, which CI runs side by side and which then patched one testbench copy at once (commit d8f3b85 gives each
its own).

Not run
-------

No release run covered these layouts, so no sign-off ran with the release bars. The shifted-copy runs of the column
and row checks were not repeated on the new views, ``make change-paths`` was not run, and the sparse-source runs ran
on the RTL of every configuration, not on the netlists, whose equivalence with the RTL the sign-offs prove.
