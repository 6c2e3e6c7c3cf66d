eco-03: the release 1.2 spare edit
==================================

Release 1.2 adds spare-cell islands to release 1.1's database after its ECO stage (``eco/release_1_2/spares.tcl``,
``make release-1.2-layout``). The edit was run in a working copy of commit 64280d8 on the database of release 1.1
from the build folder of run signoff-08, then the frozen ECO stage, fill, the views, the two-instance comparison, the spare check,
the project's own checks and the failing cases, and then a whole sign-off run of release 1.2. That sign-off run was
made with ``--record``, with the goal on nets routed again set loose (at most 5,000) to measure it. It gave SIGNOFF
PASS (30 passed; antenna, rebuilt, levels and record not applicable), the ``acm_1_2`` rows of runs/signoff.csv, and
the count of nets routed again, 168, behind the goal of at most 250 in ``signoff/acm_1_2.toml``.

Islands
-------

A chequered lattice with a pitch of 22 um, the reach of 25 um less 3 um for an island's own spread, was laid over the
standard-cell regions at the best of sixteen offsets. Cells left out of reach then got centres one at a time, and
redundant centres were dropped while each region kept one. That gave 52 islands, not the 40 of the plan: the 20 um
channels and the strips beside the gains macro are narrower than an island's reach, so much of it falls on macros.
The islands' cells, laid out in three rows about each centre and legalized with every existing cell locked, stand up
to 4.3 um from their centres.

::

   edit islands 52, cells added 1248 (1144 spares, 104 tie cells), nets routed again 106
   edit tie loads 28 to 28 pins, island spread up to 4.3 um
   edit router violations 0
   edit clock wires moved by the router: 1
   edit: clock wire detour on clknet_leaf_2__014043_ from 19.4 to 19.5 um

The count of nets routed again took in the two supply nets, whose pins the new cells join but whose wires the edit
does not touch. The edit now counts signal nets only, 104 here. The ECO stage then read +40.8 ps of setup at SS and +6.1 ps of hold at FF before its repair, added no cell and routed
no net again. The spare check gave the worst reach of each type at 22.3 (AOI22) to 24.8 um (BUF), under the 25 um
limit, and the floorplan and scan check counted the 104 spare flops as unused and outside the chains.

Faults found on the way
-----------------------

The first version named each tie's net like the tie cell. The netlist written for the views then gave an instance
and a net the same name, which Verilog does not allow, and the scan shift simulation had to rename 104 instances to
read it. The tie nets are now named with ``_net`` added. The edit's copy of release 1.1's chain order kept the copied
file's time, so make saw the edit as out of date on every later call and ran it again. The copy now takes the edit's
time. The failing case of the edit first stopped with an error, since the spare flop's do-not-touch mark refuses a
change of its clock pin; the case now lifts the mark before it moves the pin.
