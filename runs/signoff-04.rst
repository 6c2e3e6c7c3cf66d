signoff-04: SIGNOFF PASS from a clean clone
===========================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit 19670a6, with an empty build folder and an
empty ``HOME``, in 52 minutes. The commit differs from that of signoff-03 only in the testbench and the documents:
the interface now states the exact cycle in which the lanes become free after a hand-over (SPAN + 23), and the
overrun run sends the next block's first word one cycle before it and in it. RTL, constraints and flow are those of
route-02, and every figure of the run equals that of signoff-03. Its verdict:

.. code-block:: text

   SIGNOFF PASS acm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Frozen, rebuilt and levels have nothing to judge (no frozen table, no rebuilt view, no hardened block inside), and the
kit has no antenna rules. Before the sign-off run, the SRAM views without power groups, the hand-off views, the
two-instance comparison (within 0.78, 0.54 and 0.36 ps at SS, TT and FF), the clock tree, SLVT share, final floorplan,
scan shift and four-state checks passed, and each failing case of the project's own checks failed as it should.

From the report:

.. code-block:: text

   mutants all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants control  75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
   lines            99.378 % (at least 90), 1118 of 1125 covered
   branches         99 % (at least 90), 495 of 500 covered
   faults           6 of 6 patches caught by the bench
   record           18 of 18 items passed (figures equal to those recorded from signoff-03)
   figures: synth_cells=48052 die_area_um2=40145 cell_area_um2=9046.2 wire_length_um=4.7475e+05 power_mw=31.377
            setup_slack_ns=0.041567 hold_slack_ns=0.002255 timed_endpoints=54670

The mutant that signoff-03 left alive, the sequencer's busy falling at the tail slot (rtl/acm_pass_sequencer.sv:75),
now fails the overrun run: it frees the lanes five cycles early, so the block that must be dropped is integrated.
Four mutants still survive in the draw over all modules: the request edge detector's reset value, which a legal
reset cannot reach because the register port also gives up the access (rtl/acm_core_control.sv:84); a crossbar
select that is always true at eight lanes (rtl/acm_crossbar.sv:122); an OR term whose other input is zero
(rtl/acm_entry_round.sv:35); and a swap of two time samples inside a block, which the sum over the block cannot show
(rtl/acm_sample_store.sv:21). Sign-off's proof did not decide them.

Timing, power and IR are those of signoff-03: setup +41.6 ps at SS, hold +2.3 ps at FF into the gains SRAM's write
data pin, 31.4 mW, 0.39% drop on VDD and 0.45% on VSS.
