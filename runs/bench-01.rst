bench-01: the solve trials placed against core_clk
==================================================

Release 2.0's layout met every layout, timing, power and equivalence check at 909 ps, but the locked bench's
overrun run could not reach its planned case of a solve requested as an integration ends (signoff-12, signoff-13,
design review R26). The run wrote COMMAND on the first ``cfg_clk`` falling edge after a fixed core cycle, 16 cycles
past SPAN after the trial's block, and ended the block one core cycle later in each of eight trials. The request
takes about two ``cfg_clk`` cycles to reach the core, so its latency counted in core cycles grows with the ratio of
the clocks, and the wait for a ``cfg_clk`` edge adds up to one ``cfg_clk`` period that changes from trial to trial
wherever the ratio is not a whole number. At 1.0 ns against 4 ns both happen to fit. At 909 ps every request reached
the core after the integration had ended and all eight solves were taken.

Fix
---

``eco/release_2_0_1/bench.patch`` changes the testbench alone and is applied after the release 1.3 patch to the
copy of the release 2.0 sources (``make release-2.0.1-tree``, which fails if the patch touches anything outside
``tb/`` or leaves the RTL or model different from release 2.0's).

- ``acm_tb`` drives both clocks in whole ps from ``period_ps`` and ``low_ps`` in the bench package, low phase
  first, with ``cfg_clk`` starting ``CFG_OFFSET_PS`` (237 ps) later. At 909 ps the core clock is 455 ps low and
  454 ps high, so its period is exactly 909 ps. Before, each half period of 454.5 ps was left to the simulator's
  rounding to 1 ps. The other periods run are whole in both halves and are unchanged.
- Each trial computes, from the two periods and the offset, the ``cfg_clk`` falling edge for the write, the
  ``cfg_clk`` rising edge on which the register port raises its request (the second after ``reg_req``), and the
  first ``core_clk`` rising edge after it, where the core's synchronizer samples the request. An edge whose request
  would rise within a quarter core period of a ``core_clk`` rising edge is skipped for the next one. The block is
  then placed so that the core samples the request ``SOLVE_LEAD`` (25) cycles past SPAN after the block in the
  first trial and one cycle earlier in each later trial, down to 18.
- The clock generator keeps the time of the last ``cfg_clk`` falling edge in ps, set before it drives the edge, and
  the trial waits on it for the edge before the write. The bench fails if that edge, or the count of core cycles at
  it, is not where the computation put it. A first version read the time from ``$realtime`` in a package function;
  sign-off's simulator returned whole ns there, so each write came one ``cfg_clk`` period late and every trial
  failed this check in a trial sign-off run. The time kept by the generator replaced it.

Every assertion of the run stays: the first trial taken, the last refused, exactly one change, and with the probes
exactly one solve taken in the core's first idle cycle. The core samples the request 22 cycles past SPAN in that
cycle, so trials 0 to 3 are taken and 4 to 7 refused, at every setting below.

Results
-------

At commit d562fa9, in the build folder of a working checkout, with the team's simulator (``tools/README.rst``):

``make release-2.0.1-bench``: the twelve runs on the release 2.0.1 sources at 909 ps and on the same sources at
1.0 ns (the release 1.3 sources with the bench patch, since release 2.0's copy changes no source), each with and
without the probes into the core, 48 of 48 passed. Then the bad input:

.. code-block:: text

   first_idle_refused at 0.909 ns: failed as it should, the planned case did not arise: a solve taken in the core's first idle cycle
   first_idle_refused at 1.0 ns: failed as it should, the planned case did not arise: a solve taken in the core's first idle cycle

``tests/cases/solve_refused_first_idle.patch`` makes the core refuse a solve in its first idle cycle and take it from
the second. Applied to a scratch copy, it gives trials 0 to 2 taken and 3 to 7 refused, so the outcome still changes
once, and the probes' check fails at both periods.

``make release-2.0.1-sweep`` and ``make release-2.0-sweep`` ran the whole bench with the probes over four
``core_clk`` and two ``cfg_clk`` periods, each of the twelve runs at its own seed and at that seed plus 10 (24 runs a
setting), in under a minute each:

=========== =========== ================================ ================================
core_clk    cfg_clk     Release 2.0.1 bench              Locked bench (release 2.0)
=========== =========== ================================ ================================
0.8 ns      4 ns        24 of 24                         22 of 24, overrun fails
0.8 ns      10 ns       24 of 24                         22 of 24, overrun fails
0.909 ns    4 ns        24 of 24                         22 of 24, overrun fails
0.909 ns    10 ns       24 of 24                         22 of 24, overrun fails
1.0 ns      4 ns        24 of 24                         24 of 24
1.0 ns      10 ns       24 of 24                         22 of 24, overrun fails
1.25 ns     4 ns        24 of 24                         24 of 24
1.25 ns     10 ns       24 of 24                         22 of 24, overrun fails
=========== =========== ================================ ================================

Every failure of the locked bench is the overrun run's first error, "the planned case did not arise: solves
requested as the integration ends, taken and then refused". No other run of either bench failed at any setting, so
no other run depends on the ratio, and the sweep found no fault of the design. ``make release-2.0-bench``, which
requires the locked overrun run to fail at 909 ps on that case, still passes as it did in signoff-13.

The same 192 runs of the patched bench, with the probes, were also run by hand in Verilator, which sign-off's bench
uses, from a binary built with sign-off's options: 192 of 192 passed, and so did the twelve runs without the probes
at 909 ps and at 1.0 ns.

The placement check was seen to fail once by hand: with the core clock's high phase one ps longer in a scratch copy
of ``acm_tb`` alone, the first trial failed with "solve trial 0: clock edges not where placed (cfg_clk fall at
90568237 ps, core cycle 99525, expected 90568237 ps and 99635)". This case is not in a make target. Moving the
``cfg_clk`` start in the same way is not seen by the check. A 100 ps shift keeps every request in its computed core
cycle, since each lies at least a quarter period (227 ps) from a core clock edge, and a 400 ps shift also passed.

Not covered
-----------

- Without the probes, the bench sees the bad input's core as correct, because the outcome still changes once. The
  probes run in ``make release-2.0.1-bench`` and CI, not in sign-off's bench, which may hold no reference into the
  design.
- The placement relies on the register port raising its request on the second ``cfg_clk`` rising edge after
  ``reg_req``. The interface leaves that latency free. If it changed, every trial would move by one ``cfg_clk``
  period and the run would fail, not pass.
- The sweep runs RTL only. The gate-level runs at 909 ps are sign-off's (synthesized and final netlists).
