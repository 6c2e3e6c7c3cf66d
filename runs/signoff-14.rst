signoff-14: the release run of release 2.0.1, release 2.0's layout signed off with the bench patch
===================================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit 972f87d with an empty build folder and an
empty ``HOME``, in 158 minutes (14:44:48 to 17:22:56, 9,488 s), and ended with exit status 0. It is the first run of
the order with release 2.0.1: release 1.0 to its ECO stage and the release 2.0.1 source tree first, then release
1.0's finish, views, comparison, own checks and sign-off run beside the layouts of releases 1.1 to 2.0, their own
checks, failing cases and benches, then the sign-off runs of releases 1.1 and 1.2 with release 1.3's failing cases,
the check of release 2.0's outline against the rebuilt release 1.3 DEF, and last the sign-off runs of releases 1.3
and 2.0.1 side by side. Release 2.0 is laid out once and has no sign-off run of its own. For its first 14 minutes a
trial sign-off run of release 2.0.1 on signoff-13's layout (SIGNOFF PASS, 31 passed, at commit d562fa9) was finishing
its mutant and fault checks on the machine, with eight jobs; nothing else ran beside it.

.. code-block:: text

   SIGNOFF PASS acm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS acm_1_1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS acm_1_2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS acm_1_3: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS acm_2_0_1: 31 passed; not applicable: antenna, rebuilt, levels

Release 2.0.1 is signed off. Its bench passed 16 of 16 items, the gate-level runs of the synthesized and final
netlists 24 of 24, coverage 1,128 of 1,135 lines and 499 of 504 branches, mutants 26 of 30 and 15 of 20 in the
control draw with the same survivors as release 1.3, and the faults check caught all six faults, with
block_dropped_while_lanes_busy caught by the overrun run. Its frozen check kept release 1.3's ports, pins, pin order
and outline (0 changes each), its goals held the die area and ``period_core_clk_ns`` at 0.909 ns, and its record
check passed 18 of 18 against release 2.0's recorded digits. Every figure of the sign-off report equals release 2.0's
in signoff-13 but for the power at TT, 31.632 mW against 31.627 mW, and the figures that follow from it (IR drop
0.5074% against 0.507%, within the record's tolerance). The logic's share of the power rose by 0.1%, as expected
from the bench's core clock, which is now exactly 909 ps where the simulator rounded each half of 454.5 ps before.

Releases 1.0 to 1.3 are signed off again with every recorded figure: each record check passed 18 of 18. ``make
release-2.0-bench`` passed in the same run, so the locked bench's overrun run still fails at 909 ps on its planned
case ("the planned case did not arise: solves requested as the integration ends, taken and then refused"), and ``make
release-2.0.1-bench`` passed 48 of 48 runs and saw the bad input fail the probes' check at 0.909 and 1.0 ns. The
project's own failing cases printed 28 lines "failed as it should" (the two of the bad input among them), the
five releases' two-instance comparisons, clock tree, floorplan and scan, scan shift, unknown-outputs, SLVT and spare
checks passed, and the pictures drawn by the run have the same pixels as ``runs/acm_1_3_routed.png`` and
``runs/acm_2_0_routed.png`` (ImageMagick's compare, 0 pixels differ).

Time and memory
---------------

Times are read from the run's files, so the phases are approximate.

================================================ ===================== ============
Phase                                            Time                  Minutes
================================================ ===================== ============
release 1.0 to its ECO stage; release 2.0.1 tree 14:45 to 14:54        9
layouts of releases 1.1 to 2.0, views, checks    14:54 to 15:18        24
release 1.0's sign-off run (five checks)         14:55 to 16:01        66
releases 1.1 and 1.2 sign-off runs (five each)   15:18 to 16:14        56
release 1.3's and release 2.0.1's sign-off runs  16:21 to 17:13        52
port slack of 1.3 and 2.0.1, their failing cases 17:13 to 17:23        10
================================================ ===================== ============

Used memory (total less available, sampled every 5 s from ``/proc/meminfo``) peaked at 37.4 GB at 15:27:44, with the
sign-off runs of releases 1.0, 1.1 and 1.2 side by side. The run took 18 minutes more than signoff-13 (140 minutes).
Release 1.0's sign-off run took 66 minutes against 47, while the trial run shared the machine, and release 2.0.1's
mutant check ran every mutant (2,789 s), where release 2.0's ended in an error on the failing overrun run (1,484 s).

Release 1.3 against release 2.0.1
---------------------------------

Every figure below comes from this run, printed by ``make release-table`` (``scripts/release_table.py``) from the
run's build folder. Release 2.0.1's own checks, layout, views and port slack are those of release 2.0's folder, which
this run built again.

.. table generated by scripts/release_table.py from build/ of this run

========================================== ============================================================================ ===================================================================================
Figure                                     acm_1_3                                                                      acm_2_0_1
========================================== ============================================================================ ===================================================================================
Sign-off verdict                           PASS                                                                         PASS
core_clk period                            1000 ps                                                                      909 ps
Setup, func, at SS, TT, FF (ps)            +41.6, +193.7, +226.6                                                        +32.7, +105.7, +137.3
Setup, shift, at SS, TT, FF (ps)           +512.7, +662.7, +744.5                                                       +320.2, +512.5, +619.6
Hold, func, at SS, TT, FF (ps)             +20.7, +11.6, +6.1                                                           +17.8, +10.8, +6.1
Hold, shift, at SS, TT, FF (ps)            +20.7, +11.6, +6.1                                                           +17.8, +10.8, +6.1
Worst setup path at SS, func (ps)          +41.6, in u_gain_product.u_product: partial[5] to result[40], 20 logic cells +32.7, in u_gain_product.u_product: operand_imag[10] to partial[15], 17 logic cells
Worst unit at SS, func (ps)                +41.6, u_gain_product                                                        +32.7, u_gain_product
Second unit                                +43.3, u_solve                                                               +36.4, g_lane[*]
Third unit                                 +65.1, g_lane[*]                                                             +37.5, u_solve
Fourth unit                                +71.2, u_entry_round                                                         +40.8, u_stream_pass
Port slack stream_in, setup SS, hold FF    +125.9, +13.0                                                                +40.8, +12.3
Port slack stream_out                      +178.6, +42.9                                                                +102.2, +46.7
Port slack res_in                          +281.7, +6.3                                                                 +156.8, +22.3
Port slack res_out                         +173.0, +47.3                                                                +160.2, +52.5
Port slack reg_in                          +5147.5, +11.7                                                               +5173.7, +9.5
Port slack reg_out                         +5675.5, +53.6                                                               +5656.5, +66.5
Port slack scan_in                         +379.1, +11.9                                                                +304.1, +7.2
Port slack scan_out                        +319.9, +49.2                                                                +217.7, +56.1
Threshold mix of the final netlist         SLVT 5.7%, LVT 64.3%, RVT 30.0%                                              SLVT 5.6%, LVT 47.9%, RVT 46.5%
Placed cells, cell area, utilization       56,447 cells, 9,265 um2, 54.4%                                               55,863 cells, 9,299 um2, 54.5%
Routed wire                                484,396 um, 599,938 vias                                                     478,437 um, 599,389 vias
core_clk insertion, skew at SS (ps)        260.6, 60.3                                                                  251.9, 58.9
core_clk insertion, skew at FF (ps)        155.0, 34.6                                                                  149.0, 32.4
SRAM clock leads at FF, least to most (ps) 20.2 (u_bank1) to 27.2                                                       13.6 (u_model) to 25.5
Port register skew at SS, core_clk (ps)    13.4                                                                         7.0
Power at TT (mW)                           31.40 (SRAM 26.01, clock 1.66, leakage 0.11)                                 31.63 (SRAM 26.01, clock 1.78, leakage 0.09)
IR drop VDD, VSS                           0.394%, 0.448%                                                               0.483%, 0.507%
Two-instance comparison at SS, TT, FF (ps) 0.78, 0.55, 0.36                                                             0.74, 0.53, 0.43
Spare islands and reach                    52 islands, worst 24.8 um (at most 25)                                       81 islands, worst 18.3 um (at most 19)
Scan chain lengths 0 to 7                  1813 1814 1813 1814 1813 1813 1815 242                                       1813 1814 1813 1814 1813 1814 1814 242
Coverage                                   lines 1128 of 1135, branches 499 of 504                                      lines 1128 of 1135, branches 499 of 504
Mutants caught                             26 of 30, control 15 of 20                                                   26 of 30, control 15 of 20
========================================== ============================================================================ ===================================================================================

Slack is in ps, positive where met; port slack is the worst of each group in the functional mode, setup at SS and
hold at FF. Every layout figure of release 2.0.1 equals release 2.0's in signoff-13, and the coverage and mutant
figures, open in signoff-13, equal release 1.3's.

Open: three SRAM clocks lead their registers by 13.6 (model), 16.8 (bank 3) and 18.8 ps (bank 0) at FF, under the
planned 20 ps, with hold met (``runs/grade-01.rst``). Release 2.0.1 changes no layout, so they stay as they were.

Not run: the port budget figures at TT, which ``make port-slack`` does not time; antennas, for which the kit has no
rules; the bench sweep (``make release-2.0.1-sweep``), which is kept out of sign-off and recorded in run bench-01.
