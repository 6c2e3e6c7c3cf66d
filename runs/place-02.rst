place-02: placement after the calibrator shares its multiplier
================================================================

The calibrator now uses one 25 x 16 complex multiplier for the solve's two gain products and for both products of the
correction, and the solve takes one entry every two cycles. Run on commit 0f7f654 at eight lanes with 8 threads,
synthesis through placement in 42 s.

============================= ========== ==========
Figure                        place-01   place-02
============================= ========== ==========
Synthesized cells             62,960     47,850
Registers                     14,527     12,936
Placed cells                  67,282     51,038
SLVT share                    8.9%       6.3%
Die (um)                      178.5x250  169.3x237
Utilization                   53.1%      52.9%
Worst setup slack (ps)        +19.8      +29.5
Global route overflow         2          7
============================= ========== ==========

The worst endpoints are the shared multiplier's result and partial-product registers. From the placement report:

.. code-block:: text

   u_calibrator.u_gain_product.u_product.u_imag.result[36]  941.27  911.77  29.50 (MET)
   u_calibrator.u_gain_product.u_product.u_imag.result[35]  929.86  893.32  36.54 (MET)
   u_calibrator.u_gain_product.u_product.u_real.result[28]  947.19  907.50  39.69 (MET)
   u_integrator.g_lane[0].u_lane.real_sum[19]               942.03  874.33  67.71 (MET)

The floorplan check passed every item: utilization 52.9%, outline ratio 1.400, no cell in a macro halo, 301 ports
on their edges, 69 stream bits on matched M6 tracks, four macro pairs facing their channels, chains of 1,813 or
1,814 flops on core_clk and 240 on cfg_clk, nothing above M7.

Eight lanes give the 51,038 placed cells nearest the planned 50,000, so LANES stays at 8. Hold, clock tree and routing
were not run here.
