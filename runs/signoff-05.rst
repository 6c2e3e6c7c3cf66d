signoff-05: SIGNOFF PASS with the ECO stage
===========================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit 7866673, with an empty build folder and an
empty ``HOME``, in 56 minutes. Against signoff-04 (commit 19670a6) the commit adds:

* the ECO stage between routing and finish, which repairs hold to 6 ps at every corner on sign-off's extraction
  (runs/eco-01.rst), while routing no longer mends hold itself;
* the die-area goal of the frozen outline in the locked limits (at most 40,150 um²);
* four directed cross-entry readouts in the run extremes, for the review finding on the readout's part exchange;
* the shift mode's SDC among the hand-off views.

RTL, constraints, and the flow up to routing are those of route-02, and the route stage gave route-02's figures
again. Its verdict:

.. code-block:: text

   SIGNOFF PASS acm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Before the sign-off run, the hand-off views, the two-instance comparison (within 0.78, 0.54 and 0.36 ps at SS, TT and
FF), the clock tree, SLVT share, final floorplan, scan shift and four-state checks passed, and each failing case of
the project's own checks failed as it should, the new ECO clock case among them.

From the report:

.. code-block:: text

   slack     setup/func/SS   0.041567 ns, gain product partial[5] to result[40]
   slack     hold/func/FF    0.006117 ns, lane 2 product_qi[8] to the sequencer's odd_entry[16]/SI
   slack     hold/func/SS    0.020721 ns;  hold/func/TT 0.010939 ns
   clocks    port_skew/func/SS/core_clk  0.01348 ns (at most 0.05), 217 port registers
   power     total           31.38 mW on the run test=workload, mode func, corner TT
   ir        drop/VDD 0.394 %, drop/VSS 0.44829 % (at most 2)
   mutants   all 26 of 30 caught, control 15 of 20 caught
   coverage  lines 1118 of 1125, branches 495 of 500
   goals     2 of 2 items passed (die_area_um2 40145 at most 40150)
   record    18 of 18 items passed
   figures: synth_cells=48052 die_area_um2=40145 cell_area_um2=9057.8 wire_length_um=4.7484e+05 power_mw=31.377
            setup_slack_ns=0.041567 hold_slack_ns=0.006117 placed_cells=54733 timed_endpoints=54670

What changed against signoff-04:

======================================== ================== ==================
Figure                                   signoff-04         signoff-05
======================================== ================== ==================
Hold at FF (worst)                       +2.3 ps            +6.1 ps
Hold at SS / TT                          +17.7 / +9.7 ps    +20.7 / +10.9 ps
Setup at SS                              +41.6 ps           +41.6 ps
Placed cells                             54,574             54,733
Cell area (um²)                          9,046.2            9,057.8
Routed wire (um)                         474,753            474,836
Power at TT (mW)                         31.38              31.38
IR drop VDD / VSS                        0.394 / 0.448%     0.394 / 0.448%
Port registers from the mean at SS       13.5 ps            13.5 ps
Mutants all / control                    26 of 30, 15 of 20 26 of 30, 15 of 20
======================================== ================== ==================

The worst hold at FF is no longer the gains SRAM's write data, whose path now has at least 6 ps, but a scan shift
path between two flops of the lane and the sequencer. The same four mutants survive over all modules as in
signoff-04. The five control survivors are listed by the report with their lines.

Worst slack of each port group, timed by ``scripts/port_slack.tcl`` on this run's layout, parasitics and libraries
and checked against sign-off's per-endpoint report where that gives the group's worst exactly (outputs, the stream
capture and the first flops of the chains). In ps:

.. list-table::
   :header-rows: 1

   * - Port group
     - func setup SS
     - func hold SS
     - func hold FF
     - shift setup SS
     - shift hold SS
     - shift hold FF
   * - ``stream_in_*``
     - +125.9
     - +57.0
     - +13.3
     - +5775.9
     - +57.0
     - +13.3
   * - ``stream_out_*``
     - +179.8
     - +82.0
     - +42.2
     - +5829.8
     - +82.0
     - +42.2
   * - ``res_ready``
     - +281.8
     - +24.0
     - +6.5
     - +5731.8
     - +24.0
     - +6.5
   * - ``res_data``, ``res_valid``, ``res_last``
     - +173.6
     - +96.3
     - +47.2
     - +5623.6
     - +96.3
     - +47.2
   * - ``reg_*`` inputs
     - +5181.1
     - +30.9
     - +12.2
     - +5181.1
     - +30.9
     - +12.2
   * - ``reg_ack``, ``reg_rdata``
     - +5675.4
     - +111.4
     - +53.5
     - +5675.4
     - +111.4
     - +53.5
   * - ``scan_in``
     - +379.2
     - +31.9
     - +12.3
     - +5779.2
     - +31.9
     - +12.3
   * - ``scan_out``
     - +319.7
     - +100.4
     - +49.1
     - +5719.7
     - +100.4
     - +49.1

The shift mode's setup figures are large because both clocks run at 100 MHz there, and its hold figures equal the
func mode's, since hold does not depend on the period.

The report's notes say what its checks left out: equivalence and the rtl check compared with ``scan_en`` at 0 only and
without the scan outputs, and the rtl check settled 1,062 of its 40,166 compare points on 20,000 random cycles rather
than by proof; the crossings check did not search the shift mode; the DRC deck ran on 82 of the die's 408 windows;
the power leaves out glitches and takes the SRAMs' power as stated; the paths through the SRAMs rest on their
typical-only views. The hold figures for signoff-04 at SS and TT come from a sign-off run of the slack check alone on
route-02's layout, rebuilt on this machine with the same figures, since signoff-04's record gave only the worst
hold.
