Runs
====

Each row is a run that decided something, with the record that gives its cause and fix. Setup is at SS and hold at FF,
as the flow or sign-off timed them. Area is the standard-cell area with taps, without fill.

=====================  =========  ===============  ==========  ========  ========  ========  =====  =========  ==========================
Run                    Commit     Stage reached    WNS (ps)    TNS (ns)  Hold ps   Overflow  DRC    Area um2   Record
=====================  =========  ===============  ==========  ========  ========  ========  =====  =========  ==========================
first synthesis        dc3d275    synthesis        estimate    .                                    15,856     ``01_first_synthesis.rst``
first placement        df3853b    placement        -173.2      -30.3                                9,911      ``02_placed_timing.rst``
RTL timing rounds      cbfd48a    placement        -72.7       -0.18                                10,325     ``02_placed_timing.rst``
first clock trees      d486a21    clock            +20.9       0         +5.5                       10,531     ``03_clock_tree.rst``
first global route     d486a21    global route     +22.6       0         +5.5      12                          ``04_routing.rst``
first detailed route   d486a21    detailed route   +50.1       0         +5.2      0         10     10,442     ``04_routing.rst``
first GDS              d486a21    GDS              +74.2       0         +8.4      0         0      10,590     ``04_routing.rst``
trial die, new RTL     7e7711b    global route     +34.2       0         +10.0     1                           ``04_routing.rst``
resized, M7 at 2.4     a460f4a    detailed route   +24.4       0                   0         40                ``04_routing.rst``
resized                a460f4a    GDS              +36.9       0         +10.8     0         0      10,754     ``05_first_signoff.rst``
IR and slew fixed      9236f2a    GDS              +42.0       0         +7.9      0         0                 ``07_signoff.rst``
synthesis margin       ba48c1a    placement        -25.2       -0.07                                10,346     ``07_signoff.rst``
signed off             ba48c1a    GDS              +50.0       0         +10.8     0         0      10,772     ``07_signoff.rst``,
                                                                                                                   ``06_through_bus.rst``
gate copies, lead 40   d9b873a    GDS              +39.4       0         +7.3      0         0      11,487     ``08_closure.rst``
RVT channel registers  24d46f0    GDS              +31.5       0         +7.2      0         0      11,477     ``08_closure.rst``
edge band, slew miss   9fe6417    GDS              +36.1       0         +11.2     0         0      11,594     ``08_closure.rst``
closed                 db86e70    GDS              +40.6       0         +11.0     0         0      11,473     ``08_closure.rst``
release 1.0            ac728f9    GDS              +40.6       0         +11.0     0         0      11,473     ``09_release.rst``
release 1.0 at 667 ps  ac728f9    GDS              -33.8                                            11,473     ``10_speed_grade_1500.rst``
1,500 MHz synthesis    17230da    synthesis        estimate    .                                    16,282     ``10_speed_grade_1500.rst``
1,500 MHz groute       17230da    global route     +26.2       0         +10.0     0                           ``10_speed_grade_1500.rst``
1,500 MHz signed off   17230da    GDS              +34.9       0         +8.5      0         0      11,586     ``10_speed_grade_1500.rst``
release 1.1, 1,500     1e437f2    GDS              +34.9       0         +8.5      0         0      11,586     ``11_release_1_1.rst``
spares, 1,350 groute   089ca72    global route     +20.1       0         +10.0     0                           ``12_spare_cells.rst``
spares, 1,350          089ca72    GDS              +35.8       0         +11.0     0         0      11,662     ``12_spare_cells.rst``
spares, 1,500 groute   089ca72    global route     +22.0       0         +10.0     0                           ``12_spare_cells.rst``
spares, 1,500          089ca72    GDS              +32.1       0         +7.4      0         0      11,724     ``12_spare_cells.rst``
release 1.2, 1,350     aac6d67    GDS              +35.8       0         +11.0     0         0      11,662     ``13_release_1_2.rst``
release 1.2, 1,500     aac6d67    GDS              +32.1       0         +7.4      0         0      11,724     ``13_release_1_2.rst``
change 1 try, 1,350    6526d09    metal change     -39.8       .         .         0         0      11,662     ``14_metal_change_1.rst``
change 1 try, 1,500    6526d09    metal change     -81.3       .         .         0         0      11,724     ``14_metal_change_1.rst``
revision 1, 1,350      73d74ef    GDS              +35.8       0         +11.0     0         0      11,662     ``14_metal_change_1.rst``
revision 1, 1,500      73d74ef    GDS              +32.1       0         +7.5      0         0      11,724     ``14_metal_change_1.rst``
release 1.3, 1,350     baaa3cd    GDS              +35.8       0         +11.0     0         0      11,662     ``15_release_1_3.rst``
release 1.3, 1,500     baaa3cd    GDS              +32.1       0         +7.4      0         0      11,724     ``15_release_1_3.rst``
release 1.3, rev 1     baaa3cd    GDS              +35.8       0         +11.0     0         0      11,662     ``15_release_1_3.rst``
release 1.3, 1500 r1   baaa3cd    GDS              +32.1       0         +7.5      0         0      11,724     ``15_release_1_3.rst``
revision 2, 1,350      9da8226    GDS              +35.8       0         +11.0     0         0      11,673     ``17_revision_2.rst``
revision 2, 1,500      9da8226    GDS              +28.3       0         +7.8      0         0      11,736     ``17_revision_2.rst``
rev. 2 try 4, 1,350    fa69385    GDS              +35.8       0         +11.0     0         0      11,674     ``17_revision_2.rst``
rev. 2 try 4, 1,500    fa69385    GDS              +28.2       0         +8.1      0         0      11,736     ``17_revision_2.rst``
rev. 2 try 5, 1,500    cc5158a    GDS              +28.2       0         +8.1      0         0      11,736     ``19_falling_insertion.rst``
release 1.4, 1,350     1f8fd7a    GDS              +35.8       0         +11.0     0         0      11,662     ``20_release_1_4_second_run.rst``
release 1.4, 1,500     1f8fd7a    GDS              +32.1       0         +7.4      0         0      11,724     ``20_release_1_4_second_run.rst``
release 1.4, rev 2     1f8fd7a    GDS              +35.8       0         +11.0     0         0      11,674     ``20_release_1_4_second_run.rst``
release 1.4, 1500 r2   1f8fd7a    GDS              +28.2       0         +8.1      0         0      11,736     ``20_release_1_4_second_run.rst``
row, first groute      4dad8d1    global route     +25.5       0         +10.0     1                           ``21_row_derivative.rst``
row, HB1xp67 freed     4dad8d1    global route     +19.0       0         +10.0     0                           ``21_row_derivative.rst``
row, seam 1.5 tracks   8b21b7c    detailed route   .           .         .         0         1,028                ``21_row_derivative.rst``
row, weak feeds        8b21b7c    GDS              +22.8       0         +7.9      0         0                 ``21_row_derivative.rst``
row, lead limit 20     8b21b7c    GDS              +42.0       0         +5.7      0         0      11,376     ``21_row_derivative.rst``
row, spare grid 18.5   2d329bf    GDS              +56.4       0         +8.5      0         0      11,455     ``21_row_derivative.rst``
release 1.5 try, 1350  b80347b    GDS              +35.8       0         +11.0     0         0      11,662     ``22_release_1_5_run.rst``
release 1.5 try, 1500  b80347b    GDS              +32.1       0         +7.4      0         0      11,724     ``22_release_1_5_run.rst``
release 1.5 try, r1    b80347b    GDS              +35.8       0         +11.0     0         0      11,662     ``22_release_1_5_run.rst``
1.5 try, 1500 r1       b80347b    GDS              +32.1       0         +7.5      0         0      11,724     ``22_release_1_5_run.rst``
release 1.5 try, row   b80347b    GDS              +56.4       0         +8.5      0         0      11,455     ``22_release_1_5_run.rst``
capture mended, 1350   466e7a2    global route     +51.0       0         +9.7      2                           ``23_last_beat.rst``
0.10 kept back, 1350   0a20596    GDS              +32.9       0         +10.6     0         0                 ``23_last_beat.rst``
1500 r1, detect port   f198056    GDS              +14.4       0         +11.2     .         0                 ``23_last_beat.rst``
row, crossings miss    1e38be3    GDS              +40.5       0         +6.1      0         0      11,528     ``23_last_beat.rst``
signed off, 1350       f421861    GDS              +48.8       0         +10.4     0         0      11,607     ``23_last_beat.rst``
signed off, 1500       f421861    GDS              +33.8       0         +10.8     0         0      11,871     ``23_last_beat.rst``
signed off, row        f421861    GDS              +43.6       0         +6.2      0         0      11,501     ``23_last_beat.rst``
signed off, 1350 r1    f421861    GDS              +48.7       0         +10.4     .         0      11,607     ``23_last_beat.rst``
signed off, 1500 r1    f421861    GDS              +33.7       0         +10.8     .         0      11,871     ``23_last_beat.rst``
signed off, 1500 r2    f421861    GDS              +35.2       0         +10.8     .         0      11,883     ``23_last_beat.rst``
signed off, 1350 r2    f421861    GDS              +48.7       0         +10.4     .         0      11,619     ``23_last_beat.rst``
=====================  =========  ===============  ==========  ========  ========  ========  =====  =========  ==========================

The first GDS, the resized layout, the fixed IR and slew, the signed-off layout, the gate copies, the closed layout,
the signed-off 1,500 MHz layout, the GDS rows with spares and the revision rows were timed by sign-off; the two
change rows give the flow's own timing of the change's worst path, before the binding rules that closed it; release 1.0 at 667 ps by ``make worst-paths`` with sign-off's
parasitics against the constraints of the 1,500 MHz grade; the other rows by the flow's own timing. The rows from
release 1.0 on are at 741 ps unless they name 667 ps or the 1,500 MHz grade. On the edge-band layout the whole sign-off failed one
slew of 322 ps. The first
synthesis row gives the total area with the macros' Liberty area. The RTL timing rounds were measured on the trial die
before commit cbfd48a, which holds their result. The first clock-tree and routing rows ran on netlists of the RTL while it
was being pipelined; commit d486a21 holds the flow that they decided. The row rows ran on states of the flow between
commits 766eb3b and 2d329bf, and the commit named holds the fix that the run decided; the last two were timed by
sign-off, the others by the flow's own timing. In the record of the sample tap's last beat, the signed-off rows and the row
derivative's crossings miss were timed by sign-off, and the other three by the flow's own timing; the revisions' rows
have no global route of their own.
