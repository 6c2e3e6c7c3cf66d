=============================
Titawin-ACM integration notes
=============================

Titawin-ACM (module ``acm``) is the array covariance correlator with gain
calibration of the station processor. It is hardened once as an ASAP7 macro
at 1.0 GHz and placed 16 times on the chip. The instances are chained on the
64-bit sample stream, which enters each instance at its west edge and leaves
it at the east edge three ``core_clk`` cycles later, bit for bit. Each
instance also has a result port to the station controller and a register port
to the host, both on its north edge. What is seen at the ports is specified in
Titawin-ACM ports and registers, and the floorplan, clocking and budgets in
Titawin-ACM specification.

The figures below come from run signoff-05, a ``make signoff`` from a clean
clone that built the layout and the views and gave SIGNOFF PASS, and from
that run's build folder. Release 1.0 (commit 40d05b5, tag ``v1.0``) was
signed off again in run signoff-06, a ``make signoff`` from a clean clone of
the release commit, which gave the same figures. Figures marked *estimate* rest on the kit's
SRAM views, which are characterized at the typical corner only and derated by
10% at every corner.

Release 2.0
-----------

Release 2.0 is a 1.1 GHz speed grade of release 1.3. Its function, its
registers and INFO (0x0103) are those of release 1.3, and every cycle at the
ports is as in release 1.3 (Titawin-ACM ports and registers). Only
``core_clk`` differs, at 909 ps. The block is laid out again from synthesis at
that period, so every mask changes, the base layers included, and a chip made
for release 1.3 takes release 2.0 as a new block and not as a metal-only
change. The figures in the sections below are those of releases 1.0 to 1.3
and do not describe the layout of release 2.0.

Release 2.0 takes the place of release 1.3 with no change to the chip's
floorplan. The outline of its LEF, and its pins with their layers, tracks and
order along the edges, are those of release 1.3 (Titawin-ACM specification,
section Release 2.0: a 1.1 GHz speed grade). The 16 placements and the 300 ps
of repeated channel between instances stay as they are.

The top must replace every view with those in ``build/acm_2_0/views``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change in release 2.0
   * - GDS
     - A new layout on every layer.
   * - LEF abstract
     - Written again from the new layout, with the footprint and pins of
       release 1.3.
   * - Netlist
     - A new synthesis and layout of the same function, with its scan chains
       stitched again and spare islands at the reach of release 2.0.
   * - Liberty (SS, TT, FF)
     - Timed with ``core_clk`` at 909 ps.
   * - SPEF
     - Extracted from the new layout.
   * - SDC (func and shift)
     - ``core_clk`` at 909 ps in func, the reset and crossing bound at
       909 ps in both modes, and the ``core_clk`` scan ports at 363.6 ps in
       func. The other delays are as before.

The array's ``core_clk`` and the top's constraints must be at 909 ps. The port
budgets are stated in ns and do not change (650 ps on the stream, 450 ps on
the result port, 4 ns on the register port), so 229 ps is left inside each
instance on the stream, and a hop takes 818 ps of the 909 ps with the 300 ps
channel unchanged. ``cfg_clk`` and the shift mode stay at 10 ns. The stream's
rules are counted in ``core_clk`` cycles, so at 1.1 GHz a 3.125 MHz subband
sends one sample every 352 cycles, and a subband 10% wider one every 320.

Release 2.0 holds spare islands of the kind of release 1.2, placed at the
reach derived for 909 ps, so that a later metal-only change can be made on it
as on release 1.2. None of them is used. ``doc/spares_1_2.txt`` lists the
spares of release 1.2 and does not apply to release 2.0, whose edit writes its
own list to ``build/acm_2_0/reports/spare_list.txt``.

The SRAM powers of the specification are stated for 1.0 GHz. The IR drop of
release 2.0 is estimated with them scaled by 1.1 (Titawin-ACM specification,
section Release 2.0: a 1.1 GHz speed grade).

Release 1.3
-----------

Release 1.3 (commit 876d9ff, tag ``v1.3``) is the current release. It is a
metal-only change of release 1.2: a solve or a readout is refused while
STATUS integration_complete is 0, and INFO reads version 0x0103 (Titawin-ACM
ports and registers). It uses two of release 1.2's spares and adds, removes,
moves and resizes no cell, so the layers below M1, the placement, the fill
and the taps are release 1.2's. Run
signoff-10, a ``make signoff`` from a clean clone of the release commit, gave
SIGNOFF PASS for releases 1.0, 1.2 and 1.3, and release 1.1's sign-off run,
stopped there for want of memory and made again in the same build folder,
passed too.

A chip whose base layers were made for release 1.2 takes release 1.3 with new
masks for these layers only, as ``scripts/gds_layers.py`` found them in the
GDS of signoff-10 (``build/acm_1_3/reports/masks.txt``):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Change
   * - M1, V1
     - The changed nets' vias down to the cell pins
   * - M2, M3, M4, V2, V3
     - The wiring of the 11 changed nets that remain
   * - V4 and above, and every layer below M1
     - Unchanged

The top must replace these views of release 1.2 with those in
``build/acm_1_3/views``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change in release 1.3
   * - GDS
     - The wiring of the changed nets on M1 to M4 and V1 to V3.
   * - Netlist
     - spare13_aoi22_1 and spare10_oai22_0 in use, with their new nets
       ``eco13_opcode2_n`` and ``eco13_read_bit17``; the inverter ``_054447_``
       drives nothing.
   * - Liberty (SS, TT, FF)
     - Written again from the new layout.
   * - SPEF
     - Extracted again.
   * - SDC (func and shift)
     - The same delays and exceptions.

The LEF holds the same lines as release 1.2's, with the two supply pins
written first, since release 1.3's database was read from the edit's DEF:
the pins, their layers and order along the edges, the outline and the
obstructions are those of releases 1.0 to 1.2. The scan chains and the clock
tree are release 1.2's. Setup and hold, clock insertion and skew, port skew,
power and IR drop are as in release 1.2. The port slack of each group is
within 1 ps of release 1.2's, but for the ``reg_*`` inputs, whose setup slack
at SS falls by 5.6 ps to +5,147.5 ps on the address path into the version
gate (the port table in ``doc/releases.rst``, section Targets and results of
release 1.3).

Of the 1,144 spares, 1,142 are unused. ``doc/spares_1_2.txt`` still lists
them all; spare13_aoi22_1 and spare10_oai22_0 are now in use, and the reach of
each type over the spares left is 22.3 to 24.8 um, as before (the spare check
of signoff-10).

Release 1.2
-----------

Release 1.2 (commit 7d3cfce, tag ``v1.2``) adds spare cells for later metal-only changes and changes no function: the
RTL, the ports and registers and INFO (0x0101) are release 1.1's. Fifty-two
islands of 22 spares and two tie cells each (1,248 cells) stand in free sites
over every standard-cell region, so that every placed cell has an unused
spare of each type within 25 um (Titawin-ACM specification, section Spare
cells). No cell of release 1.1 was moved, removed or resized, the clock tree
and the scan chains are unchanged, and the edit routed only the 104 new tie
nets. Run signoff-09, a ``make signoff`` from a clean clone of the release
commit, gave SIGNOFF PASS for releases 1.0, 1.1 and 1.2.

The top must replace these views of release 1.1 with those in
``build/acm_1_2/views``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change in release 1.2
   * - GDS
     - The spare islands and their tie wires.
   * - Netlist
     - The 1,144 spares and 104 tie cells, with every spare input on a tie
       net and no spare output connected. No existing connection changes.
   * - Liberty (SS, TT, FF)
     - Written again from the new layout. The port arcs move only by the
       extraction of wires that the router moved beside the new ones.
   * - SPEF
     - Extracted again.
   * - SDC (func and shift)
     - The same delays and exceptions. The reference pin of a port budget, the
       register nearest the clock's mean arrival, may be another one.

The LEF is unchanged, byte for byte, so the pins, their layers and order, the
outline and the obstructions are those of releases 1.0 and 1.1. Release 1.2
has the same worst setup and hold slack, clock insertion and skew, port skew,
IR drop and power as release 1.1 (runs/signoff-09.rst), and the port slack of
each group is within 1.5 ps of release 1.1's (the port table in
``doc/releases.rst``).

.. image:: ../runs/acm_1_2_spares.png
   :width: 300

Release 1.2's 52 spare islands (red) over the macros (grey) and the placed
cells (blue), drawn by ``make spare-picture`` from the final layout of run
signoff-09.

``doc/spares_1_2.txt`` lists every spare and tie cell with its island, cell
type and centre in um from the block's south-west corner as drawn. It is a
copy of the edit's ``reports/spare_list.txt`` from run signoff-09. A
metal-only change on release 1.2 takes spares from this list, disconnects
their inputs from the tie nets and wires them into the patch. It changes
only routing layers and vias, so the base layers of the 16 instances stay.
A spare flop used as a register has its clock pin moved to a nearby ungated
leaf of its clock and is stitched into a chain of that clock beside flops of
the same leaf. Such a change must list the spares that it used and report the
reach of each type over those left, and it changes the block's views like
any other release.

Release 1.1
-----------

Release 1.1 (commit 9b025be, tag ``v1.1``) adds
STATUS bit 11 ``clipped``, which tells the host that a solve or a readout
clamped a value, and INFO reads version 0x0101 (Titawin-ACM ports and
registers). Nothing else changes at the ports or in the registers, nor the
throughput or the three-cycle pass-through. The change was made as a
functional ECO on the layout of release 1.0: 466 cells were added in free
sites, no cell of release 1.0 was moved, removed or resized, and 675 nets were
routed again. Run signoff-08, a ``make signoff`` from a clean clone of the
release commit, gave SIGNOFF PASS for release 1.0 and for release 1.1.

The top must replace these views of release 1.0 with those in
``build/acm_1_1/views``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change in release 1.1
   * - GDS
     - The added cells and their wires.
   * - Netlist
     - The added cells and four scan flops.
   * - Liberty (SS, TT, FF)
     - Written again from the new layout. The register port's input
       arcs change, because ``reg_addr`` now also feeds the decode of
       STATUS bit 11 and INFO bit 16.
   * - SPEF
     - Extracted again.
   * - SDC (func and shift)
     - The same delays and exceptions. Each port budget names, as its
       reference pin, the register nearest the clock's mean arrival, and that
       register is another one in release 1.1.

The LEF is unchanged, byte for byte, so the pins, their layers and order, the
outline and the obstructions are those of release 1.0, and a floorplan of the
top made for release 1.0 stands. The figures in the sections below are
release 1.0's from signoff-05 unless a row names signoff-08. Release 1.1
has the same worst setup and hold slack (+41.6 ps at SS, +6.1 ps at FF),
clock insertion and skew, IR drop and two-instance comparison as release 1.0,
a port skew of 13.4 ps against 13.5 ps, and 31.40 mW against 31.38 mW. The
port slack of each group in release 1.1 is in the second table of section
Port budgets and modes.

Hand-off views
--------------

``make views`` writes these files into ``build/acm/views`` from the final
database of the layout. In signoff-05 they were written from the clean clone
before the sign-off run, and the two-instance comparison was run on them.

.. list-table::
   :header-rows: 1
   :widths: 12 20 16 8 30 14

   * - View
     - File
     - Corner
     - Mode
     - Contents
     - Run
   * - GDS
     - ``acm.gds``
     -
     -
     - Final layout with the kit's cell layouts merged. The nine SRAMs are
       empty cells.
     - signoff-05
   * - LEF abstract
     - ``acm.lef``
     -
     -
     - Outline, signal pins on M5 and M6, supply pins on M7, obstructions on
       the layers that the block uses
     - signoff-05
   * - Liberty
     - ``acm_ss.lib``
     - SS, 0.63 V, 100 C
     - func
     - Timing model of the block
     - signoff-05
   * -
     - ``acm_tt.lib``
     - TT, 0.70 V, 25 C
     - func
     - Timing model of the block
     - signoff-05
   * -
     - ``acm_ff.lib``
     - FF, 0.77 V, 0 C
     - func
     - Timing model of the block
     - signoff-05
   * - Netlist
     - ``acm.v``
     -
     - both
     - Routed netlist with the scan chains stitched, without fill, tap and
       other cells that have no signal pin
     - signoff-05
   * - SPEF
     - ``acm_ss.spef``, ``acm_tt.spef``, ``acm_ff.spef``
     - SS, TT, FF
     -
     - Parasitics of the routed netlist
     - signoff-05
   * - SDC
     - ``acm_func.sdc``
     -
     - func
     - Constraints of the func mode, as the block was signed off
     - signoff-05
   * - SDC
     - ``acm_shift.sdc``
     -
     - shift
     - Constraints of the scan shift mode, as the block was signed off
     - signoff-05

The Liberty models are written from the func constraints, with ``scan_en``
held at 0, so they represent the func mode alone. The line that sets the
driving cell is left out when the models are timed, so that the top's own
drivers count at the clock and data pins. Scan shift is timed at the top on
the netlist and SPEF with ``acm_shift.sdc``. Timed on the models and flat on
the netlist and SPEF, two chained instances agree on every port arc within
0.78 ps at SS, 0.54 ps at TT and 0.36 ps at FF, against a limit of 10 ps
(signoff-05). No port arc passes through an SRAM, so the models do not rest on
the typical-only SRAM views.

The kit's extraction rules hold one set of values for every corner, so the
three SPEF files come from one extraction and are identical. The SDC files are
written by the timer from the block's constraints on the final database, with
the clock tree built, and need no other file. Their port delays count from the
mean clock arrival, and they name as reference a register clock pin inside the
block that lies near that arrival (signoff-05), so they apply to the netlist and
SPEF and not to the Liberty models. The abstract is 169.344 by 237.060 um,
obstructs M1 to M7 over the whole outline and declares no SYMMETRY (signoff-05).

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeram_256x64`` macros,
which have no drawn layout. The GDS holds them as empty cells of those names
at their placed positions, and the block's DRC and LVS ran with them as black
boxes. The top must merge the memory layouts into these cells before the
chip's DRC and LVS. Each instance holds nine, 144 in all.

.. list-table:: SRAM instances of one block
   :header-rows: 1
   :widths: 44 20 18 18

   * - Instance
     - Macro
     - Place
     - Orientation
   * - ``u_integrator.u_store0.u_sram.u_macro``
     - ``fakeram_256x128``
     - south-west
     - MY
   * - ``u_integrator.u_store1.u_sram.u_macro``
     - ``fakeram_256x128``
     - south-west
     - R0
   * - ``u_integrator.u_bank0.u_sram.u_macro``
     - ``fakeram_256x128``
     - south-east
     - MY
   * - ``u_integrator.u_bank1.u_sram.u_macro``
     - ``fakeram_256x128``
     - south-east
     - R0
   * - ``u_calibrator.u_coefficients.u_model.u_macro``
     - ``fakeram_256x128``
     - north-west
     - MY
   * - ``u_calibrator.u_solve.u_sums.u_macro``
     - ``fakeram_256x128``
     - north-west
     - R0
   * - ``u_integrator.u_bank2.u_sram.u_macro``
     - ``fakeram_256x128``
     - north-east
     - MY
   * - ``u_integrator.u_bank3.u_sram.u_macro``
     - ``fakeram_256x128``
     - north-east
     - R0
   * - ``u_calibrator.u_coefficients.u_gains.u_macro``
     - ``fakeram_256x64``
     - middle, above the stream corridor
     - R0

These figures of the release are estimates, because they rest on the SRAM
views: the hold margin at FF, the SRAM clock leads and the clock skew with the
macros counted, the power and the IR drop.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - Die, east-west by north-south
     - 169.3 x 237.1 um
     - signoff-05
   * - Die area
     - 40,145 um²
     - signoff-05
   * - Core inset from each edge
     - 1.08 um
     - signoff-05
   * - Cells without fill and taps
     - 54,733
     - signoff-05
   * - SRAM macros
     - 9
     - signoff-05

Every signal pin sits on the die edge. The stream pins are on M6, a
horizontal layer, and the north pins on M5, a vertical one.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 10 36 8 8 16 22

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Pitch
     - Position (signoff-05)
   * - West
     - ``stream_in_data[0]`` to ``[63]``, ``stream_in_band[0]`` to
       ``[2]``, ``stream_in_sos``, ``stream_in_valid``, south to north
     - 69
     - M6
     - 0.32 um, five tracks
     - y = 107.408 to 129.168 um
   * - East
     - ``stream_out_*``, each bit on the M6 track of its ``stream_in``
       twin
     - 69
     - M6
     - 0.32 um, five tracks
     - y = 107.408 to 129.168 um
   * - North
     - ``reg_wdata``, ``reg_addr``, ``reg_write``, ``reg_req``,
       ``reg_ack``, ``reg_rdata``, then ``cfg_clk``, ``cfg_rst_n``,
       ``core_clk``, ``core_rst_n``, ``scan_en``, then ``res_ready``,
       ``res_valid``, ``res_last``, ``res_data``, west to east
     - 147
     - M5
     - 0.384 um, eight tracks
     - x = 56.652 to 112.716 um
   * - North
     - ``scan_in[c]`` and ``scan_out[c]`` side by side, above the part of
       the block that chain c covers (section Scan)
     - 16
     - M5
     - 0.384 um within a pair
     - x = 13.020 to 156.684 um

Positions count from the south-west corner of the block placed as drawn.

Placement
---------

Every instance of a stream chain is placed as drawn (R0), in one row at the
same y, so that each ``stream_out`` bit of one instance faces its
``stream_in`` twin on the next instance on the same M6 track. The y of the row
must put the block's M6 tracks (0.064 um pitch) on the chip's. The abstract
declares no SYMMETRY, so a placer that honours it keeps every instance as
drawn. MX also keeps
the stream running west to east, but it moves the north pins to the south
edge and reverses the order of the stream bits, so it serves only for a whole
chain and not for one instance among R0 neighbours. MY and R180 reverse the
stream, and a quarter turn would turn the M6 stream pins and the M7 supply
straps across the preferred direction of their layers.

The requirements state the gap between neighbours as delay rather than
distance: 300 ps of repeated channel at SS from the ``stream_out`` pins of one
instance to the ``stream_in`` pins of the next. The block was signed off with
a ``BUFx4_ASAP7_75t_L`` driving each input and 8 fF on each output, so the
last repeater before ``stream_in`` must drive at least as strongly, and the
first stage after ``stream_out`` must load it with no more than 8 fF. The
length of channel that 300 ps allows depends on the chip's repeaters and is
not set by the block.

The block needs no halo or keep-out outside its outline. Inside it, the
macros have a 2 um halo and the core stands 1.08 um inside each edge, and the
abstract covers both. A standard-cell row of the top that ends beside an
instance follows the same tap rule as the rows inside the block: a row gap
narrower than 14 um gets no tap cells, so such a gap is either closed or at
least 14 um wide (Titawin-ACM specification, section Floorplan).

Routing over the block
----------------------

The block takes M1 to M7. M1 carries the cells' pins and rails, signals are
routed on M2 to M7, the clock trunks on M5 to M7, and the block's grid uses
M1, M2 and M5 to M7. Nothing of the block lies above M7 (sign-off routing
check, signoff-05). M8 and M9 are left to the chip's grid and the top's
routing, and the abstract obstructs M1 to M7 over the block.

Clocks
------

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - Pin
     - Place (signoff-05)
     - func
     - shift
     - Sinks
   * - ``core_clk``
     - north, x = 86.220 um, M5
     - 1.0 ns
     - 10 ns
     - Every register but the register port's, and the nine SRAMs
   * - ``cfg_clk``
     - north, x = 85.452 um, M5
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - 242 flops of the register port, in the north middle

Port budgets count from the clock's mean arrival at the block's registers,
and every port register sits within 50 ps of that arrival, so the insertion
delay of the block cancels between two identical instances. Seen from the
top, the port registers are clocked about the mean insertion delay after the
clock pin, and a register of the top that exchanges data with the block must
be balanced against that arrival. The Liberty models carry it in their arcs,
since two chained instances timed on them agree with the flat timing
(signoff-05).

.. list-table:: Insertion delay and spread
   :header-rows: 1
   :widths: 36 13 13 13 25

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk`` insertion, largest, macros included
     - 260.6
     - 191.4
     - 154.9
     - signoff-05
   * - ``core_clk`` insertion, smallest
     - 200.2
     - 148.4
     - 120.4
     - signoff-05
   * - ``core_clk`` skew, macros included (estimate)
     - 60.3
     - 43.0
     - 34.5
     - signoff-05
   * - ``core_clk`` mean arrival at its registers (sign-off)
     - 252.9
     - 187.6
     - 151.8
     - signoff-05
   * - ``core_clk`` 217 port registers from the mean, worst (sign-off)
     - 13.5
     - 8.2
     - 7.3
     - signoff-05
   * - ``cfg_clk`` insertion, smallest to largest
     - 139.3 to 146.5
     - 101.3 to 108.1
     - 80.1 to 87.3
     - signoff-05
   * - ``cfg_clk`` mean arrival at its registers (sign-off)
     - 144.5
     - 106.0
     - 84.5
     - signoff-05
   * - ``cfg_clk`` 203 port registers from the mean, worst (sign-off)
     - 4.2
     - 3.9
     - 4.5
     - signoff-05

Insertion and skew are those of the project's clock tree check on the final
database, timed on the flow's own extraction. The mean arrivals and the port
registers' spread are sign-off's, whose extraction puts the clocks about 5 ps
later. The specification's limits are 350 ps of insertion and 80 ps of skew,
and 50 ps between any port register and its clock's mean arrival.

The 650 ps stream budgets hold across a hop only when the ``core_clk`` pins
of neighbouring instances are balanced. The hop closes at exactly one period
(320 ps inside the first instance, 300 ps of channel, 320 ps inside the
second and 2 x 30 ps of setup uncertainty), so the skew between neighbours'
pins and the clock's jitter must fit within the 30 ps of setup uncertainty
that each instance carries. Each instance met hold with no delay outside its
pins, so the minimum delay of the channel is the hop's margin against that
skew in hold. ``cfg_clk`` is asynchronous to ``core_clk``, and its pins need
only the usual balance against the host.

Resets
------

Each domain has an active-low reset of its own, asserted asynchronously and
released through a two-stage synchronizer in the block. A reset pulse must
last at least eight ``cfg_clk`` cycles (80 ns) with both clocks running. At
power-up both resets are asserted together, and they may be released in
either order. After a scan test both domains are reset before functional use.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Reset
     - While asserted alone
     - Release and first access
   * - ``core_rst_n``
     - ``res_valid`` falls at once and stays low, and a readout or solve in
       flight is lost. The core returns to idle and clears STATUS bits 4 to
       7. An integration in progress stops and leaves the banks undefined.
       Otherwise the banks, the sums, the sky model and the gains keep their
       contents. The capture ignores the stream, and the pass-through keeps
       forwarding it. The register port keeps working. Within three
       ``cfg_clk`` cycles STATUS shows core_in_reset, and from then on
       COMMAND writes and WINDOW_CMD writes of 1 or 2 are refused. An access
       that waits for the core completes as refused.
     - The core leaves reset two or three ``core_clk`` cycles after the
       rise, and STATUS[10] falls up to three ``cfg_clk`` cycles later. A
       COMMAND or WINDOW_CMD access before then may be refused or served, so
       the host reads STATUS until core_in_reset is 0 before its first such
       access. Any other access in the first cycle after the
       rise works normally. The first result beat after a core reset belongs
       to a command taken after it.
   * - ``cfg_rst_n``
     - ``reg_ack`` falls at once and stays low, and the access in flight is
       lost. A COMMAND or WINDOW_CMD not yet taken by the core is lost.
       command_refused and window_refused clear. The configuration and
       window registers and SPAN keep their values. The core, the result
       port, the capture and the pass-through go on unharmed.
     - The port leaves reset two or three ``cfg_clk`` cycles after the rise.
       A request raised in the first cycle after the release, or held high
       through it, is served as a new access and works normally.

The pass-through has no reset, so a reset of one instance does not cut the
stream for the instances after it. After power-up its outputs are unknown
until three ``core_clk`` edges have passed with known inputs, which in a chain
of instances adds three cycles for each instance passed. The full rules,
including the registers that have no reset, are in Titawin-ACM ports and
registers, section Resets.

Scan
----

The block has eight scan chains. All flops except the reset synchronizers are
in them, and the memories are not.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 20 20

   * - Chain
     - Clock
     - Ports
     - Flops (signoff-05)
     - North pins, x (signoff-05)
   * - 0
     - ``core_clk``
     - ``scan_in[0]`` to ``scan_out[0]``
     - 1,813
     - 13.020, 13.404 um
   * - 1
     - ``core_clk``
     - ``scan_in[1]`` to ``scan_out[1]``
     - 1,813
     - 36.924, 37.308 um
   * - 2
     - ``core_clk``
     - ``scan_in[2]`` to ``scan_out[2]``
     - 1,813
     - 55.020, 55.404 um
   * - 3
     - ``core_clk``
     - ``scan_in[3]`` to ``scan_out[3]``
     - 1,814
     - 113.100, 113.484 um
   * - 4
     - ``core_clk``
     - ``scan_in[4]`` to ``scan_out[4]``
     - 1,813
     - 113.916, 114.300 um
   * - 5
     - ``core_clk``
     - ``scan_in[5]`` to ``scan_out[5]``
     - 1,813
     - 132.444, 132.828 um
   * - 6
     - ``core_clk``
     - ``scan_in[6]`` to ``scan_out[6]``
     - 1,814
     - 156.300, 156.684 um
   * - 7
     - ``cfg_clk``
     - ``scan_in[7]`` to ``scan_out[7]``
     - 240
     - 55.884, 56.268 um

Release 1.1 adds two flops to chain 7 (242 flops), one to chain 1 (1,814)
and one to chain 6 (1,815), each between two flops of its own clock leaf
(signoff-08). Releases 1.2 and 1.3 keep these chains. The 104 spare flops stay
outside them while unused, with every input tied low, and release 1.3 uses
none of them.

In shift mode both clocks run at 100 MHz with ``scan_en`` at 1, and a full
load takes 1,814 cycles (18.1 us), 1,815 in release 1.1. The chains were stitched again in
clock-leaf order after the clock tree, keeping their ends, and a simulation of
the final netlist shifted a pattern through all eight (signoff-05). The flow
writes the order of each chain into the build folder (``scan_order.txt``).
The views include no scan description.

``scan_en`` must be held at 0 in functional operation. The func constraints
set it to 0, and the Liberty models rest on that. ``scan_out`` has no defined
value in functional operation and must be ignored there.

Power
-----

The block's supply pins are its M7 straps, which run north to south over the
height of the core. The chip's grid on M8 and M9 feeds them where its
M8 straps cross them.

.. list-table:: Supply pins and feed
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - VDD
     - VSS
   * - M7 straps, 0.544 um wide, 10.8 um apart
     - 16, at x = 4.168 + 10.8 n um
     - 16, at x = 3.080 + 10.8 n um
   * - Chip's M8 straps assumed, 20 um apart for each net
     - at y = 10 + 20 n um, 12 over the block
     - at y = 20 + 20 n um, 11 over the block
   * - M7 to M8 crossings that feed the IR analysis
     - 192
     - 176

The positions count from the south-west corner of the block, with n from 0.
They are the crossings on which sign-off's IR analysis was fed (signoff-02,
and the same crossings in signoff-05). A chip grid with another M8 pitch or
offset changes the feed, and the block's IR drop must then be analysed
again.

The static IR drop may be at most 2% of the supply on each rail, counted from
the chip's supply to the cells. Because the drops of the two levels add, the
block takes 1.5% (10.5 mV at the nominal 0.7 V) from the M7 to M8 crossings
down to its cells, and the chip's M8 and M9 grid keeps 0.5% (3.5 mV) from the
supply to the crossings.

.. list-table:: Power and IR drop (signoff-05, estimates)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Power of one block, TT, func mode
     - 31.4 mW, of which 26.0 mW is the SRAMs' stated power
   * - IR drop on VDD
     - 0.39% (2.76 mV), against the block's 1.5%
   * - IR drop on VSS
     - 0.45% (3.14 mV), against the block's 1.5%

The power rests on the activity of the testbench's sustained workload run on
the final netlist: five subbands at one sample every 320 cycles, several
blocks integrated, then a solve and a readout. Each 256x128 SRAM counts its
stated 3 mW and the 256x64 SRAM 2 mW, in place of the power of its view. By
the same estimate the 16 instances draw about 0.50 W.

Port budgets and modes
----------------------

The block has two modes, each with its own constraints. The func mode
(``acm_func.sdc``) has ``core_clk`` at 1.0 ns and ``cfg_clk`` at 10 ns,
asynchronous, with ``scan_en`` at 0. The shift mode (``acm_shift.sdc``) has
both clocks at 10 ns with ``scan_en`` at 1. Outside delays count from the
clock's mean arrival at the block's registers, and the minimum outside delay
is 0 on every port. Inside is the period less the outside delay and 30 ps of
setup uncertainty.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Clock
     - func, outside
     - func, inside
     - shift, outside
   * - ``stream_in_*``
     - ``core_clk``
     - 650 ps
     - 320 ps
     - 4 ns
   * - ``stream_out_*``
     - ``core_clk``
     - 650 ps
     - 320 ps
     - 4 ns
   * - ``res_ready``, ``res_data``, ``res_valid``, ``res_last``
     - ``core_clk``
     - 450 ps
     - 520 ps
     - 4 ns
   * - ``reg_*``
     - ``cfg_clk``
     - 4 ns
     - 5.97 ns
     - 4 ns
   * - ``scan_en``, ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
     - ``core_clk``
     - 400 ps
     - 570 ps
     - 4 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 4 ns
     - 5.97 ns
     - 4 ns
   * - ``core_rst_n``, ``cfg_rst_n``
     - none
     - 1 ns at most to the synchronizers, no hold check
     -
     - the same

Both modes take 30 ps of setup and 8 ps of hold uncertainty on both clocks,
5% on-chip variation on cells and wires and 10% on the SRAM arcs, a
``BUFx4_ASAP7_75t_L`` driving every input and 8 fF on every output. Paths
between ``core_clk`` and ``cfg_clk`` are bounded to 1 ns with no hold check,
because every crossing is a synchronizer or a word held stable while a
synchronized request passes. Setup is judged at SS and hold at SS and FF.

Each port group's worst slack in each mode, timed by ``scripts/port_slack.tcl``
on the layout, parasitics and libraries of the sign-off run, is below. The
shift mode's setup figures are large because both clocks run at 100 MHz
there.

.. list-table:: Worst slack of each port group, ps (signoff-05)
   :header-rows: 1

   * - Port group
     - func setup SS
     - func hold SS
     - func hold FF
     - shift setup SS
     - shift hold SS
     - shift hold FF
   * - ``stream_in_*``
     - +125.9
     - +57.0
     - +13.3
     - +5775.9
     - +57.0
     - +13.3
   * - ``stream_out_*``
     - +179.8
     - +82.0
     - +42.2
     - +5829.8
     - +82.0
     - +42.2
   * - ``res_ready``
     - +281.8
     - +24.0
     - +6.5
     - +5731.8
     - +24.0
     - +6.5
   * - ``res_data``, ``res_valid``, ``res_last``
     - +173.6
     - +96.3
     - +47.2
     - +5623.6
     - +96.3
     - +47.2
   * - ``reg_*`` inputs
     - +5181.1
     - +30.9
     - +12.2
     - +5181.1
     - +30.9
     - +12.2
   * - ``reg_ack``, ``reg_rdata``
     - +5675.4
     - +111.4
     - +53.5
     - +5675.4
     - +111.4
     - +53.5
   * - ``scan_in``
     - +379.2
     - +31.9
     - +12.3
     - +5779.2
     - +31.9
     - +12.3
   * - ``scan_out``
     - +319.7
     - +100.4
     - +49.1
     - +5719.7
     - +100.4
     - +49.1

.. list-table:: Worst slack of each port group in release 1.1, ps (signoff-08)
   :header-rows: 1

   * - Port group
     - func setup SS
     - func hold SS
     - func hold FF
     - shift setup SS
     - shift hold SS
     - shift hold FF
   * - ``stream_in_*``
     - +125.4
     - +56.4
     - +13.6
     - +5775.4
     - +56.4
     - +13.6
   * - ``stream_out_*``
     - +179.6
     - +83.2
     - +42.4
     - +5829.6
     - +83.2
     - +42.4
   * - ``res_ready``
     - +281.2
     - +23.5
     - +6.8
     - +5731.2
     - +23.5
     - +6.8
   * - ``res_data``, ``res_valid``, ``res_last``
     - +173.5
     - +96.6
     - +46.8
     - +5623.5
     - +96.6
     - +46.8
   * - ``reg_*`` inputs
     - +5153.1
     - +30.9
     - +11.8
     - +5153.1
     - +30.9
     - +11.8
   * - ``reg_ack``, ``reg_rdata``
     - +5675.5
     - +111.3
     - +53.5
     - +5675.5
     - +111.3
     - +53.5
   * - ``scan_in``
     - +378.6
     - +33.4
     - +12.4
     - +5778.6
     - +33.4
     - +12.4
   * - ``scan_out``
     - +320.2
     - +100.8
     - +48.7
     - +5720.2
     - +100.8
     - +48.7

Release 1.1 moves the ``reg_*`` inputs' setup slack from +5,181.1 to
+5,153.1 ps, because ``reg_addr`` now also feeds the decode of STATUS bit 11
and INFO bit 16. Every other figure moves by at most 1.5 ps, and the worst
hold of each group at FF by at most 0.4 ps. Release 1.3 moves it again, to +5,147.5 ps,
because ``reg_addr`` also feeds the version gate of INFO bit 17; every other
figure of release 1.3 is within 1 ps of release 1.2's (the port table in
``doc/releases.rst``).

In the two-instance comparison the channel is one ``BUFx4_ASAP7_75t_L`` a bit
with 300 ps assigned at every corner, because the requirements give its delay
at SS alone.

Known limits and open items
---------------------------

The release signed off, and none of these items is a sign-off failure.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Item
     - Figure and cause
     - Run
   * - Hold margin
     - The ECO stage keeps 6 ps of hold at every corner on sign-off's
       extraction, for the top's flat timing, which can read hold inside a
       block a few ps worse. The worst is +6.1 ps at FF, on a scan shift
       path. Paths into the SRAMs rest on their typical-only views
       (estimate).
     - signoff-05
   * - SRAM clock leads at FF
     - After the tree, with estimated wires, four SRAM clocks led their pin
       registers by less than the planned 20 ps at FF (``u_model`` 19.4 ps,
       ``u_sums`` 18.4 ps, ``u_bank2`` 19.2 ps, ``u_bank3`` 15.7 ps). The
       clock tree check measures them on the final layout with the router's
       extraction: every SRAM leads by 20.1 to 27.2 ps at FF and 30.1 to
       51.0 ps at SS, in both releases. Hold repair covers the rest
       (estimate).
     - route-02, signoff-08
   * - Typical-only SRAM views
     - Every figure through an SRAM, the clock skew with the macros
       counted, the power and the IR drop are estimates until the SRAMs have
       views at SS and FF.
     - signoff-05
   * - Surviving mutants
     - Four of 30 survive and were not decided by sign-off's proof: the
       reset value of the core's request edge detector, a crossbar select
       that is always true at eight lanes, an OR term whose other input is
       zero, and a swap of two time samples inside a block. The first shows
       that the core reset run cannot tell the loss of one of the two
       measures against a repeated command.
     - signoff-05
   * - Antennas
     - Not checked, because the kit has no antenna rules
     - signoff-05
   * - Release 1.1 edit
     - The edit maps its own copy of the saturation test from the RTL's
       expression (367 cells) rather than tapping the unnamed nets of the
       existing rounding logic, and reads each existing net through a
       buffer of its own (93 buffers). Its routing moved the wires of five
       gated clock leaves of the integrator by 0.1 to 0.3 um, which the
       edit lists and allows up to 1 um.
     - eco-02
   * - Release 1.1 bench
     - The bench checks bit 11 on every STATUS read, and the extremes run
       drives the clamp's edge through the RTL on cross entries and
       autocorrelations, at SHIFT 0, 1 and 2, and with ZI and ZQ landing on
       32,767 and -32,768 and one past each. An assertion at the core's own
       clipped and busy registers fails a clamp that is set after the cycle
       in which busy falls (an RTL copy 4 cycles late failed it), but it runs
       only in ``make release-1.1-bench`` and CI, because sign-off's bench may
       not refer into the design; sign-off's own bench still passes RTL copies
       up to 16 cycles late. The first STATUS read after a core reset is
       exempt, as for bits 0 to 7.
     - eco-04, signoff-10
   * - Release 1.3 change
     - The release 1.3 bench can no longer see at the ports that the banks
       keep their entries across a core reset, because a readout now needs a
       new integration, which replaces them. The check that a solve taken in
       the core's first idle cycle is taken uses the same probes as above.
       The edit's proof and sign-off's equivalence compare with scan_en at 0;
       the chains are checked by the scan shift simulation. The version gate
       leaves the old inverter of read data bit 17 in place with no load.
     - eco-04, signoff-10
   * - Release 1.2 spares
     - Fifty-two islands were needed for the 25 um reach, not the 40 of the
       plan, and the BUF type's worst reach is 24.8 um. The spare check
       takes a tie's wire as twice the half-perimeter of its cells rather
       than the routed length, and finds each cell's nearest spare among
       the six islands nearest its 1 um bin, which can only overstate a
       reach.
     - eco-03, signoff-09
   * - Scan wire
     - Stitching the chains in clock-leaf order added 9.3% of routed wire.
       An order by location within and between leaves cut it by 6.2% but
       lost setup and hold margin, and was not kept.
     - route-02, route-03
