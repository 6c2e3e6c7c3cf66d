signoff-07: release 1.0 after the constraint clean-up, SIGNOFF PASS
===================================================================

The functional SDC held ``scan_en`` at 0 only unless a layout step set ``::scan_enable_free``, and its comment said
that one did. No step ever set it, so the branch was removed and ``set_case_analysis 0`` now stands alone (commit
28a9a05). Synthesis and every layout step read that SDC, so ``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh
clone of commit 28a9a05 with an empty build folder and an empty ``HOME`` to show that nothing moved. It took 69
minutes and gave:

.. code-block:: text

   SIGNOFF PASS acm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   record    18 of 18 items passed

Sign-off's record check holds the main figures to ``runs/signoff.csv``, which came from signoff-06. Every figure in
the report equals signoff-06's: setup +41.6 ps at SS, hold +6.1 ps at FF, 54,733 cells, die 40,145 um2, 474,836 um of
wire, 31.38 mW, IR drop 0.448% on VSS, port skew 13.5 ps. The two-instance comparison (0.78, 0.54 and 0.36 ps), the
project's own checks with their failing cases, and the port slack of every group also gave signoff-06's figures.
