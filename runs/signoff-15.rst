signoff-15: every release signed off again with the mended placement gate
=========================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit da03fb2 with an empty build folder and an
empty ``HOME``, in 123 minutes (02:41:38 to 04:44:20, 7,362 s), and ended with exit status 0. Commit da03fb2 mends the
placement stage's gate on unconstrained endpoints, which matched the timer's message in upper case only and so could
never fail, and makes every other gate of the flow and of the release edits that reads a tool message match it
without regard to case. The run follows the order of signoff-14. For its first 15 minutes a CI check of the same
commit (below) ran beside it.

.. code-block:: text

   SIGNOFF PASS acm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS acm_1_1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS acm_1_2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS acm_1_3: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS acm_2_0_1: 31 passed; not applicable: antenna, rebuilt, levels

The mended gate passed both placements that the run makes, release 1.0's and release 2.0's: the timer reported no
unconstrained endpoint, and ``reports/unconstrained.txt`` of ``build/acm`` and ``build/acm_2_0_base`` is empty. The
other releases are edits of these layouts and are not placed again. The mend changes no cell or wire, and the
layouts came out as before:

- each record check passed 18 of 18, with every figure at its recorded digits, release 2.0.1's power at TT
  31.632 mW against release 2.0's recorded 31.627 mW as in signoff-14;
- ``make release-table`` printed the table of release 1.3 against release 2.0.1 line for line as in signoff-14
  (``diff``: no difference), so the README's figures stand;
- the pictures drawn by the run have the same pixels as ``runs/acm_1_3_routed.png``, ``runs/acm_2_0_routed.png`` and
  ``runs/acm_1_2_spares.png`` (ImageMagick's compare, 0 pixels differ).

The project's own failing cases printed 28 lines "failed as it should", as in signoff-14, the bad input of release
2.0.1's bench among them, and every own check passed.

The placement stage's failing case, ``tests/cases/place_unconstrained_endpoint.tcl``, is not part of ``make signoff``;
CI runs it on release 2.0's floorplan (``make release-2.0-place-cases``). In the CI check below the stage ended with
a non-zero status and the line ``FAIL unconstrained endpoints: 1, res_last (reports/unconstrained.txt)``. Before
commit da03fb2, on release 1.0's floorplan in a development build, the same check was run against a scratch copy of
the stage with the old match put back (``make check-place-cases PLACE_SCRIPT=`` that copy): the stage passed the case
and the check failed with "the placement stage passed a broken input".

CI check
--------

``.ci/run`` on a clean clone of da03fb2 with an empty ``HOME`` and ``THREADS=6`` passed 14 of 14 steps in 894 s
(14 min 54 s), beside the first 15 minutes of this run. The new step ``place-cases-2.0`` took 23 s.

Time and memory
---------------

Times are read from the run's files, so the phases are approximate.

================================================ ===================== ============
Phase                                            Time                  Minutes
================================================ ===================== ============
release 1.0 to its ECO stage; release 2.0.1 tree 02:42 to 02:49        7
layouts of releases 1.1 to 2.0, views, checks    02:49 to 03:06        17
release 1.0's sign-off run (five checks)         03:03 to 03:42        39
releases 1.1 and 1.2 sign-off runs (five each)   03:11 to 03:55        44
release 1.3's and release 2.0.1's sign-off runs  04:01 to 04:38        37
port slack of 1.3 and 2.0.1, their failing cases 04:38 to 04:44        6
================================================ ===================== ============

Used memory (total less available, sampled every 5 s from ``/proc/meminfo``) peaked at 42.5 GB at 03:15:31, with the
sign-off runs of releases 1.0, 1.1 and 1.2 side by side, after the CI check had ended; signoff-14 read 37.4 GB at
most in the same phase. The run took 35 minutes less than signoff-14, whose release 1.0 sign-off run shared the
machine with a trial sign-off run.

Not run: the bench sweep (``make release-2.0.1-sweep``), kept out of sign-off and recorded in run bench-01; antennas,
for which the kit has no rules.
