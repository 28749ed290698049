Pochard-CDE interface
=====================

This is what is seen at the ports and registers of ``pochard_cde``. It is the reference for the testbench and for software.

Ports
-----

======================  =====  ==========  =========================================================================
Port                    Dir    Clock       Function
======================  =====  ==========  =========================================================================
``clk``                 in                 datapath clock, 741 ps
``pclk``                in                 APB clock, 4 ns, asynchronous to ``clk``
``rst_n``               in     async       reset of the ``clk`` domain, active low
``prst_n``              in     async       reset of the ``pclk`` domain, active low
``tu_in_data[511:0]``   in     ``clk``     tap-update bus from the twin to the north
``tu_in_valid``         in     ``clk``     qualifies ``tu_in_data``
``tu_out_data[511:0]``  out    ``clk``     tap-update bus to the twin to the south
``tu_out_valid``        out    ``clk``     qualifies ``tu_out_data``
``smp_data[159:0]``     in     ``clk``     eight samples of 10-bit I and Q a beat
``smp_first``           in     ``clk``     marks beat 0 of a block
``smp_valid``           in     ``clk``     the source offers a beat
``smp_ready``           out    ``clk``     the macro takes the beat
``est_valid``           out    ``clk``     one-cycle pulse with a new estimate
``est_index[15:0]``     out    ``clk``     signed dispersion index of the best candidate
``est_figure[39:0]``    out    ``clk``     its total figure, unsigned
``apb_psel``            in     ``pclk``    APB select
``apb_penable``         in     ``pclk``    APB enable
``apb_pwrite``          in     ``pclk``    APB write
``apb_paddr[11:0]``     in     ``pclk``    byte address, bits 1:0 ignored
``apb_pwdata[31:0]``    in     ``pclk``    write data
``apb_prdata[31:0]``    out    ``pclk``    read data
``apb_pready``          out    ``pclk``    end of the access phase
``apb_pslverr``         out    ``pclk``    the access was refused
``done``                out    ``pclk``    STATUS.DONE
``scan_en``             in                 0 in ``func``, 1 in ``shift``
``scan_in[15:0]``       in                 scan chain inputs
``scan_out[15:0]``      out                scan chain outputs, tied low in the RTL until the chains are stitched
======================  =====  ==========  =========================================================================

Tap-update bus
~~~~~~~~~~~~~~

``tu_out_data`` and ``tu_out_valid`` equal ``tu_in_data`` and ``tu_in_valid`` one ``clk`` cycle earlier, in every cycle and
whatever the state of ``rst_n``. The stage has no reset, so the outputs are unknown only until the first ``clk`` edge.

Sample tap
~~~~~~~~~~

A beat is transferred in a cycle in which both ``smp_valid`` and ``smp_ready`` are high. Lane l carries I in
``smp_data[20l+9:20l]`` and Q in ``smp_data[20l+19:20l+10]``, and beat t of a block carries samples 8t to 8t+7.

``smp_ready`` is high only while the macro captures a block. At the start of each capture the macro takes and discards beats until
one arrives with ``smp_first`` high. That beat is beat 0, and the next 255 transfers are beats 1 to 255, whatever their
``smp_first``. ``smp_ready`` then falls until the capture of the next block of the run. ``smp_ready`` stays high from the start of
a capture to its 256th transfer. The source may hold ``smp_valid`` low in any cycle, and holds each beat until it is taken.
``smp_ready`` is low while ``rst_n`` is in effect and after an abort, so that a block cut short by a reset or an abort is never
continued. The marker lets the source restart its block freely: after an abort or a reset the next capture again waits for a
marked beat.

Estimate
~~~~~~~~

When a run ends, ``est_valid`` is high for one cycle, and ``est_index`` and ``est_figure`` change in that cycle to the result of the
run. They hold it until the next run ends, and are 0 after ``rst_n``. An aborted run gives no ``est_valid``.

APB
~~~

The APB port follows the AMBA 3 protocol with wait states and errors. Registers are 32 bits wide at word addresses. Bits that a
register does not hold read as 0 and are ignored on write. An address that no register holds reads as 0, ignores writes and gives
no error. A write to a read-only register, or to CONTROL with neither START nor ABORT, is a local access: it is ignored and gives
no error.

Accesses to local registers complete without wait states, except just after ``prst_n`` (Resets). An access that needs the ``clk``
domain (START or ABORT written to CONTROL, any access to PHASE_DATA, a read of FIGURE_LO) holds ``apb_pready`` low until the
``clk`` domain acknowledges it. At the rated clocks such an access takes at most eight wait states. While ``prst_n`` is in effect
the port completes no access.

Registers
---------

======  ================  ======  ======================================================================  ===========
Offset  Name              Access  Fields                                                                  Reset
======  ================  ======  ======================================================================  ===========
0x00    CONTROL           W       [0] START, [1] ABORT, both acting when written with 1; reads 0          0
0x04    STATUS            R       [0] BUSY, [1] DONE, [2] CORE_RESET                                      0
0x08    CAND_START        RW      [15:0] signed index of candidate 0                                      0
0x0C    CAND_STEP         RW      [15:0] signed step between candidates                                   1
0x10    CAND_COUNT        RW      [6:0] number of candidates, 1 to 64                                     64
0x14    BLOCK_COUNT       RW      [4:0] number of blocks, 1 to 16                                         1
0x18    RESULT_INDEX      R       [15:0] best index of the last run that ended                            0
0x1C    RESULT_FIGURE_LO  R       [31:0] its figure, bits 31:0                                            0
0x20    RESULT_FIGURE_HI  R       [7:0] its figure, bits 39:32                                            0
0x24    PHASE_INDEX       RW      [10:0] bin of the next phase access                                     0
0x28    PHASE_DATA        RW      [15:0] unit phase of bin PHASE_INDEX                                    memory
0x2C    FIGURE_INDEX      RW      [5:0] candidate of the next figure read                                 0
0x30    FIGURE_LO         R       [31:0] figure of candidate FIGURE_INDEX, bits 31:0                      memory
0x34    FIGURE_HI         R       [7:0] bits 39:32 of the figure that FIGURE_LO last returned             0
======  ================  ======  ======================================================================  ===========

STATUS.BUSY is set when a START is accepted and cleared when the run ends, when an ABORT completes, or at the ``pclk`` edge after
CORE_RESET rises, so one STATUS read can show both set. STATUS.DONE is set when a run ends and cleared when a START is accepted.
The ``done`` port follows it. At a run end BUSY, DONE, the ``done`` port and the RESULT registers change at one ``pclk`` edge,
within five ``pclk`` cycles of ``est_valid``. STATUS.CORE_RESET is high while the ``pclk`` domain sees the ``clk`` domain in
reset. CORE_RESET follows each edge of ``rst_n`` within three ``clk`` cycles and three ``pclk`` cycles.

Start
~~~~~

A write of START to CONTROL is refused with PSLVERR, and changes nothing, when

* BUSY is set,
* CORE_RESET is set,
* CAND_COUNT is not from 1 to 64, or BLOCK_COUNT is not from 1 to 16,
* the last index, CAND_START + (CAND_COUNT - 1) * CAND_STEP, lies outside the signed 16-bit range.

A refused access completes without wait states, but for those just after ``prst_n`` (Resets).

Otherwise BUSY is set, DONE is cleared, and the access completes when the ``clk`` domain has taken the configuration. If the
``clk`` domain enters reset before that, the access ends with PSLVERR and BUSY is cleared. The configuration registers can be
written at any time, and a change reaches only the next start. If START and ABORT are written together, only ABORT acts.

Abort
~~~~~

A write of ABORT to CONTROL stops any run in the ``clk`` domain: the sequencer goes idle, and every pending valid, memory write
and candidate tag is cleared in the cycle in which the request arrives. The access completes once that has happened, with BUSY
already clear. The run gives no ``est_valid`` and DONE stays clear. ABORT when no run is active only completes. It is refused with
PSLVERR while CORE_RESET is set, and ends with PSLVERR if the ``clk`` domain enters reset before it completes.

A run that ends in the ``clk`` domain before the ABORT arrives there ends normally: ``est_valid`` is given, and DONE and the result
registers are updated. Which of the two comes first is free, and DONE shows it by the time the ABORT completes.

Phase window
~~~~~~~~~~~~

A write of PHASE_DATA sets the unit phase of bin PHASE_INDEX, and a read returns it. An access that completes without error
increments PHASE_INDEX, modulo 2,048, so that the table can be written or read in one stream. The access is refused with PSLVERR
while BUSY or CORE_RESET is set, and ends with PSLVERR if the ``clk`` domain enters reset before it completes. A refused access
leaves PHASE_INDEX unchanged, so that software can repeat it. A write that ends in error because of a reset of the ``clk`` domain
may or may not have reached the memory, and is repeated. The phase memory is not cleared by either reset and holds no defined
value before it is written.

Figure window
~~~~~~~~~~~~~

A read of FIGURE_LO returns bits 31:0 of the figure memory's entry for candidate FIGURE_INDEX, and loads bits 39:32 into
FIGURE_HI. A read that completes without error increments FIGURE_INDEX, modulo 64. The rules for refusal are those of the phase
window, and a refused read changes neither FIGURE_INDEX nor FIGURE_HI. After a run, the entries 0 to CAND_COUNT - 1 hold the total
figures of the candidates. Other entries, and every entry after a run that was stopped before it ended in the ``clk`` domain, hold
no defined value. A write to FIGURE_LO or FIGURE_HI is ignored.

Resets
------

Each reset is asynchronous at its pin and must last at least 32 ns and eight cycles of the slower clock, with both clocks
running. The handshakes work at any ratio of the two clocks. Outside a reset either clock may stop. The block then waits, and an
access that needs the ``clk`` domain completes once ``clk`` runs again. The two resets can be asserted alone or together, at any
time.

=====================  ==================================================================================================
Event                  Outcome
=====================  ==================================================================================================
``rst_n`` alone        The ``clk`` domain goes idle. A run stops with no ``est_valid``. ``smp_ready`` and ``est_valid`` are
                       low, ``est_index`` and ``est_figure`` become 0. The ``pclk`` domain sees CORE_RESET, clears BUSY, keeps
                       DONE and every register, and ends an access waiting for the ``clk`` domain with PSLVERR. The through
                       bus is unaffected.
``prst_n`` alone       Every APB register takes its reset value, BUSY and DONE are cleared, and an access in progress is
                       dropped. In the ``clk`` domain the reset acts as ABORT: a run stops with no ``est_valid``, and
                       ``est_index`` and ``est_figure`` keep their values.
both                   Both of the above.
=====================  ==================================================================================================

A run whose ``est_valid`` comes shortly before ``rst_n``, while its end is still crossing to the ``pclk`` domain, either
ends there normally, with DONE set and the RESULT registers updated, or does not end there at all, with DONE clear and the
RESULT registers unchanged. Which of the two happens is free, but the RESULT registers never take a value other than the
run's result.

Neither reset changes the phase memory, the figure memory or the through bus. A local or refused access whose setup phase ends at
the first or second ``pclk`` edge after ``prst_n`` rises completes normally, with up to two wait states. An access that needs the
``clk`` domain also completes normally, as soon as the handshake has crossed, unless the ``clk`` domain is still in reset. In the
first ``clk`` cycle after ``rst_n`` ends, the macro is idle and ready for a START.

Metal revision 1
----------------

Revision 1 of each speed grade changes two behaviours, and everything else stays as described above for the grade. It is
built from the grade by a change in the metal and via layers alone, so the ports, the pin positions, the register map and
the timing of every access are those of the grade.

Estimate of a run with a best figure of 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run whose result figure is 0 gives no ``est_valid``. ``est_index`` and ``est_figure`` still change to the result of the run in
the cycle in which ``est_valid`` would have been high, so ``est_figure`` becomes 0 and ``est_index`` the best index by the usual
rule, which among equal figures is the lowest signed index. The run ends in the ``pclk`` domain like any other: BUSY is cleared,
DONE is set, the ``done`` port rises and the RESULT registers take the result, within five ``pclk`` cycles of the cycle in which
``est_valid`` would have been high. A run with a result figure above 0 gives ``est_valid`` in the same cycle as in the grade. A
zero figure arises when every sample of the blocks is 0, for example from a lane whose receiver is off.

DONE cleared by software
~~~~~~~~~~~~~~~~~~~~~~~~

In revision 1, STATUS bit 1 is write-1-to-clear.

======  ================  =======  ==============================================================  =====
Offset  Name              Access   Fields                                                          Reset
======  ================  =======  ==============================================================  =====
0x04    STATUS            R, W1C   [0] BUSY (R), [1] DONE (R, W1C), [2] CORE_RESET (R)             0
======  ================  =======  ==============================================================  =====

A write to STATUS with bit 1 set clears DONE, and the ``done`` port falls with it, at the ``pclk`` edge that ends the setup phase
of the write. The write completes without error, as every write to STATUS does, and without wait states but for those just after
``prst_n`` (Resets). A write with bit 1 clear changes nothing, and the other bits of the written word are ignored. A write while
BUSY is set changes nothing, since DONE is then already clear, and does not affect the run. A write to STATUS while CORE_RESET is
set clears DONE like any other. While ``prst_n`` is in effect the port completes no access, and a write whose setup phase ends at
the first or second ``pclk`` edge after ``prst_n`` rises acts normally, with up to two wait states.

If a run ends in the ``pclk`` domain at the same ``pclk`` edge as the one that ends the setup phase of a clearing write, the run
end wins: DONE is set and stays set, and the next clearing write clears it. A clearing write whose setup phase ends at an
earlier edge leaves DONE set by the run end that follows it, and one that ends later clears it.

Revision 2
----------

Revision 2 of each speed grade is revision 1 with a clock gate in front of each memory's clock, which saves power while
the block is idle and during a sweep. Nothing changes at the ports: the ports, the pin positions, the register map, the
timing of every access and every behaviour are those of revision 1 as described above. In ``shift`` every memory sees
every ``clk`` edge, as in the earlier releases.
