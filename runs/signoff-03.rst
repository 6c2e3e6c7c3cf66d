signoff-03: the first ``make signoff`` from a clean clone
========================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit 4c27304, with an empty build folder and an
empty ``HOME``. It built synthesis to GDS (the layout of route-02), the SRAM views without power groups, the hand-off
views at SS, TT and FF, the two-instance comparison, the project's own checks with their failing cases, and then the
whole sign-off run, in 56 minutes. Every stage before the sign-off run passed. Its verdict:

.. code-block:: text

   SIGNOFF FAIL acm (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, antenna,
   rebuilt, levels

The record check compares the run's main figures with runs/signoff.csv, which still held those of signoff-01:

.. code-block:: text

   fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
   fail wire_length_um: 4.7475e+05, recorded as 4.3424e+05 (within 8.68e+03)

The wire length rose by 9.3% from route-01. Nearly all of the rise is in the re-stitched scan chains (route-02).
The sign-off run was then repeated on the same build with ``--record`` (37 minutes, 8 jobs), which wrote its figures
to runs/signoff.csv. They equal those of the first run, and its verdict is:

.. code-block:: text

   SIGNOFF OPEN acm (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels,
   record

Every other check passed as in the first run. From the report:

.. code-block:: text

   setup/func/SS   0.041567 ns (at least 0), ...g_b_digit[0].partial[5] to ...u_gain_product.u_product.u_real.result[40]
   hold/func/FF    0.002255 ns (at least 0), u_calibrator.u_coefficients.u_gains.write_data_q[42] to .../u_macro/wd_in[42]
   hold/func/SS    0.017743 ns (at least 0), ...u_model_product.u_real.result[23] to ...u_gain_product.operand_real[23]
   port_skew/func/SS/core_clk  0.013479 ns (at most 0.05), 0 of 217 port registers over
   slew/func/TT    36.559 ps (at most 60), 0 of 12937 pins over
   power total     31.38 mW on the run test=workload, mode func, corner TT
   drop/VDD        0.394 % (at most 2), 2.76 mV
   drop/VSS        0.44829 % (at most 2), 3.14 mV
   lines           99.378 % (at least 90), 1118 of 1125 covered
   branches        99 % (at least 90), 495 of 500 covered
   faults          6 of 6 items passed (each patch caught by the bench)
   gatesim         24 of 24 items passed
   mutants         25 of 30 caught (83.3%, at least 85), the five survivors of signoff/pending
   figures: synth_cells=48052 die_area_um2=40145 cell_area_um2=9046.2 wire_length_um=4.7475e+05 power_mw=31.377
            setup_slack_ns=0.041567 hold_slack_ns=0.002255 timed_endpoints=54670

Hold at FF now passes by 2.3 ps (0.5 ps in signoff-01), at the gains SRAM's write data pin, whose timing view is
typical only. The same five mutants survive as in signoff-01.
