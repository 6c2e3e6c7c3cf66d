eco-01: the ECO stage on the routed database
============================================

Routing used to mend hold on the extracted wires only where it missed, so the 6 ps of margin that routing aims at
fell to +3.8 ps in the flow and +2.3 ps in sign-off, at FF on the gains SRAM's write data (route-02, signoff-04). The
new ECO stage (``flow/eco.tcl``, ``make eco``) sits between routing and finish. It reads the routed database, repairs
hold up to 6 ps at every corner wherever it falls short and setup where it misses, routes again only the nets it
touched, and fails on a new router violation, on negative slack and on any change to the clock tree. This run is
the stage as it ran inside signoff-05, a ``make signoff`` from a clean clone of commit 7866673 with 8 threads; the
same stage run earlier in the working folder with 4 threads gave the same figures to the last digit.

Why the flow and sign-off read the same path differently
---------------------------------------------------------

The route stage's database was timed in four ways. Corner, derates and SRAM view were the same in all four, since
the flow and sign-off read the same SDC, the same typical-only SRAM view for every corner and the same FF cell
libraries (sign-off's copies differ only in the clock gates' conditions), and the flow reading its SPEF once or once
for each corner made no difference. The difference is in the extraction. Worst slack over the design, in ps:

=============================================================== =========== ============== ==============
Timing of the route-02 database                                 Hold at FF  Hold at SS     Setup at SS
=============================================================== =========== ============== ==============
Flow: the router's extraction, the router's timer               +3.8        +19.5          +32.8
OpenROAD's extraction from the same rules, no via resistance    +3.2        +18.6          +43.2
OpenROAD's extraction with the platform's via resistances       +2.2        +17.8          +40.8
Sign-off (its own extraction and timer)                         +2.3        +17.7          +41.6
=============================================================== =========== ============== ==============

The second and third rows used the router's timer on OpenROAD's SPEF. The third is the SPEF that sign-off extracted
from the same DEF, equal to it but for the date line. The worst hold at FF is the same path in every row
(``write_data_q[42]`` of the gains store into the macro's ``wd_in[42]``). On that path the launch clock arrives 141.2 ps after the edge in sign-off and
136.1 ps in the flow, the capture clock at the macro 141.3 against 135.4 ps, and the data takes 50.8 against 52.0 ps
from the clock pin. Sign-off's clocks are later but its data is faster, and hold comes out 1.5 ps thinner. Over the
whole design the router's SPEF holds 78.7 pF against 72.7 pF in OpenROAD's, and the summed resistance is about the same
(20.1 against 20.4 Mohm), so the router's extraction puts about 8% more capacitance on the wires. That slows data
more than clocks, which helps hold and hurts setup. Over the 554 endpoints at FF whose hold the flow read under
12 ps, the flow read 0.6 ps better on average and up to 3.2 ps better, and 149 endpoints lay under 6 ps in
sign-off's extraction against 79 in the flow's.

A margin set on the router's extraction would therefore have needed about 9.5 ps to leave 6 ps in sign-off, and would
have padded many endpoints that do not need it. The ECO stage instead writes a DEF of the database and has OpenROAD
extract it as sign-off does (``flow/extract.tcl``), so its 6 ps margin is set against sign-off's figure.

Before and after
----------------

From ``reports/eco_summary.txt`` and the stage's log. Slack in ps on OpenROAD's extraction, so the "before" column is
the route stage's database as sign-off would read it.

========================================== ================= =================
Figure                                     before the ECO    after the ECO
========================================== ================= =================
Setup at SS / TT / FF                      +40.8 / +186.9 /  +40.8 / +186.9 /
                                           +220.4            +220.4
Hold at SS / TT / FF                       +17.8 / +9.8 /    +20.7 / +12.6 /
                                           +2.2              +6.1
Cells (no fill or taps)                    54,574            54,733 (+159)
Nets routed again                                            320
Routed wire, flow's measure (um)           475,359           475,442
Router violations                          0                 0
core_clk insertion at SS, skew SS / FF     265.6, 58.8 /     265.6, 58.8 /
                                           35.1              35.1
========================================== ================= =================

The first round added 158 buffers and ended at +5.8 ps at FF once the new
wires were extracted; the second round added one more and reached +6.1 ps. All 159 are ``BUFx2`` of the RVT flavor, and no cell was removed
or resized. No endpoint missed setup, so setup was
not repaired. The clock tree's drivers, loads and wires were compared before and after, and were unchanged. The
detailed router took a few seconds for each round, since only the nets that the repair had changed had lost their
wires.

The check that a clock change fails the stage was seen to fail: ``tests/cases/eco_clock_resized.tcl`` resizes one
leaf buffer of ``core_clk`` in the first round, and the stage ends with ``FAIL clock tree: 2 clock nets changed``
(``make check-cases``). The router-violation and setup checks count the router's report and the timer's slack, and
no case breaks them.
