signoff-09: release 1.2, SIGNOFF PASS for all three releases
============================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit 7d3cfce, the release 1.2 commit (tag
``v1.2``), with an empty build folder and an empty ``HOME``, in 114 minutes (6,825 s). It rebuilt
release 1.0 from synthesis up to its ECO database in 10 minutes. Release 1.0's finish, views, two-instance comparison,
own checks, failing cases and sign-off then ran beside the later releases: release 1.1's edit on a copy of release
1.0's ECO database, its ECO stage, finish, GDS, views, comparison, own checks and failing case, then release 1.2's
spare edit on a copy of release 1.1's ECO database (``runs/eco-03.rst``), the ECO stage, finish, GDS, views,
comparison, spare check, own checks and failing cases, and the spare picture. The sign-off runs of releases 1.1 and
1.2 then ran side by side, each at five checks at a time beside release 1.0's, and each release's port slack
followed its run. The verdicts:

.. code-block:: text

   SIGNOFF PASS acm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS acm_1_1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS acm_1_2: 31 passed; not applicable: antenna, rebuilt, levels

The record check of each release passed: release 1.0's and release 1.1's 18 figures against the rows that signoff-06
and the release 1.1 trial wrote, and release 1.2's against the rows of the trial in eco-03. Every figure of releases
1.0 and 1.1, the port slack of each group included, equals signoff-08's. The release 1.1 bench now also holds the
clamp-edge and last-entry cases in its extremes run, a change to the testbench of release 1.1's patch that leaves
its RTL and layout as they are. Coverage (1127 of 1134 lines, 498 of 503 branches) and the mutants (26 of 30 and
15 of 20 caught, the same survivors) are unchanged by it.

From release 1.2's report:

.. code-block:: text

   frozen    ports, pins, pin_order, outline, placement, clock_tree: 0 changes each; 0 except names unused
   goals     cells_added 1248 (at most 1320), nets_rerouted 168 (at most 250), die_area_um2 40145 (at most 40150)
   equiv     6 of 6 items passed, against release 1.1's patched RTL's synthesis
   rtl       7 of 7 items passed; 11882 of 12941 registers' next states proved, the rest on 64 random runs
   crossings 8 of 8 items passed, 633 crossings
   slack     setup/func/SS 0.041563 ns;  hold/func/FF 0.006130 ns;  hold/func/SS 0.020722 ns
   clocks    port_skew/func/SS/core_clk 0.013431 ns (at most 0.05)
   ir        drop/VDD 0.394 %, drop/VSS 0.44843 % (at most 2)
   mutants   all 26 of 30 caught, control 15 of 20 caught
   coverage  lines 1127 of 1134, branches 498 of 503

Before and after
----------------

Both columns come from this run: release 1.1 is the start of the spare edit and was signed off on its own, release
1.2 is the edited layout after the ECO stage and fill.

===================================================== =================================== ===================================
Figure                                                Release 1.1                         Release 1.2
===================================================== =================================== ===================================
Cells                                                 55,199                              56,447 (+1,248)
Spares added: NAND2, NOR2, INV, AOI22, OAI22                                              208, 208, 104, 104, 104
Spares added: XOR2, XNOR2, AO22, BUF, SDFH flops                                          52, 52, 104, 104, 104
Tie cells added (TIELOx1), islands                                                        104, 52
Added by the ECO stage                                                                    none
Cells moved, removed, resized (frozen check)                                              0, 0, 0
Nets routed again (sign-off; the edit's own count)                                        168 (104 tie nets)
Setup at SS, TT, FF, func (ps)                        +41.6, +193.6, +227.2               +41.6, +193.2, +227.5
Hold at SS, TT, FF (ps)                               +20.7, +11.5, +6.1                  +20.7, +11.1, +6.1
Routed wire (um)                                      483,517                             484,241
Router violations                                     0                                   0
Utilization (floorplan check)                         54.0%                               54.4%
Spare reach, worst um: NAND2, NOR2, INV, AOI22, OAI22                                     23.9, 22.7, 23.0, 22.3, 23.8
Spare reach, worst um: XOR2, XNOR2, AO22, BUF, flop                                       23.7, 23.6, 22.8, 24.8, 23.1
Tie loads                                                                                 28 pins, up to 27.7 fF (46.08 limit)
Scan chain lengths 0 to 7                             1813 1814 1813 1814 1813 1813       unchanged, 104 unused spare flops
                                                      1815 242                            outside the chains
Clock insertion at SS, skew at SS and FF (ps)         260.6, 60.3, 34.6                   260.6, 60.3, 34.6
SRAM clock leads at FF (ps)                           20.1 to 27.2                        20.2 to 27.2
Port skew at SS (ps)                                  13.4                                13.4
Power (mW), IR drop VDD and VSS                       31.40, 0.394%, 0.448%               31.40, 0.394%, 0.448%
Two-instance comparison at SS, TT, FF (ps)            0.78, 0.54, 0.36                    0.78, 0.55, 0.36
===================================================== =================================== ===================================

The edit placed 52 islands with every existing cell locked, up to 4.3 um from their centres, and routed the 104 tie
nets with no router violation. The router moved one clock wire, ``clknet_leaf_2__014043_``, from 19.4 to 19.5 um,
which the edit lists and allows up to 1 um. The ECO stage read the edited database at +40.8 ps of setup at SS and
+6.1 ps of hold at FF, added no cell and routed no net again. Sign-off's count of 168 nets routed again takes in 64
nets beside the islands whose wires the router moved. Leakage rose from 0.109 to 0.110 mW. The spare check, the clock
tree check, the scan shift simulation through all eight chains, the four-state check, the floorplan and scan check
(104 unused spare flops outside the chains), the SLVT share (5.7%) and the power feed points passed on the release
1.2 layout. The failing cases failed as they should: the edit with a spare flop's clock pin on a leaf, the spare check
with the store channel's islands removed and with a floating spare input, and the floorplan and scan check with a
clocked spare flop outside the chains. The views' LEF is identical to release 1.1's.

The port slack of each group in release 1.2 is within 1.5 ps of release 1.1's in every mode at SS and FF (README,
second table), because the register nearest the clock's mean arrival, from which the budgets count, is another one.

Not run: the port budget figures at TT, which ``make port-slack`` does not time; antennas, for which the kit has no
rules.
