========
Releases
========

Titawin-ACM was hardened as an ASAP7 macro at 1.0 GHz in release 1.0. Releases 1.1 and 1.2 are edits of that
layout, and release 1.3 is a metal-only change of release 1.2. Release 2.0 is the 1.1 GHz grade of release 1.3, laid
out again from synthesis with ``core_clk`` at 909 ps.

Release 1.0
-----------

Release 1.0 is commit 40d05b5, tagged ``v1.0``, and was signed off in run signoff-06 (``runs/signoff-06.rst``). Run
signoff-07 rebuilt it after a clean-up of the functional constraints and gave the same figures. Its figures stand in
the comparison of releases 1.0 to 1.3 under release 1.3.

Closed in release 1.0 were the specification and interface documents, the reference model, the full RTL (every lane
count from 7 to 12), the twelve-run testbench, the six review faults demonstrated by patches, the constraints of both
modes, synthesis, the designed floorplan, power grid, scan (eight chains, stitched again in clock-leaf order after the
tree and shifted in simulation), clock tree, routing, the ECO stage on the routed database, GDS, the hand-off views
with the SDC of each mode, the two-instance comparison, the port budgets of every group, and the integration notes.
The RTL was frozen at commit 0f7f654 and changed once since, for a review finding (``runs/rtl-01.rst``).

Release 1.1
-----------

Release 1.1 is commit 9b025be, tagged ``v1.1``, and adds one sticky status bit, STATUS bit 11 ``clipped``, set when a
solve or a readout clamps a value, with the version in INFO moved to 0x0101. It was made as a functional ECO on the
signed-off layout of release 1.0 (``eco/release_1_1``, ``runs/eco-02.rst``). The edit added 466 cells in free sites,
moved, removed or resized no existing cell, and routed 675 nets again. Run signoff-08, a ``make signoff`` from a clean
clone of the release commit with an empty build folder and an empty ``HOME``, rebuilt release 1.0 and gave SIGNOFF
PASS with every recorded figure unchanged, then built release 1.1 on that database and gave SIGNOFF PASS
(``runs/signoff-08.rst``). Run signoff-09 built it again with the same figures.

Closed in release 1.1 were STATUS bit 11 and version 0x0101 as a patch to a copy of the sources
(``eco/release_1_1/source.patch``, RTL, model and testbench), the layout edit on release 1.0's ECO database with its
own clock check and failing case, the frozen ECO stage's repair on it, fill, views, the two-instance comparison and
the project's own checks on the 1.1 layout. The release has its own sign-off configuration (``signoff/acm_1_1.toml``)
with a frozen table that keeps ports, pins, pin order, outline and placement, and goals on the cells added (466, at
most 550) and the nets routed again (675, at most 750). The review of the change is in ``doc/design_review.rst``, rows
R11 to R15.

Run signoff-08 passed every sign-off check that has something to judge on both releases (lock, timing, clocks,
electrical, crossings with the new synchronizer, equivalence with the patched RTL's synthesis, structure, frozen,
placement, grid, routing, DRC, LVS, bench, gate-level simulation, coverage with 1127 of 1134 lines and 498 of 503
branches, mutants with 26 of 30 and 15 of 20 caught, faults, power, IR, goals and the record of figures), and no item
was pending. The sources in ``rtl/``, ``tb/`` and ``model/`` and the flow of release 1.0 are unchanged, and sign-off's
record check held release 1.0 to its recorded figures. The functional SDC's dead branch on ``::scan_enable_free`` was
removed, which moved no figure (``runs/signoff-07.rst``).

Release 1.2
-----------

Release 1.2 is commit 7d3cfce, tagged ``v1.2``, and adds spare cells for later metal-only changes, with no change of
function (``eco/release_1_2``, ``runs/eco-03.rst``). It places 52 islands of 22 spares and two tie cells (1,248 cells)
in free sites over every standard-cell region, so that every placed cell has an unused spare of each type within
25 um. No existing cell was moved, removed or resized, and the clock tree and scan chains are unchanged. The edit
routed 104 tie nets, and sign-off counted 168 nets as routed again. Run signoff-09 gave SIGNOFF PASS for releases 1.0,
1.1 and 1.2 in 114 minutes (``runs/signoff-09.rst``), and run signoff-10 built them again.

Closed in release 1.2 were the spare-cell islands as an edit of release 1.1's ECO database (``eco/release_1_2``, with
the mix, names, reach and regions in ``islands.tcl`` and the edit in ``spares.tcl``), with the edit's own checks and
its failing case. The edit checks that no existing cell moved, that no spare stands in a fence, that no clock net
gained or lost a load, that clock wire detours are at most 1 um and that the router reports no violation. Also closed
were the frozen ECO stage, fill, views, the two-instance comparison and the project's own checks on the 1.2 layout.

The spare check (``scripts/spare_check.tcl``) covers the mix and flop type per island, the ties and their loads, the
reach of each type and an island in every region, with failing cases for a region without islands and for a floating
spare input. The floorplan and scan check exempts unused spare flops only, with a failing case for a clocked spare
flop outside the chains. The sign-off configuration ``signoff/acm_1_2.toml`` freezes ports, pins, pin order, outline,
placement and clock tree, with the spares under ``except``, and has goals on cells added (1,248 of at most 1,320) and
nets routed again (168 of at most 250).

Release 1.2 also closed the specification's section Spare cells, the review of the change (``doc/design_review.rst``,
rows R16 to R19), the spare list for the top (``doc/spares_1_2.txt``), and ``make signoff`` building and signing off
all three releases with release 1.0's sign-off beside the later releases' layouts. The release 1.1 bench gained the
clamp-edge and last-entry cases in its extremes run (a change to its patch's testbench only), and the edit's router
call moved into ``tools/tools.mk``.

Release 1.3
-----------

Release 1.3 is commit 876d9ff, tagged ``v1.3``, the latest signed-off release at 1.0 GHz. It refuses a solve or a
readout while STATUS integration_complete is 0, with INFO's version at 0x0103, as a metal-only change of release 1.2
(``eco/release_1_3``, ``runs/eco-04.rst``). Two of release 1.2's spares are wired in by hand, and no cell is added,
removed, moved or resized. Twelve nets are changed, all of them on M1 to M4 before and after, and new masks are needed
for M1 to M4 and V1 to V3 only. The edit proves its netlist equal to the synthesis of the release 1.3 RTL before it
routes, holds every other wire as it was, and times the result at every corner with no repair.

Run signoff-10, a ``make signoff`` from a clean clone of the release commit with an empty build folder and an empty
``HOME``, gave SIGNOFF PASS for releases 1.0, 1.2 and 1.3. Release 1.1's sign-off run in it was stopped by the kernel
for want of memory, with four runs side by side, and when made again alone in the same build folder it gave SIGNOFF
PASS (``runs/signoff-10.rst``). For the chip's top level release 1.3 replaces the GDS, netlist, Liberty models, SPEF
and SDC. The pins, outline, base layers, scan chains and clock tree are release 1.2's (``doc/integration.rst``).

The routed layout of release 1.3 is drawn by ``flow/picture.tcl`` in ``runs/acm_1_3_routed.png`` from the final
DEF of run signoff-10. The later releases' changes (466 cells in release 1.1, 52 spare islands in release 1.2, two
spares wired in release 1.3) are too small to show at that scale, and the spare islands are drawn in
``doc/integration.rst``.

Closed in release 1.3 were the refusal of a solve or readout while integration_complete is 0 and version 0x0103, as
a patch applied after release 1.1's (``eco/release_1_3/source.patch``, RTL, model and testbench, with the interface
document describing release 1.3 and what releases 1.0 to 1.2 read). The hand-worked metal-only patch on release 1.2's
final layout with two spares (``eco/release_1_3``) was closed with its tie rule, its proof against the synthesis of
the release 1.3 RTL before routing, its list of changed nets with their old layers, routing in a scratch session with
every other net held, the splice and its comparison with release 1.2, and its timing at every corner in both modes
without repair, each with a failing case. Also closed were the finish without fill, the GDS, views, two-instance
comparison, spare check, own checks and the mask list (``scripts/gds_layers.py``, M1 to M4 and V1 to V3, with a
failing case).

The sign-off configuration ``signoff/acm_1_3.toml`` builds its faults on the release 1.3 copy, freezes ports, pins,
pin order, outline, placement, base layers and clock tree with V4 to M7 held, and has goals of no cell changed and at
most 12 nets routed again (12 measured). The review of the change is in ``doc/design_review.rst``, rows R20 and R21,
and ``make signoff`` builds and signs off four releases. The release 1.1 bench gained an assertion at the core's own
registers that clipped is set no later than the cycle in which busy falls, and clamp edges on autocorrelations, at
SHIFT 2 and with ZI and ZQ on the limits. The specification's spare table now says that a NAND2 inverts with both
inputs joined. These leave the release 1.1 and 1.2 layouts as they were. The README opens with one picture, of
release 1.3, and the spare islands' picture is in the integration notes.

Targets and results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in the first table are release 1.3's, from run signoff-10, which built the four releases from a clean
clone and gave SIGNOFF PASS for each, with release 1.1's sign-off run made again in the same build folder. Runs
signoff-11 and signoff-13 built them again with the same figures. Releases 1.0 to 1.3 are signed off. The figures of
releases 1.0 to 1.2, where they differ, follow in the second table.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Status
   * - Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty
     - WNS >= 0 at 1.0 GHz
     - +41.6 ps (sign-off, extracted, both modes)
     - met
   * - Hold at SS and FF, 8 ps uncertainty
     - >= 0
     - +6.1 ps worst, at FF; at least 6 ps at every corner (sign-off)
     - met
   * - Clock insertion delay and skew, macros included
     - <= 350 ps, <= 80 ps
     - 260.6 ps, 60.3 ps at SS (34.6 ps at FF)
     - met
   * - Port registers from the mean clock arrival
     - within 50 ps
     - within 13.4 ps (sign-off port skew)
     - met
   * - Stream, result and register port budgets
     - 650 / 450 / 4000 ps from the mean arrival
     - worst slack of each group in the third table (sign-off's layout and parasitics)
     - met
   * - Throughput (issue span of a pass)
     - ceil(2,056 / LANES) slots, no idle slot
     - 257 slots at 8 lanes (FIGURE sample_cycles 257)
     - met
   * - Cells
     - about 50,000 placed (ceiling 100,000)
     - 51,395 placed, 54,733 after the tree, repair and the ECO stage, 55,199 with release 1.1's edit, 56,447 with
       release 1.2's spares and in release 1.3
     - met
   * - Outline
     - rectangle, north-south 1.4 x east-west, 52% starting utilization
     - 169.3 x 237.1 um (40,145 um², goal at most 40,150), ratio 1.400, 53.0% at placement
     - met
   * - Signal layers
     - M1 to M7, M8 and M9 left to the chip
     - nothing above M7 (sign-off routing check)
     - met
   * - SLVT share
     - <= 28% of cells
     - 5.7%
     - met
   * - Static IR drop
     - <= 2% per rail
     - 0.39% on VDD, 0.45% on VSS, at 31.4 mW of which 26.0 mW is the SRAMs' stated power (estimate)
     - met
   * - Timing models and the two-instance comparison
     - SS, TT, FF Liberty and LEF, port arcs within 10 ps
     - within 0.78 ps at SS, 0.55 at TT, 0.36 at FF
     - met
   * - DRC and LVS
     - no class of error beyond a stock block's
     - sign-off drc and lvs pass
     - met

.. list-table:: Releases 1.0 to 1.3, all built in signoff-10 (each edit's before and after)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Cells
     - 54,733
     - 55,199: 466 added (367 of logic, 93 buffers on the nets the logic reads and 4 flops by the edit, 2 hold
       buffers by the ECO stage), none moved, removed or resized
     - 56,447: 1,248 added (52 islands of 22 spares and 2 ties, no repair by the ECO stage), none moved, removed or
       resized
     - 56,447: none added, removed, moved or resized; two spares wired in
   * - Nets routed again (sign-off's frozen count)
     - the start
     - 675
     - 168 (the edit's 104 tie nets and the neighbours the router moved)
     - 12, the edit's own count of changed nets
   * - Setup at SS, TT, FF (func)
     - +41.6, +193.1, +226.9 ps
     - +41.6, +193.6, +227.2 ps
     - +41.6, +193.2, +227.5 ps
     - +41.6, +193.7, +226.6 ps
   * - Hold at SS, TT, FF
     - +20.7, +10.9, +6.1 ps
     - +20.7, +11.5, +6.1 ps
     - +20.7, +11.1, +6.1 ps
     - +20.7, +11.6, +6.1 ps
   * - Routed wire
     - 474,836 um
     - 483,517 um (+1.8%)
     - 484,241 um (+0.15%)
     - 484,396 um (+155 um)
   * - Utilization (floorplan check)
     - 53.9%
     - 54.0%
     - 54.4%
     - 54.4%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - Scan chain lengths 0 to 7
     - 1813, 1813, 1813, 1814, 1813, 1813, 1814, 240
     - 1813, 1814, 1813, 1814, 1813, 1813, 1815, 242
     - as release 1.1, with 104 unused spare flops outside the chains
     - as release 1.2
   * - Clock insertion and skew (clock tree check)
     - 260.6 ps, 60.3 ps at SS, 34.5 ps at FF
     - 260.6 ps, 60.3 ps at SS, 34.6 ps at FF
     - as release 1.1
     - as release 1.1
   * - SRAM clock leads at FF (clock tree check)
     - 20.1 to 27.1 ps
     - 20.1 to 27.2 ps
     - 20.2 to 27.2 ps
     - 20.2 to 27.2 ps
   * - Port skew (sign-off)
     - 13.5 ps
     - 13.4 ps
     - 13.4 ps
     - 13.4 ps
   * - Power, IR drop VDD and VSS
     - 31.38 mW, 0.394%, 0.448%
     - 31.40 mW, 0.394%, 0.448%
     - 31.40 mW, 0.394%, 0.448%
     - 31.40 mW, 0.394%, 0.448%
   * - Two-instance comparison at SS, TT, FF
     - 0.78, 0.54, 0.36 ps
     - 0.78, 0.54, 0.36 ps
     - 0.78, 0.55, 0.36 ps
     - 0.78, 0.55, 0.36 ps
   * - Spare reach, worst of each type (spare check)
     - none
     - none
     - 22.3 to 24.8 um, limit 25 um
     - 22.3 to 24.8 um over the 1,142 spares left
   * - Coverage, lines and branches
     - 1118 of 1125, 495 of 500
     - 1127 of 1134, 498 of 503
     - 1127 of 1134, 498 of 503
     - 1128 of 1135, 499 of 504
   * - Mutants caught, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - Spares in use
     - none
     - none
     - none
     - spare13_aoi22_1, spare10_oai22_0
   * - Layers changed from the release before (mask list)
     - the start
     - base and metal layers
     - base and metal layers
     - M1 to M4 and V1 to V3 only

.. list-table:: Worst slack of each port group in ps, release 1.3 (signoff-10, ``make signoff-1.3-run``)
   :header-rows: 1

   * - Port group
     - func setup SS
     - func hold SS
     - func hold FF
     - shift setup SS
     - shift hold SS
     - shift hold FF
   * - ``stream_in_*``
     - +125.9
     - +56.9
     - +13.0
     - +5775.9
     - +56.9
     - +13.0
   * - ``stream_out_*``
     - +178.6
     - +82.7
     - +42.9
     - +5828.6
     - +82.7
     - +42.9
   * - ``res_ready``
     - +281.7
     - +24.0
     - +6.3
     - +5731.7
     - +24.0
     - +6.3
   * - ``res_data``, ``res_valid``, ``res_last``
     - +173.0
     - +96.1
     - +47.3
     - +5623.0
     - +96.1
     - +47.3
   * - ``reg_*`` inputs
     - +5147.5
     - +30.9
     - +11.7
     - +5147.5
     - +30.9
     - +11.7
   * - ``reg_ack``, ``reg_rdata``
     - +5675.5
     - +111.3
     - +53.6
     - +5675.5
     - +111.3
     - +53.6
   * - ``scan_in``
     - +379.1
     - +33.4
     - +11.9
     - +5779.1
     - +33.4
     - +11.9
   * - ``scan_out``
     - +319.9
     - +100.2
     - +49.2
     - +5719.9
     - +100.2
     - +49.2

After release 1.3
~~~~~~~~~~~~~~~~~

Run signoff-11 ran ``make signoff`` end to end in the order of at most three sign-off runs side by side. It took 184
minutes, ended with exit status 0, used 42.6 GB of memory at most, and gave SIGNOFF PASS for releases 1.0 to 1.3 with
every figure unchanged. The scan shift simulation runs on the team's simulator with the kit's own cell models, from an
unknown state, through ``tools/`` (``tools/README.rst``), and its cut-chain case still fails. The equivalence job of
release 1.3's edit is named by a variable of ``tools/tools.mk``. The clock tree check also holds the port registers
to 5% of the period, with a failing case.

Release 2.0
-----------

Release 2.0 is the 1.1 GHz grade of release 1.3, tagged ``v2.0``, and is not signed off. It is release 1.3's function
(INFO 0x0103, the same cycles at every port) laid out again from synthesis with ``core_clk`` at 909 ps, in release
1.3's outline and pins, so that it takes release 1.3's place in the chip (``eco/release_2_0``, ``doc/spec.rst``
section Release 2.0, ``runs/grade-01.rst``).

Its release run, signoff-13, was a ``make signoff`` from a clean clone of commit 714b135 with an empty build folder
and an empty ``HOME``. It built all five releases in 140 minutes with exit status 0, and gave SIGNOFF PASS for
releases 1.0 to 1.3 with every recorded figure and SIGNOFF OPEN for release 2.0 (``runs/signoff-13.rst``, with the
table of release 1.3 against release 2.0). Release 2.0 met the period goal of 0.909 ns with +32.7 ps of setup at SS
and +6.1 ps of hold at FF, kept release 1.3's ports, pins, pin order and outline (0 changes each), and passed every
layout, power, IR, equivalence, DRC and LVS check. Open are the locked bench's overrun run, which cannot reach its
planned case at 909 ps, and the four checks built on it (gate-level simulation, coverage, mutants and one fault),
listed in ``tb/pending``. The tag ``v2.0`` is on commit 53ee6e7, which added the README's section on release 2.0. The
commits after 714b135 up to it add the table script, the run record and documents only.

.. list-table:: Release 2.0 at 909 ps against its targets, from run signoff-13 (SIGNOFF OPEN, full table in
   ``runs/signoff-13.rst``)
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Status
   * - Period of ``core_clk`` (sign-off goal)
     - at most 0.909 ns
     - 0.909 ns
     - met
   * - Setup at SS, both modes; hold at every corner
     - >= 0
     - +32.7 ps (func, SS); hold +6.1 ps at FF, +17.8 at SS, +10.8 at TT
     - met
   * - Clock insertion and skew; port registers from the mean
     - <= 350 ps, <= 80 ps; within 45 ps
     - 251.9 ps, 58.9 ps at SS; port skew 7.0 ps
     - met
   * - Stream and result budgets at 909 ps
     - 229 ps and 429 ps inside the block
     - worst slack +40.8 (stream_in), +102.2 (stream_out), +156.8 (res_in), +160.2 ps (res_out) at SS
     - met
   * - Outline, pins and pin order as release 1.3
     - 0 changes
     - 0 changes each (sign-off frozen check)
     - met
   * - SLVT share
     - <= 28% of cells
     - 5.6% (47.9% LVT, 46.5% RVT)
     - met
   * - Static IR drop; power at TT
     - <= 2% per rail
     - 0.48% VDD, 0.51% VSS; 31.63 mW with the SRAMs' stated 26.01 mW for 1.0 GHz
     - met
   * - Spare reach at the grade's setting
     - 19 um
     - 81 islands, 18.3 um worst
     - met
   * - SRAM clock leads at FF (plan)
     - 20 ps
     - 13.6 ps (model), 16.8 (bank 3), 18.8 (bank 0), 21.5 to 25.5 at the others; hold met
     - open
   * - Locked testbench, gate-level simulation, coverage, mutants, faults
     - every run passes; every fault caught
     - the overrun run fails at 909 ps on its planned case; the four checks on it open (``tb/pending``)
     - open

Closed in release 2.0 were the flow's inputs with released defaults (the constraints written out from them equal the
released ones line for line), release 1.3's outline and pins in ``eco/release_2_0/outline.def`` with its check and
failing case, and synthesis at 909 ps with SLVT's leakage priced at 0.01. Also closed were the flow to GDS, views,
comparison, spares at 19 um and own checks at 909 ps, the sign-off configuration ``signoff/acm_2_0.toml`` with its
frozen outline and period goal, the documents (specification, interface, integration notes, design review rows R22 to
R25), and the release run signoff-13 with its table against release 1.3 (``make release-table``).

Release 2.0 is not signed off. The locked bench's overrun run fails at 909 ps on its planned case, because its solve
trials are timed for a ``core_clk`` of ten ``cfg_clk`` cycles, and every trial's solve is taken after the integration
ends. That run, its gate-level runs, coverage, mutants and the fault that the run alone catches therefore stand in
``tb/pending``. ``make release-2.0-bench`` requires that run to fail first on that case, and fails on a copy with that
fault. Coverage and mutants of these sources stand measured at 1.0 ns in release 1.3's sign-off only.

At FF three SRAM clocks lead their registers by 13.6 to 18.8 ps, under the planned 20 ps, with hold met. LVT-only
chain buffers and a wider lead window were tried and not kept (``runs/grade-01.rst``). The tree stage's repair
returned many cells to RVT (46.5% of the final netlist against 30.0% in release 1.3), so that SLVT went from 11.8%
placed to 5.6%. The SRAM power and the IR drop are stated for 1.0 GHz, and the specification's section on release 2.0
estimates them with the SRAM power scaled by 1.1.

Open, though not a sign-off failure
-----------------------------------

Every path into an SRAM, the power and the IR drop rest on the SRAMs' typical-only views and stated power, so they
are estimates. After the tree, with estimated wires, four SRAM clocks led their registers by less than the planned
20 ps at FF. On the final layouts of releases 1.0 and 1.1 the clock tree check measures leads of 20.1 to 27.2 ps at FF
for all nine SRAMs (signoff-08, the router's extraction).

Four mutants survive that are argued to be invisible at eight lanes (``runs/signoff-04.rst``), one of them showing
that the core reset test cannot tell the loss of one of the two measures against a repeated command. Leaf-order scan
stitching added 9.3% of routed wire (``runs/route-02.rst``). An order by location cut it by 6.2% but lost setup and
hold margin and was not kept (``runs/route-03.rst``).

The 1.1 edit maps its own copy of the saturation test (367 cells) instead of tapping the unnamed nets of the existing
rounding logic, and its routing moved five gated clock leaves by 0.1 to 0.3 um (``runs/eco-02.rst``). The 1.2 edit
needed 52 islands for the 25 um reach, not the planned 40, and the BUF type's worst reach is 24.8 um. The limits of
the 1.1 bench and of the spare check are listed in ``doc/integration.rst``.

The probes into the core that check the clipped bit's timing and the solve taken in the first idle cycle run in
``make release-1.1-bench`` and ``release-1.3-bench`` (and CI), not in sign-off's bench, whose design check allows no
reference into the design. Release 1.3's bench can no longer see at the ports that the banks keep their entries
across a core reset, since a readout now needs a new integration (``runs/eco-04.rst``). Release 1.3's LEF holds
release 1.2's lines in another order, the two supply pins first, because its database was read from the edit's DEF.
Its pins, shapes and obstructions are the same.

Building the releases
---------------------

``make signoff`` rebuilds release 1.0 to GDS and writes the hand-off views (``make views``: GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF, and the SDC of each mode in ``build/acm/views``). It runs the two-instance comparison
(``make pair``), the project's own checks with their failing cases (``make own-checks check-cases``), the whole
sign-off run and the port slack of each group on the sign-off run's layout (``make port-slack``).

It builds release 1.1 on release 1.0's ECO database in ``build/acm_1_1``, release 1.2 on release 1.1's in
``build/acm_1_2`` and release 1.3 on release 1.2's final database in ``build/acm_1_3``. It runs the same steps there,
the spare check, the mask list and the failing cases, and their three sign-off runs. ``make signoff-1.1``,
``signoff-1.2`` and ``signoff-1.3`` each do all of one release. These targets run their parts:

- ``release-1.1-tree``, ``release-1.1-bench``, ``release-1.1-layout``, ``release-1.1-checks``, ``release-1.1-cases``
- ``release-1.2-layout``, ``release-1.2-checks``, ``release-1.2-cases``, ``spare-check``, ``spare-picture``
- ``release-1.3-tree``, ``release-1.3-bench``, ``release-1.3-edit``, ``release-1.3-layout``, ``release-1.3-masks``,
  ``release-1.3-checks``, ``release-1.3-cases``, ``release-1.3-picture``

It builds release 2.0 from synthesis in ``build/acm_2_0_base`` to its ECO stage and adds the spares, fill, views,
comparison and own checks in ``build/acm_2_0``. ``make signoff-2.0`` does all of it, and ``release-2.0-tree``,
``release-2.0-bench``, ``release-2.0-place``, ``release-2.0-eco``, ``release-2.0-edit``, ``release-2.0-layout``,
``release-2.0-checks``, ``release-2.0-outline`` and ``release-2.0-picture`` run parts.

Once release 1.0's ECO database stands, its sign-off runs beside the later releases' layouts, which are built one
after the other, and then beside the sign-off runs of releases 1.1 and 1.2 and release 1.3's failing cases. Each run
takes ``SIDE_JOBS`` (5) checks at a time. Release 2.0's outline is then checked against release 1.3's final DEF, and
the sign-off runs of releases 1.3 and 2.0 follow side by side.

Four sign-off runs side by side, as in run signoff-10, took more than the machine's 48 GB. Three took 42.6 GB at most,
and the four-release run took 184 minutes (signoff-11). With release 2.0 added, ``make signoff`` took 140 minutes and
40.9 GB of used memory at most, on a machine that ran each phase faster than signoff-11's (signoff-13). ``make
release-table`` then prints the table of release 1.3 against release 2.0 from the build folder.

The test command, ``make ci``, runs sign-off's lock, design, bench, coverage and mutant checks, the testbench at 7 and
12 lanes, the twelve runs of the release 1.1 and release 1.3 copies with their probes into the core, the release 2.0
bench at 909 ps with its listed miss, and release 2.0's synthesis, floorplan and placement. It runs the equivalence
check of release 2.0's placed netlist, sign-off's early constraint and tap checks on its placed DEF, and the floorplan
and scan check with its failing cases. Beside those it runs sign-off's design, bench, coverage and mutant checks on
the patched sources of release 1.1 (release 1.2's sources too) and of release 1.3. Release 1.0's own flow through
placement left CI when release 2.0's came in, to keep CI near 20 minutes, and ``make signoff`` builds it.

The paragraphs above describe the build as of release 2.0. Since release 2.0.1, ``make signoff`` lays out release
2.0 once and signs off release 2.0.1 in place of release 2.0, and CI runs the release 2.0.1 bench with its bad input,
sign-off's early checks with the release 2.0.1 sources and sign-off's source checks of those sources, in place of the
release 2.0 bench and its listed miss (README, section How to build and sign off).
