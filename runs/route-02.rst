route-02: scan chains in leaf order, more hold margin, and the waiting capture
===============================================================================

The flow from synthesis to GDS on commit 4c27304 (eight lanes, 8 threads), which differs from route-01 in three ways:

* After the clock tree, each scan chain is stitched again so that flops of one leaf net follow each other, keeping
  the chain's ends (``flow/scan_reorder.tcl``). Along the eight chains the shift path now changes leaf 932 times
  instead of 7,865.
* Hold repair after the tree and after global routing aims at 6 ps of margin instead of 2 ps.
* The capture waits for the lanes instead of dropping a block (runs/rtl-01.rst).

Synthesis through routing and the GDS merge took about 20 minutes. The same flow run twice, once in the working
folder and once from a clean clone as the first stage of the sign-off run signoff-03, gave the same figures.

========================================= ============ ============ ============
Figure (ps unless stated)                 after tree   global route final
========================================= ============ ============ ============
Setup WNS at SS                           +29.0        +25.8        +32.6
Hold WNS at SS                            +18.7        +20.2        +19.6
Hold WNS at FF                            +6.0         +6.1         +3.8
core_clk insertion at SS, largest                                   260.6
core_clk skew at SS / TT / FF, macros in                            60.3 / 43.0 / 34.5
Port registers from the mean, worst                                 13.9
Clock pin slew at typical                                           42.3
Global route overflow (tracks)                         1
Router violations                                                   0
Routed wire length (um, sign-off)                                   474,750
Cells (no fill or taps), SLVT share                                 54,574, 5.8%
Area of cells and macros (um2)                                      21,154 (54%)
========================================= ============ ============ ============

Before repair the tree left hold at -50.7 ps at SS and -31.9 ps at FF on 187 endpoints at FF (890 in route-01).
Repair after the tree inserted 869 hold buffers and repair after global routing 71, so the design has 942 hold buffers
against 3,931 with the old chain order at the new margin, and 54,574 cells against 54,933 in route-01. The hold
figures above are the flow's own, with 8 ps of hold uncertainty. After detailed routing hold at FF fell from +6.1 to
+3.8 ps on the extracted wires; the flow mends hold after detailed routing only where it misses, so it left
this.

The routed wire is 9.3% longer than in route-01 (434,241 um). Measured on the final placement, the links between
neighbours in the eight chains add up to 67,239 um in leaf order against 28,380 um in the placed order, so the
re-stitched chains account for nearly all of the rise: within a leaf the flops keep their placed order, in which they
lie interleaved with other leaves' flops. One further run took the flops of each leaf nearest first from the last one
linked. It cut those links to 57,757 um but the routed wire by only 1.5%, and setup at SS came out at +18.9 ps and
hold at FF at +1.5 ps in the flow, so it was not kept.

The SRAM clock chains lead their pin registers at slow, typical and fast by (after the tree):

.. code-block:: text

   u_calibrator.u_coefficients.u_gains   1 x BUFx4f_ASAP7_75t_L    32.2  26.7  24.0 ps
   u_calibrator.u_coefficients.u_model   3 x BUFx6f_ASAP7_75t_SL   37.8  26.0  19.4 ps
   u_calibrator.u_solve.u_sums           3 x BUFx12f_ASAP7_75t_L   41.5  26.7  18.4 ps
   u_integrator.u_bank0                  3 x BUFx6f_ASAP7_75t_L    34.5  26.9  22.6 ps
   u_integrator.u_bank1                  1 x BUFx4f_ASAP7_75t_SL   38.5  27.6  21.8 ps
   u_integrator.u_bank2                  3 x BUFx6f_ASAP7_75t_L    26.4  21.3  19.2 ps
   u_integrator.u_bank3                  4 x BUFx12f_ASAP7_75t_SL  37.8  23.9  15.7 ps
   u_integrator.u_store0                 1 x BUFx4f_ASAP7_75t_L    34.2  27.0  23.1 ps
   u_integrator.u_store1                 1 x BUFx4f_ASAP7_75t_L    33.0  26.2  22.6 ps

Four macros lead by less than the planned 20 ps at FF, and hold repair covers the rest there.

The project's own checks on this database passed: clock insertion and skew, SLVT share, the floorplan check on the
final DEF, a shift through all eight chains in their new order (1,813 or 1,814 flops on core_clk, 240 on cfg_clk),
the four-state run, and the two-instance comparison, whose port arcs agree within 0.78 ps at SS.

The picture ``acm_routed.png`` is of this run's final DEF.
