=========================
Titawin-ACM design review
=========================

Before design work the plan was given, with the requirements alone, to
reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. The first nine rows below are their
findings, and the plan was fixed as each row states. A second review of the plan
against the requirements gave the three rows after them. The last three rows are
faults in the specified behaviour that came to light while the specification
and the RTL were written, and that a host or a bench must still allow for. A
run named in the last column is a testbench run (``+test=NAME``). A fault
patch is applied by sign-off's faults check to a copy of the RTL, removes the
fix of its row, and must make the named run fail.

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
       the last bank write adds the fill and drain of the pass, up to 22
       cycles in the built design, so eight lanes report more than 257
       slots.
     - SPAN latches the issue span of the last integration pass, from the
       first cycle of slot 0 to the last cycle of the final slot. The bench
       reads it after the integration and before the solve and checks it
       against the model.
     - bench run workload; fault patch
       ``tests/faults/span_to_readout.patch``
   * - Gated flops kept out of reset
     - serious
     - A readout stalls with the output buffer full, then ``core_rst_n``
       falls. The buffer's gate has no enable during reset, so the buffer gets
       no edge and ``res_valid`` stays 1 through the reset. A beat can be
       taken from a core in reset, and stale beats follow the release.
     - Every gate is forced open while its domain's reset is asserted.
       ``res_valid`` and ``reg_ack`` are also forced low by the asynchronous
       reset. Registers without reset that must keep their values are the
       exception, because an open gate would reload BAND from ``reg_wdata``
       during a register port reset. Their gates are not forced open and
       their enables fall with the reset.
     - bench run core_reset; fault patch
       ``tests/faults/gate_shut_in_reset.patch``
   * - Stalled macro read
     - serious
     - The macro presents the word of address A0 for one cycle. When a full
       output buffer freezes the pin flops, that word is lost, and with the
       chip enable held the macro reads A1 twice, or gives unknown data with
       it low. The gains and sums reads fail the same way.
     - A read that feeds the result port is issued only against a free place
       in an output buffer that holds all reads in flight.
     - bench run stalls; fault patch
       ``tests/faults/read_without_place.patch``
   * - Iterated solve sums
     - serious
     - After a first solve an element's sums hold S1, and the
       read-modify-write of a second solve leaves S1 + S2. On the first solve
       after power-up the memory holds garbage.
     - The first contribution to an element in a solve writes and later ones
       add. Untouched elements are sent as zero.
     - bench run two_solves; fault patch
       ``tests/faults/solve_adds_old_sums.patch``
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
       either side recovers without a torn or repeated transfer. The register
       port's span acknowledge follows the synchronized request, so a span
       transfer cut by a register port reset completes after the release.
     - core_reset and cfg_reset, resetting during a register read, a window
       write, a command and the end of a pass, then accessing in the first
       cycle after the release
   * - Cell area estimate
     - moderate
     - 8,100 scan flops take 2,950 um² and the multipliers and buffers another
       2,780 um², which left 0.038 um² for each of the remaining 20,000 cells.
       A realistic 7,450 um² in 160 × 224 um gives 54% utilization, not 52%.
     - The floorplan script derives the outline from the synthesized area.
       The built design has 8,460 um² of cells in a 169.3 × 237.1 um die at
       52.9% after placement.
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
       mean arrival, and a routed trial put them within 8 ps.
     - Sign-off's port skew figure and the two-instance comparison
   * - Block dropped at seven lanes
     - serious
     - At seven lanes the lanes hold a block for 2,374 cycles after its
       hand-over. A band's 64 beats may sit anywhere in each 320-cycle period,
       so block 0 can end at cycle 2,559 and block 1 at 4,863, while the lanes
       hold block 0 until cycle 4,933. The plan dropped block 1 as an overrun,
       though block 2 cannot start before 5,120.
     - A full buffer waits for the lanes. A waiting block is dropped only when
       the next block has a word to write before the lanes are free, and the
       capture stops once the last block is complete. The specified stream
       then never overruns at any lane count.
     - bench run overrun, at seven lanes in CI, which also drops a waiting
       block one cycle before the lanes are free and hands it over in the
       cycle they are; fault patch
       ``tests/faults/block_dropped_while_lanes_busy.patch``
   * - Command repeated after a core reset
     - moderate
     - The core takes an integrate command and raises its acknowledge.
       ``core_rst_n`` pulses before ``cfg_clk`` has seen the acknowledge, with
       ``reg_req`` still high. With only the request and acknowledge flops
       reset, the core takes the same request again after the release.
     - The core takes a request only on a rising edge of its synchronized
       request, and the edge detector resets to 1. The register port gives up
       a waiting access as refused once it sees the core in reset, and a reset
       lasts at least eight ``cfg_clk`` cycles, so the request has fallen
       before the release.
     - core_reset, with the core reset at offsets across the answer to an
       integrate command. Each of the two measures alone prevents the repeat
       at legal reset lengths, so the run cannot show the loss of one: with
       the detector reset to 0 it still passes, and that mutant survives in
       sign-off's mutant check.
   * - Holding registers loaded in reset
     - moderate
     - The core's span holding register is full and the register port is
       about to sample it when ``core_rst_n`` falls. A gate forced open in
       reset loads the register every cycle. A register port reset likewise
       loads BAND, STRIP, LENGTH and SHIFT from ``reg_wdata``.
     - Already in the fix of the row on gated flops: the gates of registers
       without reset that must keep their values are not forced open, and
       their enables fall with the reset. Every pass has the same span, so a
       reloaded span register cannot be seen at the ports, and the window read
       holding register is tested in its place.
     - cfg_reset, with ``reg_addr`` and ``reg_wdata`` changing during the
       reset; core_reset, with the core reset at offsets across a window
       read; fault patch ``tests/faults/config_gates_open_in_reset.patch``
   * - Accesses around a core reset
     - moderate
     - ``core_rst_n`` rises and the host writes an integrate command in the
       next ``cfg_clk`` cycle. The register port sees the release up to three
       ``cfg_clk`` cycles late and refuses the command. In a second case, a
       window write to gains word 5 reaches the macro, and
       ``core_rst_n`` falls before the acknowledge reaches ``cfg_clk``. The
       access completes as refused, yet the word holds the new value.
     - For the register port a core reset ends when STATUS[10] reads 0, and
       the host waits for that before its first COMMAND or WINDOW_CMD access.
       A window write refused this way leaves the word with its old or its
       new value, whole, and WINDOW_ADDR is not incremented.
     - core_reset
   * - Status bits a cycle apart
     - minor
     - At the end of an integration busy falls and integration_complete rises
       in the same core cycle. Each bit has a separate synchronizer, so one
       STATUS read can show busy 0 with integration_complete still 0, and a
       bench that polls busy reports a failed integration. The first read
       showing core_in_reset can likewise still show busy.
     - A STATUS read that follows the first read showing busy low shows the
       final value of all bits, and so does a read that follows the first one
       showing core_in_reset.
     - workload, commands and core_reset
   * - End of the final sample
     - minor
     - Sample 7 of the last block has 60 beats and the stream of that band
       then stops. A short sample is known to be short only when the next
       sample begins, so the block never completes and busy stays high.
     - The stream must go on until the next sample of the band begins. The
       capture stops when the last block is handed to the lanes, so beats
       past the 64th of the final sample are ignored and do not set
       framing_error.
     - framing

The reviewers also checked and found sound the strip map (2,056 entries, 1,024
bank words and 2,048 slots for each k), the operand supply (at most one
sample store read a cycle, and no tile word used before it is loaded, for all
lane counts from 7 to 12), at most two words to one bank in a slot, the
exactness of the lane, bank and sum widths, the agreement of the solve and
correction formulas with R = g M g^H, the outline, pin counts and port
budgets, and the clock insertion estimate of 285 to 345 ps. Their cell
estimate of about 50,700 did not hold at the first synthesis, which gave
62,960 cells. Sharing one complex multiplier between the solve and the
correction brought the block to 51,038 placed cells at eight lanes.

Shared entry select and gain multiplier
---------------------------------------

The calibrator was later changed so that the solve and the readout share one
entry select, with its shift-round-saturate stage, and one gain multiplier.
The change was reviewed in the same way. The requirements, the specification
and Titawin-ACM ports and registers were read as built, and the RTL was read
only to confirm cases. The review found one fault.

.. list-table::
   :header-rows: 1
   :widths: 13 8 30 27 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Readout part exchange
     - moderate
     - R = 1 after the shift, h_p = 1.0 and h_q = j. The correct result
       R h_p conj(h_q) is −j (I 0, Q −1). The specification said that
       Y × conj(h_q) is formed with the parts of Y exchanged, but not that
       the parts of the product are exchanged as well. Read literally, the
       exchanged Y is j and j × h_q is −1 (I −1, Q 0), so a model or bench
       written from that paragraph exchanges I and Q of every cross entry.
       Titawin-ACM ports and registers and the RTL were right.
     - The specification (section Correction and readout) states that the
       parts of the product are exchanged again and gives this case.
     - bench run extremes, which sets inverse gains of 1 and j on six
       elements and checks four cross entries of its first readout, at
       SHIFT 0, against hand-worked values and against the model: R = 1 with
       h_p = 1, h_q = j (Z = −j) and with h_p = j, h_q = 1 (Z = j), and
       R = 3 + 5j and −7 + 2j with the same two gain orders on a column
       element. The run failed with a copy of the RTL whose readout omits the
       second exchange, and with copies of the RTL and the model that both
       omit the conjugate of h_q, which the run strips (seed 2) still passed.

The following cases were worked through the change and held.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Checked against, and covering run
   * - The solve's two products of an entry are one cycle apart and the
       readout's five cycles apart, and neither meets another entry's
       product on the multiplier
     - Specification, sections Solve and Correction and readout. Runs
       workload and strips, which compare every sums and readout beat with
       the model.
   * - Signs of the four exchanged parts (g_p and the product in the solve,
       Y and the product in the readout)
     - Titawin-ACM ports and registers, sections Solve and Readout. The
       readout by run extremes (directed entries above), the solve by runs
       two_solves and strips with random complex gains.
   * - Widths of X, Y and the sums
     - Specification, sections Solve (table Solve widths) and Correction
       and readout. Run extremes drives extreme samples, gains and model
       values.
   * - Rounding and saturation at SHIFT 0 and 31
     - Titawin-ACM ports and registers, section Number formats. Run
       extremes, which solves and reads out at SHIFT 0 and 31.
   * - Strip boundaries at k = 0 and 15
     - Runs strips with seeds 1 (k = 0) and 2 (k = 15).
   * - Order of the accesses to the sums memory
     - Specification, section Solve. Run two_solves, whose second solve
       meets the sums of the first, and runs strips.
   * - At most four beats in flight against eight output places
     - Specification, section Result port. Run stalls, which holds
       ``res_ready`` low through the start of a readout and stalls it at
       random.
   * - Drain of the shared pipeline between a solve and a readout
     - Run extremes, which alternates readouts and solves, and run
       commands, which follows aborted solves and readouts with both.

Review of the release 1.1 change
--------------------------------

The plan for release 1.1, which adds the sticky clamp flag as a functional
ECO, was given with the requirements and the specification and Titawin-ACM
ports and registers as released in 1.0 to a reviewer who had no part in it.
The reviewer read the RTL only to confirm cases and ran nothing. The review
found five faults, and the plan was then changed as each row states.

.. list-table::
   :header-rows: 1
   :widths: 13 8 30 27 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R11 ECO script in the release 1.0 rebuild
     - serious
     - The frozen ECO stage sources every ``eco/*.tcl`` on the routed
       database, and make counts those files among its inputs. Once the
       release 1.1 script lands there, ``make signoff`` rebuilds release 1.0
       with the 1.1 logic in it, and the equivalence of release 1.0 with the
       unchanged rtl/ fails. From a clean checkout the start database of the
       script does not exist yet when the stage runs, or the script is
       applied twice.
     - The change lives in a subfolder of ``eco/`` outside that pattern and
       runs from its own make target in its own build folder, on a copy of
       the release 1.0 database. The specification (section Repair after
       routing) was corrected to say so.
     - Run signoff-08, a ``make signoff`` from a clean clone after the
       change, whose record check held release 1.0 to its recorded figures
       and which built release 1.1 on it
   * - R12 No free sites in the final database
     - serious
     - The finish stage fills every gap in the rows with decap and filler
       cells. An edit on the final database has to remove fillers to place
       its cells, which breaks the rule of the ``[frozen]`` table that
       placement is kept.
     - The edit starts from the release 1.0 database after the ECO stage and
       before fill, and fill and the final checks run again after it.
     - The frozen check (placement kept, 0 changes) and the placement check
       of the release 1.1 sign-off run (signoff-08)
   * - R13 Clock check of the ECO stage
     - serious
     - The ECO stage fails on any change to the loads or wire of a clock
       net, so it fails by design on the edit. Each new flop adds a clock
       pin to a leaf net, and routing that leaf again moves the arrival at
       every flop on it, where hold at FF is +6.1 ps against the 6 ps margin
       (run signoff-06).
     - The ECO stage takes its clock baseline after the functional edit. The
       edit's own check allows only the named clock pins, on ungated leaf
       nets of the right clock that feed no SRAM clock chain and no port
       register. Insertion delay, skew, port register arrival and SRAM leads
       are measured again.
     - The edit's check, which also refuses a leaf of the other clock, with
       its failing case (a new flop on a gated leaf,
       ``tests/cases/eco_1_1_gated_leaf.tcl``), and the clock tree check on
       the release 1.1 layout (signoff-08)
   * - R14 Scan chains mixing clocks
     - serious
     - The register block lies inside the strip of core chain 3 as well as
       near chain 7, so the chain nearest to a new ``cfg_clk`` synchronizer
       flop can be chain 3. The constraints check no hold between the two
       clocks in any mode, so sign-off never times that shift path. A new
       flop between flops of other leaves adds shift paths across leaves,
       and the chain lengths in the documents change.
     - The ``cfg_clk`` flops join chain 7 and the ``core_clk`` flops join
       chains of ``core_clk``, each beside flops of its own leaf, and no
       synchronizer stage sits at a chain end. The chain lengths in the
       documents follow, and shift hold at FF is checked after the repair.
     - The scan shift simulation, and the floorplan and scan check on the
       release 1.1 layout (signoff-08)
   * - R15 Tables missing from the release 1.1 configuration
     - moderate
     - The synchronizer crossings, modes, macros, inserted scan, faults and
       kept mutants stand in the project's own sign-off configuration, not
       in the locked limits. A configuration that includes only the limits
       loses them, the new crossing from ``status_clipped`` is undeclared,
       and the crossing check fails.
     - The release 1.1 configuration carries the same tables, and the new
       crossing joins the synchronizer entries with its reason.
     - The crossing check of the release 1.1 sign-off run (signoff-08)

The following cases were worked through the plan and held. The flag is taken
from the existing saturation test of the entry round stage, qualified by the
valid of that stage, and the imaginary part of an autocorrelation, forced to
zero, gives no false clamp. The readout tests its clamp of Z before the result
buffer. Aborted solves and readouts drain the entries in flight before busy
falls, so the bit is set before busy falls. The bit clears only when a solve or
readout command is taken while the core is idle, and on a core reset. The
synchronizer stages on ``cfg_clk`` have no reset and keep the bit visible
through a register port reset. A request held across a core reset is not taken
in the first cycle after it. The existing bound on paths between the clocks
covers the new crossing. Runs extremes and commands cover the flag in solves
and readouts and after aborts, and runs core_reset and cfg_reset cover it
around each reset. Every run compares the bit with the model on the read that
follows the first read showing busy low.

Review of the release 1.2 change
--------------------------------

The plan for release 1.2, which adds spare-cell islands to the layout of
release 1.1 and changes no function, was given with the requirements and the
released project to a reviewer who had no part in it. The reviewer read the
sign-off command's notes and the project's scripts and ran nothing. The review
found four faults, and the plan was then changed as each row states.

.. list-table::
   :header-rows: 1
   :widths: 13 8 30 27 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R16 Frozen clock tree and the spare flops
     - serious
     - The release 1.2 configuration keeps the clock tree of release 1.1's
       database. That item counts every added flop as a sink, whatever
       drives its clock pin, so the spare flops, whose clock pins are tied
       low, show as added sinks and the sign-off run fails although no clock
       net changed.
     - ``[frozen]`` names the spares' prefix under ``except``, with the
       reason that their clock pins are tied low, and keeps the clock tree
       for every other cell.
     - The frozen check of the release 1.2 sign-off run (signoff-09), and
       the edit's own check that no clock net gained or lost a load, with
       its failing case (``tests/cases/spares_clocked_flop.tcl``)
   * - R17 Spares judged by name
     - moderate
     - A later metal-only change hangs a spare flop's clock pin on a leaf and
       drives its D pin but leaves it out of the chains. A scan check that
       exempts spares by name passes, so a working flop is outside every
       chain.
     - A spare is unused while every input is on a tie net of its own island
       and its outputs drive nothing. The scan check exempts unused spare
       flops only, and a clocked spare flop outside the chains fails it as
       any other flop would. The spare check counts and ties the unused
       spares and binds the reach in release 1.2; a later change lists the
       used spares and reports each type's reach over the rest.
     - The spare check and the floorplan and scan check on the release 1.2
       layout, with failing cases (``spares_flop_unchained.tcl``,
       ``spares_floating_input.tcl``, ``spares_region_empty.tcl``) run by
       ``make release-1.2-cases``
   * - R18 Goals undercounting the edit
     - moderate
     - An island holds 22 spares and two tie cells, so 40 islands add about
       960 cells before the ECO stage's repair. Sign-off's count of nets
       routed again also takes in the neighbours that the router moves (675
       counted against 590 routed in release 1.1).
     - The cell goal is set from the cells of the edit plus the repair, and
       the net goal from a measured trial of the edit with margin, each with
       its estimate beside it in the configuration.
     - The goals of the release 1.2 sign-off run (signoff-09)
   * - R19 No usable spare flop type
     - moderate
     - The flow bars ``SDF*`` and the xp and x1p sizes. Read literally, the
       only flop left is the reset synchronizers' ``DFFASRHQNx1``, which has
       no scan input, so a spare of that type could never join a chain.
     - The spare flop is the design's own scan flop, ``SDFHx1_ASAP7_75t_L``,
       placed by the edit as the scan swap places it, and the combinational
       spares are of x1 size or larger. The spare check checks the flop type.
     - The spare check on the release 1.2 layout (signoff-09)

The following cases were worked through the plan and held. An island takes
about 11 um of row (3 um²), and the free sites at release 1.1's utilization
hold the islands. A lattice of islands about 25 um apart covers the rows (the
layout needed 52 islands to hold every cell within 25 um, see the
specification, section Spare cells). Tap cells and the 14 um rule keep islands
out of the macros' halos and of rows without taps. Sign-off skips registers
whose clock pin is tied when it looks for unclocked registers and crossings.
The new folder under ``eco/`` stays outside the ECO stage's pattern, so the
release 1.0 and 1.1 rebuilds are unchanged, and the LEF stays the same.

Review of the release 1.3 change
--------------------------------

The plan for release 1.3, which changes two functions in the metal and via
layers alone with release 1.2's spares (a solve or readout is refused while
integration_complete is 0, and INFO reads version 0x0103), was given with the
requirements and the released project to a reviewer who had no part in it.
The reviewer read the RTL, the spare list, the release 1.2 configuration and
the sign-off command's notes, and ran nothing. The review found two faults,
and the plan was then changed as each row states.

.. list-table::
   :header-rows: 1
   :widths: 13 8 30 27 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R20 The carried faults never reach the 1.3 sources
     - serious
     - The release 1.3 configuration carries the release 1.2 tables, whose
       six fault entries build with ``make release-1.1-tree``. Sign-off
       plants each fault in ``rtl/`` and rebuilds only the release 1.1 copy,
       while the release 1.3 bench reads the release 1.3 copy, made from
       clean sources. Every fault then passes the bench, and the faults check
       fails.
     - Each fault entry of ``signoff/acm_1_3.toml`` builds with
       ``make release-1.3-tree``, which makes the release 1.1 copy from the
       planted sources and applies the release 1.3 patch to it.
     - The faults check of the release 1.3 sign-off run (signoff-10)
   * - R21 A spare input tied low in an AND position
     - moderate
     - The refusal built on an AO22 as op2 + op1·ic_n, with B2 left on the
       low tie, gives op1·ic_n alone. After a normal integration an abort
       (opcode 4) decodes as 0 and is refused, so a running operation cannot
       be stopped, and opcodes 6 and 7 decode as 2 and 3 and are taken. A
       NAND2 used to invert "with one input tied", as the release 1.2
       specification's spare table said, gives a constant 1. The edit checked
       wires, layers and timing but not logic, so the error would surface
       only at sign-off's equivalence check after a whole build.
     - An unused input stays on its low tie only where a low input is
       neutral (a NOR2 input, one input of an OAI22 pair, a whole AO22 or
       AOI22 pair, an XOR2 or XNOR2 input); any other is joined to a used
       input of the same gate, and the specification's table now says that
       a NAND2 inverts with both inputs joined. The edit checks that rule
       for every gate it uses, and before routing proves its patched netlist
       equal to the synthesis of the release 1.3 RTL, stopping on a failed or
       undecided proof.
     - The edit's tie rule and proof, each with the failing case
       ``tests/cases/patch_tied_and_input.tcl`` (the refusal's AOI22 with B2
       left on its tie); the equivalence check of signoff-10

The following cases were worked through the plan and held. An integration
ends with the operation going idle and integration_complete rising on the same
edge, so a solve taken in the first idle cycle is taken. An abort as an
integration ends leaves exactly one of integration_complete and aborted set.
An aborted solve or readout leaves integration_complete set. A refused solve
leaves clipped and the latched configuration unchanged. A core reset clears
integration_complete, and a ``cfg_clk`` reset alone leaves it. Window
commands use only opcode bits 1 and 0, so forcing bit 2 leaves them alone,
and opcodes 6 and 7 are refused in every state. The QN-only flops cost at
most one spare inverter (none was needed). The register port already decodes
address 0, so the version takes one gate on ``cfg_clk``. The opcode stays a
qualified crossing, and integration_complete gains a load in its own domain
only. The patch only lengthens hold paths. No spare flop is used, so no
``except`` is needed. The base layers and pin labels stay as in release 1.2,
and with the unchanged nets held, the nets routed again equal the edit's own
count. Whether the nets that the example cut taps are routed below M5 needed
the routed layout: the edit lists them, and every net that the patch taps or
cuts was routed on M1 to M4 in release 1.2.

Review of the release 2.0 change
--------------------------------

The plan for release 2.0, which lays the design out again from synthesis with
``core_clk`` at 1.1 GHz (909 ps) and keeps the function and pins of release
1.3, was reviewed with the requirements, the locked limits and the released
project by a reviewer who had no part in it. The reviewer read the project's
scripts and the sign-off command's notes and ran nothing. The review found
four faults, and the plan was then changed as each row states. Each row is
covered by the sign-off run of release 2.0 or by the record checks of the
earlier releases in the same ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 13 8 30 27 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R22 The floorplan cannot give the outline of release 1.3
     - serious
     - The floorplan derives the die from the synthesized cell area at 52%
       and places every pin from the die's size. If a resynthesis at 909 ps
       grows the 8,475 um² of cells that give the 169.344 x 237.06 um die of
       release 1.3 by 0.3% to 8,500 um², the die becomes
       169.45 x 237.33 um, 40,216 um², over the locked 40,150 um². Any
       change of area moves the core and every pin, so the frozen outline,
       pins and pin order fail and the LEF no longer fits the chip's
       floorplan.
     - The floorplan of release 2.0 takes its die, its core and its pin
       places from the final DEF of release 1.3 and derives none of them.
       It does so through an input of the floorplan script that is unset by
       default, so release 1.0 still derives its outline.
     - The frozen outline, pins and pin order items and the die area goal
       of the release 2.0 sign-off run, and the record check of release 1.0
   * - R23 Period as an input of files that every release reads
     - moderate
     - The functional SDC fixes a 1,000 ps period, the common SDC fixes
       1,000 ps reset and crossing bounds for both modes, the pair SDC and
       the SRAM lead window of the clock tree fix 1.0 GHz values, and the
       settings read no period. A bound written as each mode's own period
       adds a 10 ns bound in shift, so sign-off's recorded
       ``max_delays_ns`` goes from 1 to 11 in every release and the record
       checks of releases 1.0 to 1.3 fail.
     - Each shared file that fixes a 1.0 GHz value gains an input whose
       default is its released value in both modes, and release 2.0 sets
       909 ps in both of its modes. The specification (section Repair after
       routing) says that the flow gained inputs, and no longer that it
       stays as frozen.
     - The record checks of releases 1.0 to 1.3 in the ``make signoff``
       run of release 2.0
   * - R24 The 25 um spare reach is a 1.0 GHz budget
     - moderate
     - The specification derives 25 um from a two-gate patch within a
       tenth of the cycle (2 × 28 ps of gates and two legs of 25 um, about
       100 ps). At 909 ps a tenth is 90.9 ps, which leaves about 19 um a
       leg, so the islands of release 1.2 would let a two-gate patch on
       release 2.0 cost 11% of the cycle.
     - The reach of release 2.0 is derived at 909 ps (about 19 um) and set
       in the grade's own settings. The island script of release 1.2 keeps
       its values, so releases 1.2 and 1.3 keep their islands and the spare
       names that the patch of release 1.3 uses.
     - The spare check on the layout of release 2.0 at the reach of
       release 2.0
   * - R25 The change goals of release 1.3 fail on a new layout
     - minor
     - The configuration of release 1.3 holds the cells added, removed,
       resized and moved to 0 and the nets routed again to 12. The frozen
       check reports these figures against its start whatever it keeps, so
       against the layout of release 1.3 a new layout adds and removes tens
       of thousands of cells and those goals fail.
     - The configuration of release 2.0 carries the modes, macros, inserted
       scan, crossings, faults and kept mutants of release 1.3, and leaves
       out its change goals and held layers.
     - The goals of the release 2.0 sign-off run

The following cases were worked through the plan and held. The port budgets
at 909 ps leave 229 ps inside the stream ports, against about 194 ps and
141 ps used in release 1.3, and 429 ps inside the result port, against about
347 ps used (port slack of run signoff-10). The hop takes 818 of the 909 ps.
The scan ports keep 40% of the period in func. The SRAM paths keep 639 ps
after the macro and 784 ps before it, against a minimum macro period of
157 ps, and the SRAM clock leads were expected to hold because the pin flops
stay LVT. The
crossing and reset bound of 909 ps, the port register bar of 5% of the period
against 13.4 ps measured in release 1.3 (signoff-10), the locked 1.0 ns as the
longest period with a goal of 0.909 ns, and the bench's period plusarg were
checked. So were the IR estimate with the SRAM power scaled by 1.1, the cell
ceiling, the utilization headroom in the fixed outline, the SLVT share, the
faults built into the release 2.0 copy of the sources, and the lock. The time
and memory of a ``make signoff`` of five releases could not be checked,
because no run with three sign-off runs side by side had been measured.

Status so far. Release 2.0's first sign-off run (run signoff-12) passed the
frozen outline, pins and pin order with 0 changes each and the die area goal
(R22), and its goals, the period among them, with the change goals left out
(R25). The spare check on the release 2.0 layout passed at 19 um, with a worst
distance of 18.3 um (R24, run grade-01). The constraints written out from the
shared files with their defaults equal the released ones line for line, and
release 2.0's sign-off run counts one maximum delay, 0.909 ns; the record
checks of releases 1.0 to 1.3 with the new inputs wait for the release run
(R23). Run signoff-11 measured four releases with three sign-off runs side by
side: 184 minutes and 42.6 GB at most. Two expectations did not hold on the
layout: three SRAM clocks lead their pin registers by 13.6 to 18.8 ps at FF,
under the 20 ps window, with hold met by repair, and the locked bench's
overrun run cannot meet its planned case at 909 ps, so it and the checks
built on it stand in ``tb/pending`` (run signoff-12).

Status after the release run. Run signoff-13, ``make signoff`` from a clean
clone of commit 714b135, built releases 1.0 to 2.0 in 140 minutes with at
most 40.9 GB of used memory and exit status 0. The record checks of releases
1.0 to 1.3 passed with the new inputs at their defaults, every figure equal
to its recorded digits (R23 closed). Release 2.0's run again passed the frozen
outline, pins and pin order, the die area and period goals (R22, R25) and
the spare check at 19 um (R24), and ended SIGNOFF OPEN on the bench's
overrun run alone, as in signoff-12.

Review of the release 2.0.1 change
----------------------------------

Release 2.0's sign-off runs showed one fault that the review of release 2.0
had not found. It lies in the locked bench, not in the design, and release
2.0.1 repairs it with a testbench patch of its own.

.. list-table::
   :header-rows: 1
   :widths: 13 8 30 27 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R26 The bench's solve trials hold for one clock ratio
     - serious
     - The overrun run writes COMMAND on the first ``cfg_clk`` falling edge
       after a fixed core cycle, with a lead of 16 core cycles chosen at
       1.0 ns, and ends the block one core cycle later in each of eight
       trials. The request crosses on ``cfg_clk`` edges, so its latency in
       core cycles grows with the ratio of the clocks and shifts from trial
       to trial where the ratio is not whole. At 909 ps every request reaches
       the core after the integration has ended, all eight solves are taken,
       and the check of exactly one change fails. Release 2.0 cannot pass the
       bench, its gate-level runs, coverage, mutants or the fault that only
       this run catches.
     - ``eco/release_2_0_1/bench.patch``, applied after the release 1.3
       patch, drives both clocks in whole ps and places each trial's write
       from the two periods and the ``cfg_clk`` offset, so that the core
       samples the request one core cycle earlier against the block's end in
       each trial, from 25 to 18 cycles past SPAN, at any ratio. Every
       assertion stays. The whole bench is swept over four ``core_clk`` and
       two ``cfg_clk`` periods.
     - ``make release-2.0.1-bench`` and ``make release-2.0.1-sweep`` (run
       bench-01), and the sign-off run of release 2.0.1
