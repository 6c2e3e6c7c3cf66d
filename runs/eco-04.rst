eco-04: the release 1.3 metal-only edit
=======================================

Release 1.3 refuses a solve or a readout while STATUS integration_complete is 0 and reads version 0x0103 in INFO,
made in the metal and via layers of release 1.2 with two of its spares (``eco/release_1_3``, ``make
release-1.3-layout``). The edit was run in a working copy of the commits up to 49cb5ac on release 1.2's final
database from the build folder of run signoff-09, then the finish without fill, the GDS, views, two-instance
comparison, the mask list, the spare check, the project's own checks and the failing cases, and then a whole sign-off
run of release 1.3 with ``--record``. That run gave SIGNOFF PASS (30 passed; antenna, rebuilt, levels and record not
applicable) and the ``acm_1_3`` rows of runs/signoff.csv.

The cut
-------

The patch was worked out from release 1.2's netlist by following the opcode and address registers' QN nets into
their loads (``eco/release_1_3/patch_list.tcl``). The solve and readout decode reads ``_012726_``, the QN of opcode bit
2, at two gates (``_054072_`` C and ``_054068_`` C); the abort decode reads the bit through its own inverter together
with opcode bit 1 low, so forcing bit 2 for opcodes 2 and 3 cannot reach it. One AOI22 gives the forced complement
from opcode bit 1 (``_015378_``), integration_complete's QN (``_012790_``) and opcode bit 2 on both B inputs
(``_052283_``). For the version, read data bit 17's D input is the inverse of ``_015881_``; the address reads nonzero
on ``net1023`` (bits 7 to 4) or ``_015361_`` (bits 3 to 0), so one OAI22 with B2 on its tie replaces the inverter's
output, and the inverter is left without a load. Two other cuts were read and not taken: a NAND2 on ``_015828_``, the
address decode as one net, which release 1.2 wires on M5 (it is now the failing case for a held layer), and an AO22
beside the release 1.1 version gate on ``eco11_net_143`` and ``eco11_net_361``, wired up to M6 and M7. The nearest
unused gates were island 13's AOI22 and island 10's OAI22, each about 20 um from the logic.

::

   edit changed nets 12
   spare13_tie_0_net  M1,M2,M3,M4,V1,V2,V3   7.9 um  loses spare13_aoi22_1/A1, A2, B1, B2
   _015378_           M1,M2,M3,V1,V2         2.9 um  gains spare13_aoi22_1/A1
   _012790_           M1,M2,M3,V1,V2         1.1 um  gains spare13_aoi22_1/A2
   _052283_           M1,M2,M3,V1,V2         0.5 um  gains spare13_aoi22_1/B1, B2
   _012726_           M1,M2,M3,V1,V2         6.4 um  loses _054072_/C, _054068_/C
   eco13_opcode2_n    -                      0.0 um  new, driven by spare13_aoi22_1
   spare10_tie_0_net  M1,M2,M3,V1,V2         6.6 um  loses spare10_oai22_0/A1, A2, B1
   net1023            M1,M2,M3,M4,V1,V2,V3   8.8 um  gains spare10_oai22_0/A1
   _015361_           M1,M2,V1               1.6 um  gains spare10_oai22_0/A2
   _015881_           M1,M2,M3,V1,V2        23.1 um  gains spare10_oai22_0/B1
   _015882_           M1,M2,M3,M4,V1,V2,V3  24.7 um  removed with its wire, its driver left free
   eco13_read_bit17   -                      0.0 um  new, driven by spare10_oai22_0

Proof, routing and timing
-------------------------

The equivalence tool proved the patched netlist equal to the synthesis of the release 1.3 RTL register by register
in 16 s (EQUIVALENT, scan_en held at 0, the 104 unused spare flops reported as registers without a partner that no
port rests on). Release 1.2's netlist against the same synthesis gave NOT-EQUIVALENT, with the differences at
operation, busy, command_refused, the configuration gate and read data bit 17. The scratch session held 60,092 nets
as special wiring and routed the 11 remaining changed nets on M2 to M4 in 13 s, with 0 violations after the second
pass; the splice compared the 60,092 unchanged nets with release 1.2's DEF and found no difference. The patch's own
nets are 20.6 um (``eco13_opcode2_n``) and 59.4 um (``eco13_read_bit17``) long, and of the tapped nets ``_015881_``
grew most, from 23.1 to 41.0 um.

::

   edit func slow     setup worst    41.6  hold worst    20.7
   edit func typical  setup worst   191.4  hold worst    12.5
   edit func fast     setup worst   225.9  hold worst     6.1
   edit shift slow    setup worst   647.5  hold worst    19.1
   edit shift fast    setup worst   806.7  hold worst     5.0
   edit func slew, capacitance and fanout violations: 0
   edit func patch spare13_aoi22_1 slow  setup 465.1 ps to u_core_control.u_config_gate.u_cell/ENA, hold 141.9 ps
   edit func patch spare10_oai22_0 slow  setup 5147.1 ps to u_registers.reg_rdata[17]$_DFF_P_/D, hold 92.7 ps

The worst slacks are release 1.2's. The refusal's path runs from integration_complete (and from the opcode, a
qualified crossing) through the AOI22 into the decode and the configuration clock gate, 465 ps short of the cycle at
SS. The first version of the edit's report took the slack of the first path group only (553.1 ps, on the opcode
crossing's max-delay group); it now takes the worst over the groups (commit 82e44e8, a change of the report alone, in the release commit).

The finish without fill kept the netlist and wiring of the spliced DEF; its DEF differs from the edit's only in the
order of a fence group's members. The mask list found M1 to M4 and V1 to V3 changed (M1 through the V1 vias' cells)
and every other layer equal. The spare check listed spare10_oai22_0 and spare13_aoi22_1 as used and gave the reach
over the spares left at 22.3 to 24.8 um, as in release 1.2. The floorplan, scan, clock and unknown-outputs checks
passed, and the chains and clock tree are release 1.2's.

Failing cases
-------------

Each check of the edit failed on its case (``make release-1.3-cases``): the refusal's AOI22 with B2 on its tie failed
the tie rule (``FAIL tie: spare13_aoi22_1``) and, proved anyway, the equivalence (NOT-EQUIVALENT); the version taken
from a NAND2 on ``_015828_`` failed the layer rule (``FAIL layers: _015828_ ... M5``); an unchanged net stripped of
its wire failed the splice's comparison (``FAIL wires: _015501_``); the AOI22 of island 43, about 200 um away, routed
with 214 to 219 um wires and failed timing at SS (setup -184.4 ps over 15 endpoints, 18 slew and capacitance
violations); and a shape added on M5 failed the mask list (``FAIL gds layers: 50/0 M5``).

Faults found on the way
-----------------------

The first layer listing stopped at the first via of each net, because the wire decoder's end code was taken as 7,
which is a via's; the decoder's named constants are used now, and the lists hold every layer and cut. The
unknown-outputs check read out the banks right after reset, which release 1.3 refuses: it now expects the refusal
from version 0x0103 on, then integrates one block and reads it out. The patched benches first put their probes into
the core behind a switch that no run set; ``make release-1.1-bench`` and ``release-1.3-bench`` now set it, and CI
runs both. Two make calls of this working copy, started side by side, rebuilt the release 1.3 tree and synthesis
under a running sign-off run, because make's ``-o`` does not reach the sub-makes. That sign-off run was stopped and
the trial run again from the start, with ``--record``. The failing cases now rebuild nothing, so that ``make
signoff`` runs them beside the sign-off runs. The edit's two timing runs now go side by side.

Testbench
---------

The release 1.3 bench changed three existing checks, each by the rule that a solve or readout is refused while
integration_complete is 0, and removed none. In the commands run, the readout after an aborted integration, expected
to be taken, now expects a refused solve and readout. In the core-reset run, the reset clears integration_complete,
so the refusal checks and a new integration come before the case of a reset during a readout. The readout after a
core reset, which accepted taken or refused, must now be refused, and a new integration and readout follow. That loses
the check at the ports that the banks keep their contents across a core reset, which cannot be seen in release 1.3,
since any readout needs a new integration, which replaces the entries. The bench's ``begin_solve`` and
``begin_readout`` now insist on a completed integration.
