=========================
Titawin-ACM design review
=========================

Before design work the plan was given, with the requirements alone, to
reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. The first nine rows below are their
findings, and the plan was fixed as each row states. The rows after them are
faults in the specified behaviour that came to light while the specification
was written, and the specification carries their fixes. A run named in the last
column is a testbench run (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 13 8 30 27 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Throughput interval
     - serious
     - The bench read the span of the last pass after the solve and the
       readout, so it timed the readout (about 1,030 cycles, more with
       stalls) and not the lanes. Even for an integration pass, counting to
       the last bank write adds about 10 cycles of fill and drain, so eight
       lanes gave 258 slots instead of 257.
     - SPAN latches the issue span of the last integration pass, from the
       first cycle of slot 0 to the last cycle of the final slot. The bench
       reads it after the integration and before the solve and checks it
       against the model.
     - workload, with ``sample_cycles`` and ``lanes`` held to the locked
       goal. Without the fix workload reports 258 or about 1,030 and fails.
   * - Gated flops kept out of reset
     - serious
     - A readout stalls with the output buffer full, then ``core_rst_n``
       falls. The buffer's gate has no enable during reset, so the buffer gets
       no edge and ``res_valid`` stays 1 through the reset. A beat can be
       taken from a core in reset, and stale beats follow the release.
     - The gate of every register that resets is forced open while its
       domain's reset is asserted. ``res_valid`` and ``reg_ack`` are also
       forced low by the asynchronous reset.
     - core_reset with ``res_ready`` low, which fails without the fix,
       cfg_reset and the four-state reset simulation
   * - Stalled macro read
     - serious
     - The macro presents the word of address A0 for one cycle. When a full
       output buffer freezes the pin flops, that word is lost, and with the
       chip enable held the macro reads A1 twice, or gives unknown data with
       it low. The gains and sums reads fail the same way.
     - A read that feeds the result port is issued only against a free place
       in an output buffer that holds all reads in flight.
     - stalls, which fails without the fix
   * - Iterated solve sums
     - serious
     - After a first solve an element's sums hold S1, and the
       read-modify-write of a second solve leaves S1 + S2. On the first solve
       after power-up the memory holds garbage.
     - The first contribution to an element in a solve writes and later ones
       add. Untouched elements are sent as zero.
     - two_solves, which fails without the fix
   * - Late framing error
     - moderate
     - Sample 7 of a block gets a 65th beat up to 256 cycles after its 64th.
       By then about 30 slots of that block have been added into the banks,
       so the block can no longer be dropped.
     - framing_error is sticky and marks the whole integration bad. No block
       is dropped, and beats past the 64th are discarded.
     - framing
   * - Torn crossing word on reset
     - moderate
     - The core holds the span 0x808 and raises its request. A core reset
       before ``cfg_clk`` samples it clears the holding register, and the
       register port reads 0x800 or 0x008. A register port reset while a
       command waits clears the configuration words as the core samples them.
     - Registers that carry data across a crossing have no reset. Only the
       request and acknowledge flops reset, and a handshake cut by a reset of
       either side recovers without a torn or repeated transfer.
     - core_reset and cfg_reset, resetting during a register read, a window
       write and a command, then accessing in the first cycle after the
       release
   * - Cell area estimate
     - moderate
     - 8,100 scan flops take 2,950 um² and the multipliers and buffers another
       2,780 um², which left 0.038 um² for each of the remaining 20,000 cells.
       A realistic 7,450 um² in 160 × 224 um gives 54% utilization, not 52%.
     - The estimate is 7,450 um² and about 164 × 229 um. The floorplan script
       derives the outline from the synthesized area.
     - The floorplan check in CI, which measures utilization after each
       placement
   * - Macro power counted twice
     - moderate
     - Sign-off adds the stated macro power to the macro's own Liberty power
       (1.345 pJ an edge, about 2.8 mW at 1 GHz), so a 256x128 macro would
       load the grid with 5.8 mW and not 3 mW.
     - Sign-off gets a build-time copy of each SRAM view with its power groups
       removed and its timing untouched, so each macro counts its stated power
       alone.
     - The sign-off power and IR report, which lists the power of each macro
       instance
   * - Stream output and insertion delay
     - none
     - With 350 ps of insertion, a 5% late derate, clock-to-output and a
       buffer, the stream output arrives about 458 ps after the clock pin
       edge, against a budget of 320 ps.
     - No change, because port budgets count from the mean clock arrival at
       the registers and the insertion delay cancels between two identical
       instances. All port registers must sit within 50 ps of their clock's
       mean arrival.
     - Sign-off's port skew figure and the two-instance comparison
   * - Held registers reloaded in reset
     - moderate
     - ``cfg_rst_n`` falls while ``reg_wdata`` carries 5. BAND has no reset,
       and its gate, forced open by the reset, gives it an edge without its
       write enable, so BAND reads 5 after the release instead of the value
       written before. The window registers and the holding registers of the
       crossings are reloaded the same way, tearing a word that the other
       domain may be sampling.
     - Registers without reset that must keep their values through a reset
       keep their gates shut, with their enables masked, while the reset is
       asserted.
     - cfg_reset, reading the configuration back after the release, and
       core_reset
   * - Core reset seen late by the register port
     - moderate
     - ``core_rst_n`` rises and the host writes an integrate command in the
       next ``cfg_clk`` cycle. The core's release takes two or three
       ``core_clk`` cycles and its synchronizer into ``cfg_clk`` up to three
       ``cfg_clk`` cycles more, so the register port can still see the core in
       reset and refuse the command, while the first access after a release
       was to work normally.
     - For the register port a core reset ends when STATUS[10] reads 0. An
       access that needs the core and starts before then may be refused or
       served, and any other access works normally.
     - core_reset
   * - Window write refused after it landed
     - minor
     - A window write to gains word 5 reaches the macro, and ``core_rst_n``
       falls before the acknowledge reaches ``cfg_clk``. The access completes
       as refused, which was to mean that nothing was written, but the word
       already holds the new value.
     - A window write refused this way leaves the word with its old or its new
       value, whole, and WINDOW_ADDR is not incremented. A refused read leaves
       the window data unchanged.
     - core_reset
   * - Status bits a cycle apart
     - minor
     - At the end of an integration busy falls and integration_complete rises
       in the same core cycle. Each bit has a separate synchronizer, so one
       STATUS read can show busy 0 with integration_complete still 0, and a
       bench that polls busy reports a failed integration.
     - A STATUS read that follows the first read showing busy low shows the
       final value of all bits.
     - workload and commands
   * - Span lost across a register port reset
     - minor
     - The core raises its span request at the end of the last pass, and
       ``cfg_rst_n`` falls before the register port has loaded SPAN. If the
       port's edge detector resets to 1, or its acknowledge waits for a new
       edge, the request still high after the release is not taken, so SPAN
       keeps the previous span and later transfers hang.
     - The port's acknowledge follows the synchronized request, and SPAN loads
       while the request is high and the acknowledge low, so a cut transfer
       completes after the release.
     - cfg_reset, with a reset at the end of a pass and SPAN read after it
   * - End of the final sample
     - minor
     - Sample 7 of the last block has 60 beats and the stream of that band
       then stops. A short sample is known to be short only when the next
       sample begins, so the block never completes and busy stays high. A long
       final sample is the opposite case, since beats after the last block
       were to be ignored, but its 65th beat must still set framing_error.
     - A sample ends at the next beat of its band with ``stream_in_sos``
       high. The capture checks each sample it took until it ends, also in the
       last block, and a short sample 7 completes its block only when the next
       sample begins.
     - framing
   * - Lanes free at the end of a pass
     - minor
     - A block completes about SPAN cycles after the block that the lanes are
       integrating. Whether the lanes are still busy then depends on a few
       cycles of capture and pass fill that the behaviour did not state, so a
       bench and a correct design can disagree on whether it was dropped.
     - The lanes are busy for at least SPAN and at most SPAN + 32 cycles after
       the last beat of the block that they took. A block completing inside
       that margin may be integrated or dropped, and the overrun run keeps its
       blocks outside it.
     - overrun
   * - Abort flag after a solve or readout
     - minor
     - A readout is aborted. The abort rule set aborted only in its
       integration clause, so one reading expects aborted = 1 after the
       readout and another expects 0.
     - Only an aborted integration sets aborted, and only an integrate command
       or a core reset clears it.
     - commands
   * - Upper window words after a gains read
     - minor
     - The host leaves model bytes in WINDOW_DATA2 and WINDOW_DATA3 and then
       reads a 64-bit gains word. Nothing said whether the upper two
       registers keep their values or change.
     - A gains read sets WINDOW_DATA2 and WINDOW_DATA3 to 0.
     - commands

The reviewers also checked and found sound the strip map (2,056 entries, 1,024
bank words and 2,048 slots for each k), the operand supply (at most one
sample store read a cycle, and no tile word used before it is loaded, for all
lane counts from 7 to 12), at most two words to one bank in a slot, the
exactness of the lane, bank and sum widths, the agreement of the solve and
correction formulas with R = g M g^H, the outline, pin counts and port
budgets, the clock insertion estimate of 285 to 345 ps, and a cell estimate of
about 50,700 that keeps eight lanes.
