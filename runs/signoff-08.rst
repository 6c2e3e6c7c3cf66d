signoff-08: release 1.1, SIGNOFF PASS for both releases
=======================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit 9b025be, the release 1.1 commit (tag
``v1.1``), with an empty build folder and an empty ``HOME``, in 121 minutes (7,260 s). It rebuilt release 1.0 from
synthesis and ran its views, two-instance comparison, own checks with their failing cases, sign-off and port slack.
It then copied release 1.0's database after the ECO stage into ``build/acm_1_1``, ran the release 1.1 edit on it
(``runs/eco-02.rst``), the frozen ECO stage, finish, GDS, views, the two-instance comparison, the own checks, the
edit's failing case, sign-off with ``signoff/acm_1_1.toml`` and the port slack. The verdicts:

.. code-block:: text

   SIGNOFF PASS acm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS acm_1_1: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.0's record check passed (18 of 18 figures within 2% of ``runs/signoff.csv``), and every figure, the port
slack of each group included, equals signoff-06's. Release 1.1's record check passed against the figures that a run
in the working folder wrote with ``--record`` (commit f169a59).

From release 1.1's report:

.. code-block:: text

   frozen    ports, pins, pin_order, outline, placement: 0 changes each
   goals     cells_added 466 (at most 550), nets_rerouted 675 (at most 750), die_area_um2 40145 (at most 40150)
   equiv     6 of 6 items passed, against the patched RTL's synthesis
   rtl       7 of 7 items passed; 1059 of 40178 compare points rest on 20000 random cycles
   crossings 8 of 8 items passed, 633 crossings (628 in release 1.0)
   slack     setup/func/SS 0.041563 ns;  hold/func/FF 0.006118 ns;  hold/func/SS 0.020721 ns
   clocks    port_skew/func/SS/core_clk 0.013428 ns (at most 0.05)
   ir        drop/VDD 0.394 %, drop/VSS 0.44829 % (at most 2)
   mutants   all 26 of 30 caught, control 15 of 20 caught
   coverage  lines 1127 of 1134, branches 498 of 503

Before and after
----------------

Both columns come from this run: release 1.0 is the start of the edit and was signed off on its own, release 1.1 is
the edited layout after the ECO stage and fill.

===================================================== =================================== ===================================
Figure                                                Release 1.0                         Release 1.1
===================================================== =================================== ===================================
Cells                                                 54,733                              55,199 (+466)
Added by the edit: logic, read buffers, flops                                             367, 93, 4
Added by the ECO stage                                                                    2 hold buffers
Cells moved, removed, resized (frozen check)                                              0, 0, 0
Nets routed again (sign-off; the edit's own count)                                        675 (584 + 6 by the ECO stage)
Setup at SS, TT, FF, func (ps)                        +41.6, +193.1, +226.9               +41.6, +193.6, +227.2
Hold at SS, TT, FF (ps)                               +20.7, +10.9, +6.1                  +20.7, +11.5, +6.1
Routed wire (um)                                      474,836                             483,517
Router violations                                     0                                   0
Scan chain lengths 0 to 7                             1813 1813 1813 1814 1813 1813       1813 1814 1813 1814 1813 1813
                                                      1814 240                            1815 242
Clock insertion at SS, skew at SS and FF (ps)         260.6, 60.3, 34.5                   260.6, 60.3, 34.6
SRAM clock leads at FF (ps)                           20.1 to 27.1                        20.1 to 27.2
Port skew at SS (ps)                                  13.5                                13.4
Power (mW), IR drop VDD and VSS                       31.38, 0.394%, 0.448%               31.40, 0.394%, 0.448%
Two-instance comparison at SS, TT, FF (ps)            0.78, 0.54, 0.36                    0.78, 0.54, 0.36
===================================================== =================================== ===================================

The ECO stage read the edited database at +40.8 ps of setup at SS and +6.0 ps of hold at FF, added two hold buffers,
routed six nets again and changed no clock net. The edit listed five clock wire detours of 0.1 to 0.3 um on gated
leaves of the integrator. The clock tree check, the scan shift simulation through all eight chains, the four-state
check, the floorplan and scan check, the SLVT share (5.8%) and the power feed points passed on the release 1.1
layout, and the edit's failing case (a new flop on a gated leaf) failed as it should. The views' LEF is identical to
release 1.0's.

Not run: the port budget figures of release 1.1 at TT, which ``make port-slack`` does not time; antennas, for which
the kit has no rules.
