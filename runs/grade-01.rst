grade-01: release 2.0 laid out at 909 ps, setup met after routing at the first attempt
=====================================================================================

Release 2.0 is release 1.3's function laid out again from synthesis with ``core_clk`` at 909 ps, in release 1.3's
outline and pins. This run is the first layout of it, made with ``make release-2.0-layout THREADS=8`` from the
working tree of commit d42db18 (the flow to the ECO stage in ``build/acm_2_0_base/`` in 8 min 46 s, the spare edit,
ECO stage, fill, GDS, views and comparison in ``build/acm_2_0/`` in 5 min 2 s).

Where it started
----------------

Release 1.3's routed layout, timed with the 909 ps constraints (OpenROAD, its final DEF and SPEF, SS), misses by
57.7 ps on 178 endpoints: 40 in the integrator's lanes and banks, 65 in the gain product's two multipliers, 19 in
the solve's energy sum, 30 in the entry rounding and 24 elsewhere in the solve. The architecture's estimate was about
-50 ps.

Synthesis at 909 ps with the released settings reads a worst path of -49 ps with ideal clocks (a bank's
accumulate-before-write, ``queue_zero`` through a fan-out of 119 and a ripple of full adders), with 8.2% of cells
SLVT. Its note suggested more effort, which gave nothing (the high-effort build rated 4.2% worse and the medium one
stood). SLVT's leakage counts in synthesis as 4% of a cell's size, which kept SLVT off paths that needed it:

========================== ========= ========= ============================================
``leak_price``             SLVT      Worst     Note
========================== ========= ========= ============================================
0.04 (released)            8.2%      -49 ps    bank accumulate paths
0.02                       9.7%      -110 ps   a different draw of the adders
0.01 (kept)                13.4%     -8 ps     48,390 cells, 19,286 um2
0.0                        16.2%     -11 ps
========================== ========= ========= ============================================

Release 2.0 synthesizes with 0.01 (``SYNTH_FIGURES`` in ``eco/release_2_0/release.mk``).

Placement, tree and routing
---------------------------

The floorplan read release 1.3's die, core and 301 signal pins from ``eco/release_2_0/outline.def``; the pins of the
floorplan DEF equal release 1.3's, and the macros stand where release 1.3's do, since the core is the same. No macro
was moved, because no worst path asked for it.

================================== ======================================================= ==========
Stage (SS, func)                   Worst setup endpoint                                    Slack
================================== ======================================================= ==========
placement, ideal clocks            ``g_lane[2].u_lane.column_operand[9]``                  +36.1 ps
tree built, before repair          (propagated clocks, 66 endpoints short)                 -102.0 ps
tree stage, after repair           ``u_gain_product.u_product.u_imag.result[24]``          +20.9 ps
global route                                                                               +15.9 ps
detailed route                                                                             +24.5 ps
ECO stage (OpenROAD's extraction)                                                          +32.5 ps
final, after spares and fill                                                               +24.3 ps
================================== ======================================================= ==========

Global routing used 18.2% of the tracks with no overflow (7 gcell edges at their limit), detailed routing left 0
violations, and placement ran at 53% utilization. Hold at FF was +6.1 ps after the ECO stage, which added 24
buffers. The placed design held 51,461 cells, 11.8% of them SLVT; the tree stage's repair returned about half of
the SLVT cells and many LVT ones to slower flavors where slack allowed (3,103 SLVT and 25,920 RVT cells after it,
against 6,072 and 7,211 placed), so the final netlist has 5.6% SLVT, 47.9% LVT and 46.5% RVT.

The spare edit of release 1.2 at the grade's 19 um reach placed 81 islands (1,782 spares and 162 tie cells) and
routed their 162 tie nets with no router violation and no clock wire moved. The final layout holds 55,863 cells at
55% utilization with 479,093 um of routed wire on M2 to M7 (release 1.3: 484,396 um).

SRAM clock leads
----------------

The tree stage chose chains that lead each SRAM's pin registers by 20 to 40 ps at SS, but at FF the four SRAMs
hung from the trunk (model, sums, banks 2 and 3) lead by only 6.0 to 17.1 ps. The registers' tree is shorter than release 1.3's (insertion at SS 251.9 ps against
260.6 ps), so a far macro's chain from the trunk arrives close to the registers' mean, and closer at FF. A second run from the same
placement allowed LVT buffers alone in the SRAM chains (``sram_buffer_flavors``); it was worse (model 0.1 ps and
bank 3 1.6 ps at FF) and was not kept. A third, also from the same placement, widened the window to 28 to 55 ps
(``sram_lead_low`` and ``sram_lead_high``): after the tree stage it raised most leads at FF (banks 0, 1 and the
stores to 29 to 37 ps, bank 3 to 11.1 ps) but left the model macro at 5.9 ps, whose chain already starts on the net
below the root, so it was not kept either. On the final layout the clock tree check reads leads at FF of 13.6 ps
(model), 16.8 ps (bank 3) and 18.8 ps (bank 0), and 21.5 to 25.5 ps at the others. Hold into those macros is met
by the tree stage's hold repair and the ECO stage (+6.1 ps at FF), and sign-off judges it.

Not run here: sign-off, which follows in its own record.

The routed layout, drawn by ``flow/picture.tcl`` (``make release-2.0-picture``) from this run's final DEF: the same
macro places as release 1.3, the stream corridor between the south and north pairs, and the pins of release 1.3.

.. image:: acm_2_0_routed.png
   :width: 300
