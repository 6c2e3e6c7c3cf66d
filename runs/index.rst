Runs
====

Each row is one run of the flow from a clean build folder. WNS and TNS are setup at the SS corner in the func mode,
with 5% derates and 30 ps of uncertainty. Before the clock tree, clocks are ideal and hold is not judged. Overflow is
the global route's count of gcell edges short of tracks. A record of each run that decided something sits beside
this table. A change to rtl/ after the RTL freeze has a record of its own: rtl-01.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells (placed)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, cells and macros)
     - Record
   * - place-01
     - 1424c06
     - placement
     - 67,282
     - +19.8
     - 0
     - not judged
     - 2
     - not run
     - 23,382
     - place-01.rst
   * - place-02
     - 0f7f654
     - placement
     - 51,038
     - +29.5
     - 0
     - not judged
     - 7
     - not run
     - 20,778
     - place-02.rst
   * - route-01
     - 03113bc
     - GDS
     - 54,933
     - +34.1
     - 0
     - +2.1 (FF)
     - 2
     - 0 router, sign-off drc pass
     - 21,195
     - route-01.rst
   * - signoff-01
     - 03113bc
     - sign-off of route-01
     - 54,933
     - +42.7
     - 0
     - +0.5 (FF)
     - 2
     - sign-off drc pass
     - 21,195
     - signoff-01.rst
   * - signoff-02
     - 03113bc
     - gate-level simulation, power and IR of route-01
     - 54,933
     - not rerun
     - not rerun
     - not rerun
     - 2
     - not rerun
     - 21,195
     - signoff-02.rst
   * - route-02
     - 4c27304
     - GDS
     - 54,574
     - +32.6
     - 0
     - +3.8 (FF)
     - 1
     - 0 router
     - 21,154
     - route-02.rst
   * - signoff-03
     - 4c27304
     - make signoff from a clean clone, layout of route-02
     - 54,574
     - +41.6
     - 0
     - +2.3 (FF)
     - 1
     - sign-off drc pass
     - 21,154
     - signoff-03.rst
   * - signoff-04
     - 19670a6
     - make signoff from a clean clone, layout of route-02: SIGNOFF PASS
     - 54,574
     - +41.6
     - 0
     - +2.3 (FF)
     - 1
     - sign-off drc pass
     - 21,154
     - signoff-04.rst
   * - route-03
     - b17583f
     - global route and detailed route, scan chains by location: not kept
     - 54,360
     - +13.3
     - 0
     - +3.5 (FF)
     - 3
     - 0 router
     - not measured
     - route-03.rst
   * - eco-01
     - 7866673
     - ECO stage on the routed database of route-02's flow
     - 54,733
     - +40.8 (sign-off's extraction)
     - 0
     - +6.1 (FF, sign-off's extraction)
     - 1
     - 0 router
     - 21,165
     - eco-01.rst
   * - signoff-05
     - 7866673
     - make signoff from a clean clone, with the ECO stage: SIGNOFF PASS
     - 54,733
     - +41.6
     - 0
     - +6.1 (FF)
     - 1
     - sign-off drc pass
     - 21,165
     - signoff-05.rst
   * - signoff-06
     - 40d05b5
     - make signoff from a clean clone of release 1.0: SIGNOFF PASS
     - 54,733
     - +41.6
     - 0
     - +6.1 (FF)
     - 1
     - sign-off drc pass
     - 21,165
     - signoff-06.rst
   * - signoff-07
     - 28a9a05
     - make signoff from a clean clone after the functional SDC's clean-up: SIGNOFF PASS, record unchanged
     - 54,733
     - +41.6
     - 0
     - +6.1 (FF)
     - 1
     - sign-off drc pass
     - 21,165
     - signoff-07.rst
   * - eco-02
     - f535084
     - release 1.1 edit on release 1.0's ECO database, then the ECO stage and finish (third version of the edit)
     - 55,199
     - +40.8 (sign-off's extraction)
     - 0
     - +6.1 (FF, sign-off's extraction)
     - not run
     - 0 router
     - 21,219
     - eco-02.rst
   * - signoff-08
     - 9b025be
     - make signoff from a clean clone of release 1.1: SIGNOFF PASS for release 1.0 and for release 1.1
     - 55,199
     - +41.6
     - 0
     - +6.1 (FF)
     - not run
     - sign-off drc pass
     - 21,219
     - signoff-08.rst
   * - eco-03
     - 64280d8
     - release 1.2 spare edit on release 1.1's ECO database from signoff-08's build, then the ECO stage, finish, the
       checks and a sign-off run of release 1.2 with ``--record`` (SIGNOFF PASS)
     - 56,447
     - +41.6
     - 0
     - +6.1 (FF)
     - not run
     - sign-off drc pass
     - 21,372
     - eco-03.rst
   * - signoff-09
     - 7d3cfce
     - make signoff from a clean clone of release 1.2: SIGNOFF PASS for releases 1.0, 1.1 and 1.2
     - 56,447
     - +41.6
     - 0
     - +6.1 (FF)
     - not run
     - sign-off drc pass
     - 21,372
     - signoff-09.rst
   * - eco-04
     - 49cb5ac
     - release 1.3 metal-only edit on release 1.2's final database, finish without fill, views, comparison, mask list,
       spare check, own checks and failing cases, and a sign-off run of release 1.3 with ``--record`` (SIGNOFF PASS)
     - 56,447
     - +41.6
     - 0
     - +6.1 (FF)
     - not run
     - sign-off drc pass
     - 21,372
     - eco-04.rst
   * - signoff-10
     - 876d9ff
     - make signoff from a clean clone of release 1.3: SIGNOFF PASS for releases 1.0, 1.1, 1.2 and 1.3
     - 56,447
     - +41.6
     - 0
     - +6.1 (FF)
     - not run
     - sign-off drc pass
     - 21,372
     - signoff-10.rst
   * - signoff-11
     - e8b8e3c
     - make signoff from a clean clone, at most three sign-off runs side by side: SIGNOFF PASS for releases 1.0 to
       1.3 in 184 minutes, 42.6 GB at most
     - 56,447
     - +41.6
     - 0
     - +6.1 (FF)
     - not run
     - sign-off drc pass
     - 21,372
     - signoff-11.rst
   * - grade-01
     - d42db18
     - release 2.0 at 909 ps, from synthesis to GDS, views and own checks
     - 55,863
     - +24.3
     - 0
     - +5.8 (FF)
     - 0
     - 0 router violations
     - 21,406
     - grade-01.rst
   * - signoff-12
     - d42db18
     - release 2.0's sign-off run: SIGNOFF FAIL, every failure on the bench's overrun run, then open under
       tb/pending
     - 55,863
     - +32.7
     - 0
     - +6.1 (FF)
     - 0
     - sign-off drc pass
     - 21,406
     - signoff-12.rst
   * - signoff-13
     - 714b135
     - the release run of release 2.0: make signoff from a clean clone, five releases, SIGNOFF PASS for 1.0 to 1.3
       and SIGNOFF OPEN for 2.0 (the bench's overrun run), 140 minutes
     - 55,863
     - +32.7
     - 0
     - +6.1 (FF)
     - 0
     - sign-off drc pass
     - 21,406
     - signoff-13.rst
   * - bench-01
     - d562fa9
     - release 2.0.1 bench patch: the twelve runs at 909 ps and 1.0 ns with and without probes (48 of 48), the bad
       input failing the probes' check at both periods, and the sweep over four core and two register clock periods
       (192 of 192; the locked bench 180 of 192)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - bench-01.rst
   * - signoff-14
     - 972f87d
     - the release run of release 2.0.1: make signoff from a clean clone, releases 1.0 to 1.3 and release 2.0's layout,
       SIGNOFF PASS for 1.0 to 1.3 and 2.0.1 (release 2.0's layout with the bench patch), 158 minutes
     - 55,863
     - +32.7
     - 0
     - +6.1 (FF)
     - 0
     - sign-off drc pass
     - 21,406
     - signoff-14.rst
   * - signoff-15
     - da03fb2
     - make signoff from a clean clone with the mended placement gate: SIGNOFF PASS for 1.0 to 1.3 and 2.0.1, every
       recorded figure and the release table as in signoff-14, no unconstrained endpoint, 123 minutes
     - 55,863
     - +32.7
     - 0
     - +6.1 (FF)
     - 0
     - sign-off drc pass
     - 21,406
     - signoff-15.rst
