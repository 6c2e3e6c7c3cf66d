signoff-10: release 1.3, SIGNOFF PASS for all four releases, release 1.1's run made again
=========================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit 876d9ff, the release 1.3 commit (tag
``v1.3``), with an empty build folder and an empty ``HOME``, in 137 minutes (00:56 to 03:13, 8,217 s), and ended
with exit status 2 for the reason below. It rebuilt release 1.0 to its ECO database, then ran
release 1.0's finish, views, comparison, own checks, failing cases and sign-off beside the later releases: release
1.1's edit and layout, release 1.2's spare edit and layout, and release 1.3's edit on release 1.2's final database
(``runs/eco-04.rst``), its finish without fill, GDS, views, comparison, mask list, spare check, own checks, benches
and picture. The sign-off runs of releases 1.1, 1.2 and 1.3 then started side by side with release 1.3's failing
cases, beside release 1.0's, four runs at four checks each.

Four sign-off runs took more than the machine's 48 GB. About ten minutes into them (01:43), the kernel's
out-of-memory killer stopped release 1.1's run (its main process, 7.5 GB), when the four runs' main processes of 4.5
to 7.5 GB each and their checks held all the memory; make then finished the other three runs and reported the
error. Release 1.1's run was made
again alone in the same build folder (``make signoff-1.1-run`` at five checks, 02:51 to 04:03), from the same
layout, views and sources. ``make signoff`` now runs at most three sign-off runs side by side, release 1.3's after
the others (commit b329803); that order has not yet been run end to end. The verdicts:

.. code-block:: text

   SIGNOFF PASS acm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS acm_1_1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS acm_1_2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS acm_1_3: 31 passed; not applicable: antenna, rebuilt, levels

The record check of each release passed, release 1.3's against the rows of the trial in eco-04, with every figure
equal. Releases 1.0 and 1.2 gave every recorded figure and port slack of signoff-09, and release 1.1, in the run
made again, gave every figure of signoff-09 and passed its record check of 18 figures. The
release 1.1 patch's testbench changed (the clipped bit's timing assertion, run by ``make release-1.1-bench``, and the
clamp edges of the extremes run), and the specification's spare table was corrected; neither touches the release 1.1
or 1.2 RTL or layout. Release 1.3's failing cases, the mask list's case and both patched benches ran in the same
``make signoff`` and failed or passed as they should.

From release 1.3's report:

.. code-block:: text

   frozen    ports, pins, pin_order, outline, placement, base_layers, clock_tree, layer/V4, M5, V5, M6, V6, M7:
             0 changes each
   goals     cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each), nets_rerouted 12
             (at most 12)
   equiv     6 of 6 items passed, against the synthesis of the release 1.3 RTL; 12941 of 12941 registers
   faults    6 of 6 caught, each planted in rtl/ and built into the release 1.3 copy
   slack     setup/func/SS 0.041563 ns;  hold/func/FF 0.00613 ns;  hold/func/SS 0.020722 ns
   clocks    port_skew/func/SS/core_clk 0.013427 ns (at most 0.05)
   ir        drop/VDD 0.394 %, drop/VSS 0.44843 % (at most 2)
   mutants   all 26 of 30 caught, control 15 of 20 caught, the survivors of release 1.1
   coverage  lines 1128 of 1135, branches 499 of 504

Before and after
----------------

Both columns come from this run: release 1.2 is the start of the metal-only edit and was signed off on its own,
release 1.3 is the edited layout.

===================================================== =================================== ===================================
Figure                                                Release 1.2                         Release 1.3
===================================================== =================================== ===================================
Spares used (island 13, island 10)                    none                                AOI22 spare13_aoi22_1, OAI22
                                                                                          spare10_oai22_0
Cells added, removed, resized, moved (frozen check)                                       0, 0, 0, 0
Changed nets (the edit's own count)                                                       12: 3 and 3 tapped, 1 cut, 2 new,
                                                                                          2 tie nets, 1 removed
Nets routed again (sign-off's count)                                                      12
Old wiring of the changed nets                        M1 to M4, V1 to V3                  M1 to M4, V1 to V3 (M2 to M4 routed)
Layers that differ from release 1.2's GDS (masks)                                         M1, V1, M2, V2, M3, V3, M4
Setup at SS, TT, FF, func (ps)                        +41.6, +193.2, +227.5               +41.6, +193.7, +226.6
Hold at SS, TT, FF (ps)                               +20.7, +11.1, +6.1                  +20.7, +11.6, +6.1
Patch paths at SS: refusal, version, setup (ps)                                           +465.1, +5,147.1
Patch paths at FF: refusal, version, hold (ps)                                            +69.9, +48.1
Routed wire (um)                                      484,241                             484,396 (+155)
Router violations                                     0                                   0
Spare reach over the spares left, worst um            22.3 (AOI22) to 24.8 (BUF)          22.3 to 24.8, 1,142 spares left
Clock insertion at SS, skew at SS and FF (ps)         260.6, 60.3, 34.6                   260.6, 60.3, 34.6
SRAM clock leads at FF (ps)                           20.2 to 27.2                        20.2 to 27.2
Port skew at SS (ps)                                  13.4                                13.4
Scan chain lengths 0 to 7                             1813 1814 1813 1814 1813 1813       unchanged
                                                      1815 242
Power (mW), IR drop VDD and VSS                       31.40, 0.394%, 0.448%               31.40, 0.394%, 0.448%
Two-instance comparison at SS, TT, FF (ps)            0.78, 0.55, 0.36                    0.78, 0.55, 0.36
===================================================== =================================== ===================================

The changed nets, with the layers of their wiring before and after and their length (``reports/changed_wires.txt``):

::

   spare13_tie_0_net  M1,M2,M3,M4,V1,V2,V3 -> M1,M2,M3,M4,V1,V2,V3    7.9 -> 7.5 um
   _015378_           M1,M2,M3,V1,V2       -> M1,M2,M3,M4,V1,V2,V3    2.9 -> 23.5 um
   _012790_           M1,M2,M3,V1,V2       -> M1,M2,M3,M4,V1,V2,V3    1.1 -> 22.0 um
   _052283_           M1,M2,M3,V1,V2       -> M1,M2,M3,M4,V1,V2,V3    0.5 -> 21.3 um
   _012726_           M1,M2,M3,V1,V2       -> M1,M2,M3,M4,V1,V2,V3    6.4 -> 4.5 um
   eco13_opcode2_n    -                    -> M1,M2,M3,M4,V1,V2,V3    new, 20.6 um
   spare10_tie_0_net  M1,M2,M3,V1,V2       -> M1,M2,M3,M4,V1,V2,V3    6.6 -> 6.4 um
   net1023            M1,M2,M3,M4,V1,V2,V3 -> M1,M2,M3,M4,V1,V2,V3    8.8 -> 20.1 um
   _015361_           M1,M2,V1             -> M1,M2,M3,M4,V1,V2,V3    1.6 -> 12.4 um
   _015881_           M1,M2,M3,V1,V2       -> M1,M2,M3,M4,V1,V2,V3   23.1 -> 41.0 um
   _015882_           M1,M2,M3,M4,V1,V2,V3 -> removed                24.7 um
   eco13_read_bit17   -                    -> M1,M2,M3,M4,V1,V2,V3    new, 59.4 um

The TT and FF setup slack and TT hold moved by less than 1 ps, on port paths whose budgets count from the register
nearest the clock's mean arrival; the port slack of each group is within 1 ps of release 1.2's but for the
``reg_*`` inputs' setup at SS, which fell by 5.6 ps to +5,147.5 ps on the address path into the version gate
(README, second table). The LEF holds release 1.2's lines with the two supply pins written first. Sign-off's count of
nets routed again equals the edit's own count, since every other net was held. The spare check, the clock tree check,
the scan shift simulation through all eight chains, the unknown-outputs check (which now expects release 1.3 to
refuse the first readout), the floorplan and scan check, the SLVT share and the power feed points passed on the
release 1.3 layout.

Not run: the port budget figures at TT, which ``make port-slack`` does not time; antennas, for which the kit has no
rules; a whole ``make signoff`` with at most three sign-off runs side by side.
