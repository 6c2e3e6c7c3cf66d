route-01: first pass to GDS
=============================

The placed design of place-02 was taken through the clock tree, timing repair, routing, fill and the GDS merge on
commit 03113bc, eight lanes, synthesis to GDS in about 10 minutes on 6 threads.

Two faults of the first attempt shaped this run. With the macros placed at exact coordinates their M4 pins lay off the
track grid, and detailed routing stopped with 2,267 pins that had no access point, so the macros are now placed by
the grid and the stream corridor is centred between the macro rows as placed. The SRAM clock buffers then shared
names with their nets, which every netlist reader of the sign-off run refused, and the gains macro's clock pin saw
68.9 ps of slew at the typical corner against a 60 ps limit, because its chain was sized for its lead alone. The
chain sizing now counts slew over 45 ps as a miss and the buffers are named apart.

Each SRAM clock is taken off the tree builder and hung on the ungated tree through its own buffer chain, sized so
that it leads its pin registers. The leads at slow, typical and fast:

.. code-block:: text

   cts sram u_calibrator.u_coefficients.u_gains.u_macro  1 x BUFx4f_ASAP7_75t_SL  leads  37.6  26.4  20.7 ps
   cts sram u_integrator.u_bank2.u_sram.u_macro          5 x BUFx6f_ASAP7_75t_SL  leads  33.3  21.6  15.0 ps
   cts sram u_integrator.u_bank3.u_sram.u_macro          6 x BUFx12f_ASAP7_75t_SL leads  34.9  17.4   7.1 ps

Three macros fall below 20 ps at the fast corner, and hold repair covers the rest there.

========================================= ============ ============ ============
Figure (ps unless stated)                 after tree   global route final
========================================= ============ ============ ============
Setup WNS at SS                           +27.8        +28.2        +34.1
Hold WNS at SS                            +5.8         +5.0         +5.3
Hold WNS at FF                            +2.2         +2.2         +2.1
core_clk insertion at SS, largest                                   253.4
core_clk skew at SS / TT / FF, macros in                            64.3 / 48.8 / 40.5
Port registers from the mean, worst                                 8.8
Clock pin slew at typical                                           42.0
Global route overflow (tracks)                         2
Router violations                                                   0
Cells (no fill or taps), SLVT share                                 54,933, 5.8%
Area of cells and macros (um2)                                      21,195 (54%)
========================================= ============ ============ ============

Before repair the tree left hold at -59.6 ps at SS and -38.8 ps at FF (890 endpoints at FF), mostly scan shift hops
between leaves and the stream inputs. The project's own checks on this database passed: clock insertion and skew,
SLVT share, the floorplan check on the final DEF, a shift through all eight chains, the four-state run, and the
two-instance comparison, whose port arcs agree within 0.79 ps at SS, 0.45 ps at TT and 0.35 ps at FF. Each check
failed on its broken case.

Hold at FF is thin (+2.1 ps). Reordering the chains by clock leaf after the tree would cut the shift-path hold
buffers and is not done yet.
