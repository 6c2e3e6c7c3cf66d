signoff-06: release 1.0, SIGNOFF PASS
=====================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit 40d05b5, the release commit (tag ``v1.0``),
with an empty build folder and an empty ``HOME``, in 65 minutes (3,915 s). The commit differs from that of signoff-05
in the documents, the run records and the picture, and in one step that ``make signoff`` now runs after sign-off: the
worst slack of each port group on the sign-off run's layout (``make port-slack``). Its verdict:

.. code-block:: text

   SIGNOFF PASS acm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Before the sign-off run, the hand-off views (with ``acm_func.sdc`` and ``acm_shift.sdc``), the two-instance
comparison (within 0.78, 0.54 and 0.36 ps at SS, TT and FF), the clock tree, SLVT share, final floorplan, scan shift
and four-state checks passed, and each failing case of the project's own checks failed as it should. After it, the
port slack of every group passed its comparison with sign-off's report, and its failing case failed.

From the report:

.. code-block:: text

   slack     setup/func/SS   0.041567 ns;  hold/func/FF 0.006117 ns;  hold/func/SS 0.020721 ns
   clocks    port_skew/func/SS/core_clk  0.01348 ns (at most 0.05)
   power     total           31.38 mW on the run test=workload, mode func, corner TT
   ir        drop/VDD 0.394 %, drop/VSS 0.44829 % (at most 2)
   mutants   all 26 of 30 caught, control 15 of 20 caught
   coverage  lines 1118 of 1125, branches 495 of 500
   goals     2 of 2 items passed
   record    18 of 18 items passed
   figures: bench_sample_cycles=257 bench_lanes=8 synth_cells=48052 die_area_um2=40145 core_area_um2=39272
            cell_area_um2=9057.8 wire_length_um=4.7484e+05 power_mw=31.377 period_ns=1 setup_slack_ns=0.041567
            hold_slack_ns=0.006117 timed_endpoints=54670

Every figure, the port slack of each group included, equals that of signoff-05, so the layout was rebuilt exactly
from the committed files. The clock tree check gave 260.6 ps of insertion and 60.3 ps of skew at SS, 34.5 ps at FF.
