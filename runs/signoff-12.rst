signoff-12: release 2.0's first sign-off run, every layout check passed, the bench's overrun run open
=====================================================================================================

``signoff run signoff/acm_2_0.toml -j 8 --record`` ran on the layout of run grade-01, from the working tree of commit
d42db18, alone on the machine, in 38 minutes (08:20 to 08:58). A first start a few minutes earlier was stopped,
because the SRAM views without power, which the project's own checks write, did not stand yet; ``make signoff-2.0``
writes them before its sign-off run.

.. code-block:: text

   SIGNOFF FAIL acm_2_0 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, faults;
   not applicable: antenna, rebuilt, levels, record

Every failure comes from one run of the locked bench. Its overrun run fails at 909 ps on its planned case:

.. code-block:: text

   BENCH ERROR overrun at 147220.237 ns, core cycle 161780: the planned case did not arise: solves requested as the
   integration ends, taken and then refused

The run's eight trials of a solve requested as an integration ends are timed for a ``core_clk`` of ten ``cfg_clk``
cycles. At 909 ps every trial's solve reaches the core after the integration has ended and is taken, as the
specification requires, so the refusal that the run plans never arises. Its four later errors (a readout's STATUS,
missing beats and two unexpected ``res_valid`` beats) follow because the bench's wait for busy to fall stops once an
error is counted. The same run on the same sources fails in the same way at 0.8, 0.95, 0.98, 1.02 and 1.1 ns and
passes at 1.0 and 1.05 ns, and the release 1.3 sign-off runs it at 1.0 ns. The RTL, the synthesized netlist and the
final netlist fail alike (bench, gatesim from three random starts and all ones). Coverage and mutants need every run
to pass and report an error. The fault ``block_dropped_while_lanes_busy`` is caught in the overrun run, whose first
error then comes at 52,928 ns (``block handed over after waiting for the lanes``), but that run fails without the
fault too, so no item goes from pass to fail; the rule of ``make release-2.0-bench``, which requires the overrun run
to fail first on its planned case, fails on a copy of the sources with that fault (the rule's simulation, run on such
a copy, failed first at 52,928 ns).

These items are listed in ``tb/pending``, which the locked list allows while a speed change is open. A second run,
``--only bench,coverage,mutants,gatesim,faults`` into its own folder, read them as open. A third, the whole run on
the same layout from commit 102c0d7 with nothing uncommitted (09:42 to 10:23), ended

.. code-block:: text

   SIGNOFF OPEN acm_2_0 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, faults;
   not applicable: antenna, rebuilt, levels

with its record check passing 18 of 18 figures against the rows that the first run wrote.

What passed
-----------

.. code-block:: text

   goals     sample_cycles_over_ideal 0, die_area_um2 40145 (at most 40150), period_core_clk_ns 0.909 (at most 0.909)
   frozen    ports, pins, pin_order, outline: 0 changes each, against release 1.3's final DEF
   slack     setup/func/SS +32.7 ps; TT +105.7; FF +137.3; hold/func/FF +6.1 ps, SS +17.8, TT +10.8
   clocks    port_skew/func/SS/core_clk 7.0 ps (at most 45.45)
   ir        drop/VDD 0.483 %, drop/VSS 0.507 % (at most 2)
   power     31.63 mW, of which 26.01 mW the SRAMs' stated power, 1.78 mW clock, 0.09 mW leakage
   equiv     6 of 6 items passed, against the synthesis of the release 2.0 sources at 909 ps
   faults    5 of 6 caught (the sixth as above)

Port slack of each group, from ``make port-slack`` on this run's layout, parasitics and libraries (func, ps):

============== ============== ============== ============== ==============
Group          Setup at SS    Hold at SS     Setup at FF    Hold at FF
============== ============== ============== ============== ==============
stream_in      +40.8          +57.8          +137.3         +12.3
stream_out     +102.2         +92.7          +164.2         +46.7
res_in         +156.8         +68.6          +285.9         +22.3
res_out        +160.2         +110.2         +276.8         +52.5
reg_in         +5,173.7       +21.5          +5,598.8       +9.5
reg_out        +5,656.5       +139.6         +5,822.8       +66.5
scan_in        +304.1         +33.7          +411.0         +7.2
scan_out       +217.7         +119.3         +380.2         +56.1
============== ============== ============== ============== ==============

The stream input uses 188 ps of its 229 ps inside the block, the stream output 127 ps and the result port 272 ps of
429 ps. The run wrote release 2.0's 16 figures to ``runs/signoff.csv`` (``--record``), so its record check had
nothing to compare.

Not run: ``make signoff`` with release 2.0 from a clean clone, which is the release run.
