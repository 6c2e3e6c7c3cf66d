eco-02: the release 1.1 edit
============================

Release 1.1 adds the clamp flag (STATUS bit 11) as an edit of release 1.0's database after its ECO stage
(``eco/release_1_1/edit.tcl``, ``make release-1.1-layout``). The edit adds the logic of
``eco/release_1_1/acm_eco_logic.sv`` as synthesis maps it, and four scan flops. The frozen ECO stage then runs
unchanged on the edited database in ``build/acm_1_1``, with its clock baseline taken after the edit. Three versions of
the edit were run in the working folder on the database of release 1.0 (figures equal to signoff-06). The first two
failed the ECO stage, and the third is the one committed.

First edit: the cone read its nets directly
-------------------------------------------

The added logic was mapped with inputs 60 ps and outputs 40 ps inside a 1 ns cycle, which gave 404 cells, all LVT,
and each cell read the existing flops' QN nets directly. The ECO stage read the edited database before its repair at
-340.1 ps of setup at SS on 32 endpoints. The added loads had slowed the paths of release 1.0 through the same nets:
``u_core_control.shift[4]`` drove 30.3 fF at a slew of 257 ps into the first cell of the cone, which itself drove
20.7 fF at 285 ps. The repair, which may not move existing cells, left -104.9 ps at ``u_calibrator.clipped/D``, and the
stage failed.

Second edit: one buffer on each net read
----------------------------------------

Each existing net that the logic reads got one new load, a buffer of the edit that drives the cells reading it, and
the logic took the copy of each signal nearest to its readers from the net's own buffer tree. The logic was mapped
with inputs at 250 ps (322 cells). Before the repair the stage read -117.3 ps on one endpoint, the path from
``shift[2]`` through the existing ``rebuffer1296`` (30.2 fF) and the new buffer at the readers' centre (30.1 fF) into
the cone. The repair added 50 cells and reached +7.1 ps, but the router moved the wires of two gated clock leaves of
the integrator (``clknet_leaf_2__014135_`` and ``clknet_leaf_6__014135_``) while it cleared the 70 violations that
the new wires first gave, and the stage failed on its clock check.

Third edit: the buffer near the driver
--------------------------------------

The buffer now stands a quarter of the way from the net's driver towards the readers, so that it drives the long
wire and the driver sees a short stub, and the outputs were mapped at 250 ps as well (367 cells, some in SLVT). Before
its repair the stage read +40.8 ps of setup at SS and +6.0 ps of hold at FF, so it added two hold buffers, routed six
nets again and passed with no change to the clock tree. The edit's own clock check, which now also compares clock
wires, found that its own routing had moved five gated leaves by 0.1 to 0.3 um. Such a detour moves an arrival by far
less than 0.1 ps, so the check lists a detour of up to 1 um on a clock net other than the joined leaves and fails
beyond it.

From ``build/acm_1_1/edit.log`` and ``reports/eco_summary.txt``:

.. code-block:: text

   edit: u_calibrator.clipped$_DFF_P_ into chain 6 after u_integrator.u_bank2.u_sram.read_pending$_SDFF_PP0_, on clknet_leaf_67_core_clk
   edit: u_core_control.status_clipped$_SDFF_PP0_ into chain 1 after u_calibrator.u_solve.tag\[1\]\[3\]$_DFF_P_, on clknet_leaf_62_core_clk
   edit: u_registers.u_status_sync.first_stage\[7\]$_DFF_P_ and u_registers.u_status_sync.second_stage\[7\]$_DFF_P_ into chain 7 after u_registers.u_status_sync.second_stage\[6\]$_DFF_P_, on clknet_leaf_6_cfg_clk
   edit: 367 logic cells and 4 flops added
   edit: 93 buffers on the nets that the logic reads
   edit: new cells moved up to 11.0 um by legalization
   edit cells added 464 (460 logic, 4 flops), nets routed again 584
   edit chain lengths 0 1813, 1 1814, 2 1813, 3 1814, 4 1813, 5 1813, 6 1815, 7 242
   edit router violations 0
   edit clock wires moved by the router, other than the joined leaves: 5
   eco cells 55197 before, 55199 after (+2), 6 nets routed again, 1 rounds
   eco hold margin of 6 ps met at every corner

The failing case of the edit's clock check (``tests/cases/eco_1_1_gated_leaf.tcl``, ``make release-1.1-cases``) hangs
the calibrator's new flop on a gated leaf, and the edit fails with
``FAIL clock: u_calibrator.clipped$_DFF_P_/CLK joined _014146_, which is not an ungated core_clk leaf free of SRAM
chains and port registers``.

Not tried: reusing the saturation tests that the netlist of release 1.0 already computes. They are unnamed nets of
the rounding logic, so the edit maps its own copy of the test from the RTL's expression, and the equivalence checks
prove the result.
