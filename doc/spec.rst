=========================
Titawin-ACM specification
=========================

Titawin-ACM correlates one subband of the 256-element station stream into the
2,056 covariance entries that its instance owns, forms the per-element sums of
a least-squares gain update against a weighted sky model, and reads the
entries out corrected by the inverse gains. It is hardened once as an ASAP7
macro and arrayed 16 times on the chip. The design is one flat level with top
module ``acm``, and nothing inside it is hardened separately. Its ports,
registers, commands and number formats are specified in Titawin-ACM ports and
registers.

This document describes release 1.3. Release 1.1 added a sticky clamp flag
(STATUS bit 11) to release 1.0 as a functional ECO on the signed-off layout
(sections Clamp flag and Repair after routing), release 1.2 added spare cells
to the layout of release 1.1 with no change of function (section Spare
cells), and release 1.3 refuses a solve or readout without a complete
integration as a change in the metal layers of release 1.2 alone (section
Metal-only change). Release 2.0 is a speed grade of release 1.3 with
``core_clk`` at 1.1 GHz, laid out again from synthesis in the outline and
pins of release 1.3 (section Release 2.0: a 1.1 GHz speed grade). Sizes,
floorplan, clock tree and scan figures are those measured on release 1.0
unless a section says otherwise, and none of them describes the layout of
release 2.0.

Block structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Module
     - Contents
     - Clock
   * - ``acm``
     - Reset synchronizers, the units below, scan ports
     - both
   * - ``acm_stream_pass``
     - Three pass-through stages without reset, capture stage exported to the
       integrator
     - ``core_clk``
   * - ``acm_registers``
     - Register file, cfg side of the command channel, status and span
       receivers
     - ``cfg_clk``
   * - ``acm_core_control``
     - Command decode, operation state, status flags, span sender
     - ``core_clk``
   * - ``acm_integrator``
     - ``acm_capture``, ``acm_sample_store`` (``u_store0``, ``u_store1``),
       ``acm_pass_sequencer`` with two ``acm_entry_step`` walkers,
       ``acm_operand_tiles``, LANES × ``acm_lane``, ``acm_crossbar``, four
       ``acm_bank`` (``u_bank0`` to ``u_bank3``, each with its SRAM and
       read-modify-write unit)
     - ``core_clk``
   * - ``acm_calibrator``
     - ``acm_solve`` with ``u_sums``, ``acm_correct``, the shared
       ``acm_entry_round`` and ``acm_gain_product``,
       ``acm_coefficient_store`` (``u_model``, ``u_gains`` and the window
       port), ``acm_result_port``
     - ``core_clk``

The arithmetic modules ``acm_multiplier``, ``acm_complex_multiplier`` and
``acm_round`` serve the calibrator, and ``acm_group_pair`` decodes the cross
entries inside a group for both the solve and the readout. SRAMs sit behind
``acm_sram_256x128`` and ``acm_sram_256x64``, clock gates behind
``acm_clock_gate``, synchronizers behind ``acm_sync`` and reset
synchronizers behind ``acm_reset_sync``. An SRAM wrapper takes
request, write, address and write data in cycle n and gives read data in cycle
n+3, with a register on each macro input and output. Its read data holds
until the next read.

Strip map
---------

A 256-element array has 256 × 257 / 2 = 32,896 unique entries. With the
elements in 32 groups of eight, they split into 32 diagonal blocks of 36
entries (eight autocorrelations and 28 cross entries inside a group) and one
strip per group g, which holds rows 8g to 8g+7 against columns 8g+8 to 255,
that is 8 (248 − 8g) entries. Instance k takes groups a = k and b = 31 − k.
Its strips have 248 − 8k and 8k columns, 248 in all, so each instance owns
72 + 8 × 248 = 2,056 entries in 1,024 bank words (2,048 slots of 64 bits) for
any k, and the 16 instances cover each entry once.

.. list-table:: Strip map by instance
   :header-rows: 1

   * - k
     - a
     - b
     - Strip a columns
     - Strip b columns
     - Last word of strip a
     - Untouched elements
     - Most entries on one element
   * - 0
     - 0
     - 31
     - 248
     - 0
     - 1,023
     - none
     - 256
   * - 1
     - 1
     - 30
     - 240
     - 8
     - 991
     - 0 to 7
     - 248
   * - 2
     - 2
     - 29
     - 232
     - 16
     - 959
     - 0 to 15
     - 240
   * - 3
     - 3
     - 28
     - 224
     - 24
     - 927
     - 0 to 23
     - 232
   * - 4
     - 4
     - 27
     - 216
     - 32
     - 895
     - 0 to 31
     - 224
   * - 5
     - 5
     - 26
     - 208
     - 40
     - 863
     - 0 to 39
     - 216
   * - 6
     - 6
     - 25
     - 200
     - 48
     - 831
     - 0 to 47
     - 208
   * - 7
     - 7
     - 24
     - 192
     - 56
     - 799
     - 0 to 55
     - 200
   * - 8
     - 8
     - 23
     - 184
     - 64
     - 767
     - 0 to 63
     - 192
   * - 9
     - 9
     - 22
     - 176
     - 72
     - 735
     - 0 to 71
     - 184
   * - 10
     - 10
     - 21
     - 168
     - 80
     - 703
     - 0 to 79
     - 176
   * - 11
     - 11
     - 20
     - 160
     - 88
     - 671
     - 0 to 87
     - 168
   * - 12
     - 12
     - 19
     - 152
     - 96
     - 639
     - 0 to 95
     - 160
   * - 13
     - 13
     - 18
     - 144
     - 104
     - 607
     - 0 to 103
     - 152
   * - 14
     - 14
     - 17
     - 136
     - 112
     - 575
     - 0 to 111
     - 144
   * - 15
     - 15
     - 16
     - 128
     - 120
     - 543
     - 0 to 119
     - 136

The most entries on one element, 256 − 8k, fall on each row element of group
a (one autocorrelation, seven cross entries inside the group and one entry per
column of strip a). A column element has at most 16. The worst case for the
solve sums is therefore 256 contributions, at k = 0.

Data path
---------

Pass-through and capture
~~~~~~~~~~~~~~~~~~~~~~~~

The stream passes three registers: a capture stage within a few microns of the
west pins, a middle stage halfway across, and a forward stage at the east pins.
They have no reset, so a reset of one instance does not cut the stream for the
instances after it or for the beamformer. The fixed latency of three cycles
leaves no room for another stage, and each of the two hops across the block
has a full cycle for about 80 um of wire.

The capture reads the capture stage. It takes beats whose tag equals the
latched band, pairs beats 2g and 2g+1 into one 128-bit word, and writes word
(t, g) of the fill buffer at address {t[2:0], g[4:0]}, where t is the sample's
place in the block. The store sees at most one write every two cycles, and
always a whole word, so it needs no write mask.

Sample store
~~~~~~~~~~~~

Two 256x128 buffers alternate. A word holds elements 8g to 8g+7 at time t,
element 8g+n in bits 16n+15 to 16n with I in the low byte, so one buffer holds
one block of eight samples. The capture fills one buffer while the lanes read
the other. A full buffer is handed to the lanes when they are idle, and
otherwise waits for them. A waiting block is dropped as an overrun only when the
next block has a word to write before the lanes are free. Because each sample
of the band lies within its own 320-cycle period, the next block's first word
comes after the end of the waiting block's last period, and a pass with its
fill and drain (the table below) ends before that at every lane count. The
specified stream therefore never overruns, however the subbands interleave.

Pass schedule
~~~~~~~~~~~~~

``LANES`` lanes run in lockstep. A slot is eight cycles, and slot s gives entry
s × LANES + l to lane l. In cycle t of a slot each lane multiplies sample t of
its row element by the conjugate of sample t of its column element, and at the
end of the slot all lanes dump together. A pass issues ceil(2,056 / LANES)
slots with no idle slot.

.. list-table:: Pass by lane count
   :header-rows: 1

   * - LANES
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Slots
     - 294
     - 257
     - 229
     - 206
     - 187
     - 172
   * - Idle lanes in the final slot
     - 2
     - 0
     - 5
     - 4
     - 1
     - 8
   * - Issue span (cycles)
     - 2,352
     - 2,056
     - 1,832
     - 1,648
     - 1,496
     - 1,376
   * - Pass, hand-over to last bank write (cycles)
     - 2,374
     - 2,078
     - 1,854
     - 1,670
     - 1,518
     - 1,398
   * - Margin to a block period of 2,560 cycles
     - 186
     - 482
     - 706
     - 890
     - 1,042
     - 1,162
   * - Words split across two slots
     - 148
     - 0
     - 114
     - 0
     - 93
     - 0
   * - Most words to one bank in a slot
     - 1
     - 1
     - 2
     - 2
     - 2
     - 2

The issue span is what SPAN reports. A pass with S issue slots takes
8 × S + 22 cycles from the hand-over of its block to its last bank write. The
walkers prepare the first issue slot in a slot of their own, the lanes finish
in a tail slot after the last issue slot, and the last read-modify-write
drains after that. SPAN counts none of this fill and drain, and a pass that
is aborted reports no span.

Operand supply
~~~~~~~~~~~~~~

Two row tiles hold groups a and b and a column tile holds the current column
group, each as eight 128-bit words (1,024 bits, one per time t). The sample
store is read at most once a cycle. In the slot where a group is first needed,
word (t, group) is read in cycle t, used directly by the lanes that need it,
and shifted into its tile. Row tile A fills in slot 0 and row tile B in the
slot that issues entry 36, and neither slot needs any other group. A slot of at
most 12 entries spans at most three columns and so at most two column groups.
The older one is in the column tile and a new one is read directly.
Over all values of k and all lane counts from 7 to 12, no slot needs more
than one direct read, and no lane uses a tile word before it is loaded.

Lanes
~~~~~

Each lane forms the four 8 × 8 products of one complex multiply in one stage
and accumulates real and imaginary parts of 20 bits. One sample adds at most
2 × 128 × 128 = 32,768 to a part (both elements at −128 − 128j), so eight
samples stay within 262,144 = 2^18, which needs 20 bits signed. The two
products of a part and the running sum are added in carry-save form and
resolved by one 20-bit carry-propagate add (the memo on cyclic segmented
parallel prefix, sections 2 and 7).

Crossbar and banks
~~~~~~~~~~~~~~~~~~

In issue order, two cross entries share one 128-bit word and four
autocorrelations share one word (two to each 64-bit slot). The word number w
runs from 0 to 1,023, its bank is w mod 4 and its address w div 4. At eight
lanes a slot dumps four consecutive words, one to each bank.

.. list-table:: Bank word fields, 32-bit two's complement
   :header-rows: 1
   :widths: 30 35 35

   * - Bits
     - Cross entries
     - Autocorrelations
   * - 31:0
     - position 0, real
     - position 0
   * - 63:32
     - position 0, imaginary
     - position 1
   * - 95:64
     - position 1, real
     - position 2
   * - 127:96
     - position 1, imaginary
     - position 3

An entry reaches at most 4,096 × 262,144 = 2^30 after 32,768 samples, which
needs 32 bits signed, so the entries are exact over the longest integration.

Each bank has a read-modify-write unit at its macro pins and a queue that
holds one word at seven or eight lanes and two words above eight lanes, where
a slot can put two words into one bank. A word is always written whole, either
from a read of it or from a complete set of its dumps. In the first block of an
integration the dumps replace rather than add, and a word whose dumps are split
across two slots is read and merged in both, so the half not yet dumped keeps
whatever the read returned until the slot that dumps it. The
read-modify-write issues its write three cycles after its read, so the second
read of a split word, eight cycles after the first, sees the first write.

Solve
~~~~~

One pass reads each entry with its sky model bytes and the gains of its two
elements and adds its contributions (Titawin-ACM ports and registers, section
Solve). The solve walks the diagonal block of group a, strip a, the diagonal
block of group b and strip b, and issues one entry every two cycles. A
separate 16 × 8 complex multiplier forms X = R × conj(M). The 25 × 16 complex
multiplier of ``acm_gain_product`` then forms X × g_q for element p, and one
cycle later conj(X) × g_p for element q, which it obtains from the same
product by exchanging the parts of g_p and of the result. An
autocorrelation takes only the first product. \|M\|² × \|g\|² is formed in
step on a separate multiplier. The entry select with its shift-round-saturate
stage (``acm_entry_round``) and the gain multiplier are shared with the
readout, which does not run at the same time as a solve.

The gains of the eight row elements of a group, and their squares, are read
into registers before the group's diagonal block. In a strip the gain of the
column element is read once per column. Eight row accumulators and one column
accumulator hold the running sums. The sums memory ``u_sums`` is accessed as
follows:

* In strip a, each column's sums are written once, after its eight entries.
* After strip a, the eight row sums of group a are written.
* Before group b, the sums of its eight elements, which are columns of strip
  a, are read into the row accumulators.
* In strip b, each column's sums are read, added to and written back, since
  every column of strip b is also a column of strip a.
* After strip b, the eight row sums of group b are written.

The first access to an element in a solve is therefore a write, and each later
access adds to sums of the same solve. Elements 0 to 8k − 1 are not accessed
and are sent as zero. A pass makes 272 + 8k accesses to ``u_sums``, and a
column's read and the previous column's write fall on different cycles. When
the pass ends, the sums leave element by element through the result port, one
element of three beats every three cycles while ``res_ready`` is high. A solve
takes about 4,970 ``core_clk`` cycles without stalls, of which 4,112 issue the
entries and 768 send the sums.

.. list-table:: Solve widths
   :header-rows: 1
   :widths: 40 40 20

   * - Quantity
     - Worst case
     - Bits
   * - R = S(entry), per part
     - −32,768 to 32,767
     - 16
   * - X = R × conj(M), per part
     - \|X\| ≤ 32,768√2 × 128√2 = 2^23
     - 25
   * - One N contribution, per part
     - \|X\| × \|g\| / 2^14 ≤ 2^23 × 2^15.5 / 2^14 = 2^24.5
     - 26
   * - One D contribution
     - 2^15 × 2^31 / 2^28 = 2^18
     - 20
   * - N after 256 contributions
     - below 2^32.5
     - 34
   * - D after 256 contributions
     - at most 2^26
     - 28

The sums are held in 40 bits, which leaves more than six bits of margin over
the worst case, so the wrap that the 40-bit format allows does not occur.
Multiplies wider than 8 × 8 are split into registered 8 × 8 digit products,
which the next stage sums as one carry-save tree with a single
carry-propagate add (the memo on cyclic segmented parallel prefix, sections 2
and 7). The gain product thus takes four stages: operands, digit products,
sum, and the rounding of the 41-bit result to 27 bits. The row and column
accumulators add each contribution with one 40-bit add.

Correction and readout
~~~~~~~~~~~~~~~~~~~~~~

A readout walks the bank words in issue order and reads each word once per
result beat, so a word of two cross entries is read once and a word of four
autocorrelations twice. The entries of a beat are issued two cycles apart on
the shared entry select and gain multiplier. Y = R × h_p is formed first, and
Z = Y × conj(h_q) five cycles later on the same multiplier. A beat therefore
leaves at most every four cycles, and a readout takes about 4,140 ``core_clk``
cycles without stalls. The inverse gains of the 16 elements of groups a and b
are read into registers as the readout starts, and the column element's gain
is read with the first word of each column.

The multiplier does not conjugate. For Z it multiplies Y, with the parts of Y
exchanged, by h_q, and then exchanges the parts of the product, which gives Z
as Titawin-ACM ports and registers defines it (section Readout). Both
exchanges are needed. With R = 1, h_p = 1 and h_q = j, Z is −j (ZI = 0,
ZQ = −1), whereas exchanging the parts of Y alone would give −1.

R × h_p is at most 2^31 per part, so Y = rne(R × h_p, 14) needs 19 bits and is
not saturated. Y × conj(h_q) is at most 2^32.5, and after rounding by 14 bits
it is saturated to 16-bit I and Q. Two corrected entries make one result beat.

Clamp flag
~~~~~~~~~~

STATUS bit 11 (clipped) records whether a solve or a readout clamped an entry
(Titawin-ACM ports and registers, section STATUS). It reuses the saturation
tests that the data path already has. ``acm_entry_round`` tests each part
against the 16-bit range after the shift and rounding, and the test counts
only in a cycle in which the round stage holds a valid entry. The imaginary
part of an autocorrelation is forced to zero before that stage, so it never
gives a clamp. In the readout, the sat16 test of each part of Z counts only
when the pair stage holds a valid entry, which is before the result buffer.

The two tests are ORed into the flop ``clipped`` in ``acm_calibrator``. One
cycle later it sets the sticky flop ``status_clipped`` in
``acm_core_control``. A solve or readout command taken by the core clears
``status_clipped``, and so does a core reset. An integrate command leaves it.
It is bit 7 of the core status word and crosses to ``cfg_clk`` with the other
status bits (section Clocks and crossings).

A solve or readout ends only once its pipeline has drained, and after that
the done flag and the busy flop each take a further cycle. An abort drains the
entries in flight in the same way. Every entry read by the operation has
therefore passed both tests two cycles or more before busy falls, and
``status_clipped`` is set no later than the cycle in which busy falls.

Result port
~~~~~~~~~~~

A read that feeds the result port (banks, gains, sums) is issued only against
a free place in the output buffer, which has eight places and holds all reads
in flight. A readout reserves one place as it reads the bank word of a beat,
and the sums output reserves three places as it reads an element. A stall
therefore stops the reads at their source, and no word waiting at a macro
output is lost or read twice. The buffer is followed by a skid register and
the output register, both at the north pins. ``res_ready`` only loads flop
enables, and ``res_valid`` comes from a flop ANDed with the synchronized core
reset, whose fall follows ``core_rst_n`` without a clock edge.

Registers and core control
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file, the cfg side of the command channel and the status and span
receivers run on ``cfg_clk``. The core control decodes commands, holds the
operation state and the status flags, starts and stops the integrator and the
calibrator, and routes window requests to the coefficient store after checking
the refusal rules. Opcodes other than the four commands travel to the core like
any command and are refused there. An abort that the core takes in the cycle
in which the running operation ends does nothing, and only an abort of an
integration sets the aborted flag. The core control also holds the sticky
clamp flag ``status_clipped`` (section Clamp flag).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 18 32 15 15

   * - Instance
     - Macro
     - Word
     - Written by
     - Read by
   * - ``u_store0``, ``u_store1``
     - ``fakeram_256x128``
     - Eight elements at one time t
     - capture
     - lanes, through the tiles
   * - ``u_bank0`` to ``u_bank3``
     - ``fakeram_256x128``
     - Two cross entries or four autocorrelations
     - read-modify-write units
     - solve, readout
   * - ``u_model``
     - ``fakeram_256x128``
     - Sky model bytes of bank address m, bytes 4b to 4b+3 for bank b
     - register window
     - solve
   * - ``u_sums``
     - ``fakeram_256x128``
     - One element: N real in bits 39:0, N imaginary in 79:40, D in 119:80,
       bits 127:120 unused
     - solve
     - result port
   * - ``u_gains``
     - ``fakeram_256x64``
     - One element: g I, g Q, h I, h Q in Q1.14
     - register window
     - solve, readout

The kit's SRAM views are characterized at the typical corner only, so their
arcs are derated by 10% at all corners. The clock-to-output is then about
240 ps and setup and hold about 55 ps. Figures below that rest on these
views are estimates.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``cfg_clk``
     - ``scan_en``
   * - func
     - 1.0 ns
     - 10 ns, asynchronous
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1

``core_clk`` drives everything but the register file and its half of the
crossings, which run on ``cfg_clk``. All flops are clocked on the rising edge.
Release 2.0 runs ``core_clk`` at 909 ps in func, and its shift mode is as
above.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 26 14 60

   * - Signal
     - Direction
     - Method
   * - Command and window request
     - cfg to core
     - Four-phase request and acknowledge through ``acm_sync``. The opcode,
       configuration words and window fields sit in cfg registers that do not
       change while the request is up. The core takes a request only on a
       rising edge of the synchronized request, and its edge detector resets
       to 1, so a request left high across a core reset is not taken. The
       window word reaches the memories' input registers only while a window
       operation is pending, because those registers also load on every pass
       read and would otherwise sample a word of the other clock.
   * - Acknowledge, refused bit, window read data
     - core to cfg
     - The acknowledge through ``acm_sync``. The refused bit and the 128-bit
       read data sit in holding registers without reset, stable while the
       acknowledge is high. The cfg side raises a new request only once the
       synchronized acknowledge is low, and gives up a waiting request as
       refused when it sees the core in reset.
   * - Status bits 0 to 7 and 11, core in reset
     - core to cfg
     - Two flops without reset for each bit. The core status word goes
       through an eight-bit ``acm_sync`` (seven bits in release 1.0), whose
       bit 7 is ``status_clipped``, and core in reset through its own.
       Having no reset, these flops keep showing the core's state through a
       register port reset.
   * - Issue span
     - core to cfg
     - Holding register without reset, loaded only while no transfer runs, and
       a four-phase handshake. The cfg register loads when the synchronized
       request rises, and the cfg acknowledge follows the synchronized
       request, so a transfer cut by a cfg reset is loaded again after it.

Registers that carry data across a crossing have no reset, so a reset of
either side cannot tear a word that the other side is sampling. Passes end at
least 1,398 cycles apart, and a span transfer takes under 100 core cycles, so
no span is skipped. Crossing paths are bounded to one ``core_clk`` period
rather than cut, so that held data settles before the synchronized request can
sample it. The same bound covers the crossing from ``status_clipped``.

Resets
------

Each reset asserts asynchronously and is released through a two-stage
``acm_reset_sync``. The logic behind it resets synchronously from the
synchronizer output, because the kit's scan flops have no asynchronous reset,
and the synchronizers are the only asynchronous flops. Data registers have no
reset unless the function needs one. ``res_valid`` and ``reg_ack`` are also
forced low by the synchronizer output, which falls with the pin, so no
handshake completes in the cycles before the first edge.

The minimum pulse of eight ``cfg_clk`` cycles lets the other domain see each
reset through its two-flop synchronizer (at most three cycles of 10 ns) and
lets a command handshake cut by a cfg reset drain before the release, since
the request falls on the first edge and the acknowledge follows within about
four ``cfg_clk`` cycles. What a reset of each domain alone does at the ports is
specified in Titawin-ACM ports and registers, section Resets.

The register port learns of the core's reset through a synchronizer, so it
still sees the core in reset for up to three ``cfg_clk`` cycles after the core
has left it. A COMMAND or WINDOW_CMD access in that time may be refused or
served, so the host reads STATUS until core_in_reset is 0 before its first
such access.

Clock gating
------------

Each register group with an enable is gated through ``acm_clock_gate``, one
gate per enable group, built on the kit's integrated clock gate with its test
enable on ``scan_en``. A single control flop may use a plain enable instead.
A gate is forced open while its domain's reset is asserted, so that a gated
register still sees the edges that reset it. Registers without reset that must
keep their values through a reset are the exception. These are the
configuration, window and request registers of the register port, its SPAN
register, and the core's holding registers for the window read data and the
span. Their gates are not forced open, and their enables fall with the reset,
because an open gate would load BAND and the others from ``reg_wdata`` during
a register port reset, or change a word that the other side may be sampling.

Scan
----

All flops except the reset synchronizers are scanned. Synthesis gives 12,936
registers, of which four are reset synchronizer stages and 242 run on
``cfg_clk``. Eight chains are stitched by location after the first global
placement, seven on ``core_clk`` of 1,813 or 1,814 flops each and one of 240
flops on ``cfg_clk``, so no chain crosses domains. Chain c runs from
``scan_in[c]`` to ``scan_out[c]``, and each scan pin pair sits on the north
edge above the strip of the block that its chain covers. Once the clock tree
is built, each chain is stitched again with the flops of one leaf net in a row,
keeping its ends, so that few shift paths cross from one leaf to another and
need hold buffers. In shift mode both
clocks run at 100 MHz, and a full load takes 1,814 cycles, or 18.1 us. A short
simulation shifts a pattern through each chain.

The release 1.1 edit adds two scan flops on each clock. The two ``cfg_clk``
synchronizer stages join chain 7 side by side, and it grows from 240 to 242
flops. Of the two ``core_clk`` flops, ``clipped`` joins chain 6 and
``status_clipped`` joins chain 1, which then hold 1,815 and 1,814 flops, so a
full load takes 1,815 cycles. Each new flop is stitched between two flops of one leaf net of its own
clock, and no synchronizer stage sits at a chain end. Shift hold at FF is
checked after the repair of the edited layout.

Release 1.2 adds 104 spare scan flops that stay outside the chains while they
are unused, each input tied low in its island (section Spare cells). The
chains and their lengths are those of release 1.1.

Timing
------

Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with 5% on-chip variation, 30 ps of setup uncertainty and 8 ps of hold
uncertainty. Port budgets count from the mean clock arrival at the port
registers, so the insertion delay cancels across the hop between two identical
instances. The port registers must therefore sit within 50 ps (5% of the
period) of their clock's mean arrival.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 22 18 18 42

   * - Ports
     - Outside
     - Inside
     - Use
   * - ``stream_in_*``
     - 650 ps
     - 320 ps
     - Pin to capture flop, with setup and variation
   * - ``stream_out_*``
     - 650 ps
     - 320 ps
     - Forward flop clock-to-output and output buffer
   * - ``res_*``
     - 450 ps
     - 520 ps
     - Output flops, ``res_ready`` into flop enables only
   * - ``reg_*``
     - 4 ns
     - about 6 ns
     - Register file on ``cfg_clk``
   * - ``scan_*``
     - 40% of the period
     - 60% less 30 ps
     - First and last flop of each chain

Inside is the period less the outside delay and 30 ps of uncertainty (1,000 −
650 − 30 = 320 ps for the stream). Across a hop the budgets close exactly:
320 ps in the first instance, 300 ps of repeated channel, 320 ps in the second
instance and 2 × 30 ps of uncertainty make 1,000 ps. The 350 ps that each
neighbor keeps is its 320 ps plus its uncertainty. Both stream budgets are met
only with the capture and forward flops at their edges.

Each SRAM input is driven from a flop and each output is captured in a flop
at the macro pins, so an SRAM path is one macro delay and a short wire. At FF
a pin flop's clock-to-output (about 43 ps) does not cover the macro's derated
55 ps hold plus 8 ps of uncertainty. Each SRAM clock is therefore planned to
arrive 20 to 40 ps before its pin flops' clock, inside the skew limit, which
leaves 0 to 20 ps of hold slack before any wire delay instead of delay buffers
on about 1,300 macro inputs. With the clock 40 ps early, the input side keeps
1,000 − 40 − 55 − 30 = 875 ps for the pin flop and its wire, and the output
side gains the 40 ps on top of the 1,000 − 240 − 30 = 730 ps left after the
macro. These SRAM figures are estimates.

A pipeline stage holds at most about an 8 × 8 multiply, a 40-bit add, or a 4:1
mux level with a short add. The lane multiply, the lane accumulation, the bank
add and each solve and correction multiply get separate stages.

The constraints carry these exceptions, each with its reason:

* The reset pins have no launching clock. Their assertion must reach the
  synchronizers and the outputs it forces low within one ``core_clk`` period,
  and their release is the synchronizers' job, so they carry a maximum delay
  and no hold check.
* Paths between ``core_clk`` and ``cfg_clk`` carry a maximum delay of one
  ``core_clk`` period and no hold check (section Clocks and crossings).
* ``scan_en`` is held at 0 in the func mode, where it is static.

Floorplan
---------

The outline is a rectangle whose north-south edge is 1.4 times its east-west
edge, sized for 52% utilization of cells and macros over the core. The
floorplan script derives it from the synthesized cell area, counted after the
scan swap, and holds no fixed size. The plan estimated 7,450 um² of cells. The
built design has 8,460 um² of cells and 11,938 um² of macros (eight
16.72 × 84 um macros and one 16.72 × 42 um macro), so the core needs
20,398 / 0.52 = 39,230 um². That gives a core of 167.1 × 234.9 um and, with
1.08 um on each side, a die of 169.3 × 237.1 um at a ratio of 1.400. After
placement the utilization is 52.9%.

Macros stand upright with their pins on one long side. They go in facing pairs
around a 20 um channel that holds their pin registers and read-modify-write
logic. The west macro of each pair is mirrored (MY) and the east one is placed
as drawn (R0), so both pin edges face the channel. A pair is 2 × 16.72 + 20 =
53.4 um wide, two pairs take 106.9 um of the 167.1 um core width, and the
middle 60.2 um holds the logic. The channel's 1,680 um² holds the pair's 532
pin flops (about 194 um²) and the adders with room to spare.

.. list-table:: Macro placement, die coordinates
   :header-rows: 1
   :widths: 26 22 26 26

   * - Macros
     - Place
     - x (um)
     - y (um)
   * - ``u_store0``, ``u_store1``
     - south-west pair
     - 1.1 to 54.5
     - 1.1 to 85.1
   * - ``u_bank0``, ``u_bank1``
     - south-east pair
     - 114.8 to 168.2
     - 1.1 to 85.1
   * - ``u_model``, ``u_sums``
     - north-west pair
     - 1.1 to 54.5
     - about 152 to 236
   * - ``u_bank2``, ``u_bank3``
     - north-east pair
     - 114.8 to 168.2
     - about 152 to 236
   * - ``u_gains``
     - middle, pins facing west
     - 76.3 to 93.0
     - from 2 um above the corridor, 42 um tall

The sample store pair sits under the west end of the corridor, beside the
capture. The bank pairs sit at the east end, south and north of the corridor,
so that the lane dumps and the solve reads travel about the same distance to
all four banks. The model and sums pair and the gains sit in the north half
beside the solve. The lanes, tiles and crossbar fill the south middle, and the
solve, correction, result port and registers fill the north middle.

The stream corridor is a band of 24 um across the whole width, midway between
the macro rows (about y = 106.5 to 130.5 um). It holds the three pass-through
stages and the 69 stream pins of each edge on M6. The capture and forward
stages are fenced into regions 4.32 um wide at the west and east ends of the
corridor. Each ``stream_out`` bit leaves on the same M6 track as its
``stream_in`` twin. At five M6 tracks (0.32 um) apart, the 69 pins span
21.8 um of the corridor.

The north edge holds the other 163 pins on M5. The clock, reset, scan enable,
register and result pins sit in a row around the middle, eight M5 tracks
(0.384 um) apart, about 56 um in all, between the north macro pairs. Each scan
pin pair sits above the chain that it serves. A buffer is placed at every
signal port before the clock tree is built. Signal routing uses M2 to M7, because the
router starts at M2 and M1 carries the cells' pins and rails, and nothing is
routed above M7.

Rows narrower than 14 um beside a macro get no tap cells, so each gap between
a macro and the core edge or another macro is either closed or at least 14 um
wide. The pairs stand against the core edges, the channels are 20 um, and the
gains macro leaves about 22 um on each side to the north pairs. The macros
have a 2 um halo. Placement, pins and macros are set by Tcl that finds
objects by query. The floorplan check in CI holds the placed design to the
utilization, halos, pin sides, matched stream tracks, macro orientation,
chains and routing layers. The placement stage fails on any warning or error
from reading the constraints and on any endpoint that the timer reports as
unconstrained, naming the endpoints; its failing case in tests/cases/ takes
the driver of ``res_last`` out of timing and runs in CI on release 2.0's
floorplan.

Power grid
----------

The block's grid uses the cells' M1 and M2 rails and straps on M5, M6 and M7.
Its supply pins are the M7 straps, 10.8 um apart for each net. M5 straps cross
each macro, about six of each net over its 16.72 um width, and drop to its M4
supply pins. The chip's M8 and M9 grid feeds the M7 straps where they cross.
The chip's M8 straps are assumed 20 um apart for each net, so each M7 strap
meets about 11 of them over the block's height. Sign-off's IR analysis is fed
at these M7 to M8 crossings.

The static IR drop must stay within 2% of the supply on each rail, counted
from the chip's supply to the cells. Because the drop of the chip's grid and
that of the block add, the block takes 1.5% (10.5 mV at the nominal 0.7 V)
from the M7 to M8 crossings down to the cells, and the chip's M8 and M9 grid
keeps 0.5%. Sign-off holds the block's figure to the 2% limit, and the 1.5%
share is read from its IR report.

For IR analysis each 256x128 macro counts 3 mW and the 256x64 macro 2 mW,
26 mW in all. Sign-off adds these figures to a macro's own Liberty power
(1.345 pJ an edge, about 2.8 mW at 1 GHz). The flow therefore gives sign-off a
copy of each SRAM view, made at build time by a committed script, with the
power groups removed and the timing untouched, so that each macro counts its
stated power alone.

Clock tree
----------

The ``core_clk`` pin is near the middle of the north edge. Insertion delay
must stay within 350 ps and skew within 80 ps, counting the macros' clock
pins, and the port registers must sit within 50 ps of their clock's mean
arrival. The tree is built by the router's standard tree builder from
BUFx16f and BUFx12f class buffers with a skew bound of 40 ps, and its trunk
nets are routed on M5 to M7.

The SRAM clock pins are taken off the clock net before the tree is built, since
the builder would otherwise drive them from a separate tree well ahead of
their pin registers. Each SRAM then hangs on a net of the ungated register
tree through a short chain of buffers of its own. The net and the buffer size
are chosen by measuring the arrivals, so that each SRAM clock leads its pin
registers' clock by about 20 to 40 ps at SS, as planned in section Timing.
The choice is made again after setup repair.

A routed trial measured an insertion delay of 177 to 241 ps and a skew of
64 ps at SS, the SRAM clock pins included, with every port register within
8 ps of its clock's mean arrival. The SRAM leads and the skew figure rest on
the typical-only SRAM views and are estimates. ``cfg_clk`` drives a small tree
of 242 flops in the north middle.

Repair after routing
--------------------

Routing ends with the extracted wires of the routed database. The ECO stage
(``make eco``, ``flow/eco.tcl``) then repairs on the extracted wires of that
database, extracted as sign-off extracts them. From the same rules the
router's own extraction gives the wires about 8% more capacitance, and on the
same layout it read hold at FF up to 3 ps better and setup at SS 8 ps worse
than sign-off's extraction (runs/eco-01.rst). Hold is repaired at every
corner up to a margin of 6 ps wherever it falls short, and setup only where it
misses. Every existing cell is locked while the new cells are legalized, and
the repair may neither move cells along late paths nor change the clock tree.
The wires of the nets whose pins changed are removed and routed again, and all
other wires stay. Because the new wires shift hold by a few tenths of a ps, a
round that ends short of the margin is followed by another on the new
extraction, up to three rounds. The stage fails on a router violation beyond
those that routing left, on negative setup or hold at any corner, and on any
change to the driver, loads or wire of a clock net. Its before-and-after
figures are written to ``reports/eco_summary.txt``.

The stage sources every ``eco/*.tcl`` on the routed database ahead of its
repair, and make counts those files among its inputs. A script placed there
would therefore change the rebuild of the frozen release, so a later change
to the frozen design is kept in a subfolder of ``eco/``, which that pattern
does not reach. rtl/, model/ and the sign-off configurations of releases
1.0 to 1.3 stay as they were released. The flow scripts and the shared
constraints have since gained inputs for a speed grade, whose defaults are the
released values (section Release 2.0: a 1.1 GHz speed grade), so make still
rebuilds releases 1.0 to 1.3 as they were signed off. The testbench is a
locked file of the specification. Sign-off's lock check compares tb/, with
its list of open items ``tb/pending``, and the source patches
``eco/release_1_1/source.patch`` and ``eco/release_1_3/source.patch``, whose
testbench hunks make the bench of the release 1.3 sources, with their locked
copies.

Release 1.1 is the first such change, and ``eco/release_1_1/`` holds it:

* ``source.patch`` changes the RTL, the model and the testbench. Make applies
  it with ``patch -p1`` to a copy of rtl/, tb/, model/ and design.json in
  ``build/acm_1_1/tree/``.
* ``acm_eco_logic.sv`` holds the added logic, written against the outputs of
  the existing flops. Synthesis maps it to cells for the edit, under the
  constraints in ``acm_eco_logic.sdc``.
* ``edit.tcl`` is the layout edit.

The edit runs from its own make target in its own build folder,
``build/acm_1_1/``, on a copy of the release 1.0 database as this stage left
it, before fill. The finished database cannot be edited, because fill leaves
no free site and placement must be kept. The edit places the new cells in free
sites, moves no existing cell, and routes again only the nets that it touched.
Each existing net that the added logic reads gets one new load, a buffer of
the edit placed a quarter of the way from the net's driver, so that the paths
of release 1.0 on that net keep their timing. The clock pins of the new flops
go on ungated leaf nets of their own clock that feed no SRAM clock chain and
no port register. The edit's own check fails if any other clock pin joins or
leaves a clock net, or if a clock net changes driver, and a failing case in
tests/cases/ puts a new flop on a gated leaf. The router may move other wires
aside near the new ones. A clock wire other than the joined leaves may change
by up to 1 um, which moves its arrival by far less than 0.1 ps, and the edit
lists each one. A larger change fails.

This stage then runs unchanged on the edited database in ``build/acm_1_1/``.
Its clock baseline is therefore taken after the edit, and its hold repair to
the 6 ps margin may again change no clock net. Fill and the final checks,
GDS, the hand-off views, the two-instance comparison and the project's own
checks follow on the release 1.1 layout, where insertion delay, skew, port
register arrival and SRAM leads are measured again. ``make signoff`` builds
release 1.0, release 1.1 on it and release 1.2 on release 1.1 from a clean
checkout, and runs sign-off on all three (section Spare cells).

Release 1.1 is signed off by a configuration of its own
(``signoff/acm_1_1.toml``). It includes the same locked limits and carries the
modes, macros, crossings, inserted scan, faults and kept mutants of the
release 1.0 configuration, with the crossing from
``u_core_control.status_clipped`` among the synchronizer entries. Its design
and bench point at the patched copy, and its equivalence reference at the
synthesis of the patched RTL. Its ``[frozen]`` table starts from the release
1.0 database after this stage and keeps the ports, pins, pin order, outline
and placement, and its goals bound the cells added and the nets routed again.

Spare cells
-----------

The block is placed 16 times on the chip, so a fix after its base layers are
made should need new metal masks only. From release 1.2 the layout holds spare
gates for such a fix, in islands over every standard-cell region. Each island
holds 22 spares and two tie cells:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Count
     - Use in a patch
   * - ``NAND2x1_ASAP7_75t_L``
     - 4
     - gating, inversion with both inputs joined
   * - ``NOR2x1_ASAP7_75t_L``
     - 4
     - gating, inversion with one input tied
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - inversion
   * - ``AOI22x1_ASAP7_75t_L``
     - 2
     - and-or with inversion
   * - ``OAI22x1_ASAP7_75t_L``
     - 2
     - or-and with inversion
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - parity, comparison
   * - ``XNOR2x1_ASAP7_75t_L``
     - 1
     - comparison
   * - ``AO22x1_ASAP7_75t_L``
     - 2
     - 2:1 multiplexer with an inverter on the select
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - buffering, delay
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a register, of the design's own scan flop type
   * - ``TIELOx1_ASAP7_75t_L``
     - 2
     - ties every spare input low

The gates are of x1 size or larger, since the flow bars the xp and x1p sizes,
and of the base threshold. An island takes about 11 um of row (3 um²).

A patch path runs from the existing logic out to an island, through its spare
gates, and back. At 1.0 GHz such a patch of two spare gates should cost no
more than a tenth of the cycle at SS. With a local load of 2.9 fF a NAND2x1
switches in about 28 ps at SS (20 ps input slew), and each further fF adds
about 5.1 ps. A wire adds 0.173 fF and 32 ohm per um at the kit's estimate,
so a 25 um leg adds 4.3 fF, about 22 ps at its x1 driver, and under 2 ps of
its own RC delay. Two legs of 25 um and two gates then come to about 100 ps.
Every placed cell must therefore have an unused spare of each type within
25 um, measured Manhattan from cell centre to cell centre. The edit places
island centres 3 um inside that reach, to leave room for the spread of an
island's cells, on a chequered lattice whose diamonds tile the regions, then
adds centres where cells are still out of reach and keeps at least one in
each region: the four macro channels, the strips beside the gains macro, the
corridor outside its capture and forward fences, and the middle column north
and south of them. That takes 52 islands, more than the 40 that a plain
25 um grid would suggest, because the 20 um channels and the edges of the
regions waste much of each island's reach. The 52 islands add 1,248 cells
(1,144 spares and 104 ties).

Every spare input, the flops' D, SI, SE and CLK pins included, is on one of
its island's two tie nets, 28 pins to each. The kit gives the tie cell no
capacitance limit, so each tie is held to that of the smallest inverter,
46.08 fF, and carries about 28 fF of pins and wire. No spare output is
connected. The spare flops are therefore on no clock net and in no scan
chain, and the clock tree, the chains and their lengths stay as they were.
Spares and ties are named ``spareNN_TYPE_K`` (island NN, such as
``spare07_nand2_3`` or ``spare07_tie_0``), and a tie's net takes the tie's
name with ``_net`` added, since a Verilog netlist may not give a cell and a
net one name. Spares, ties and tie nets are marked do-not-touch in the
database, so that no later repair sizes, buffers or removes them. The list of
all spares with their places is in doc/spares_1_2.txt.

A spare is unused while every input is on a tie net of its own island and no
output drives anything. The spare check (``scripts/spare_check.tcl``) judges
spares by that state and not by name alone. It counts the types in each island
and checks the flop type, the ties and their loads, the reach of each type
from every placed cell to the nearest unused spare, and that each region holds
an island. The reach binds in release 1.2, where nothing is used yet. A later
change lists the spares that it used and reports the reach of each type over
those left. The floorplan and scan check exempts unused spare flops from the
chains, and any other flop outside them fails it.

A metal-only change that uses spares disconnects their inputs from the tie
nets and wires them to the patch, which changes only the metal and via
layers. The ties are low, so an input that the patch does not use may stay
on its tie only where a low input is neutral: a NOR2 input, one input of an
OAI22 pair, a whole AO22 or AOI22 pair, or an XOR2 or XNOR2 input. Any other
unused input is joined to a used input of the same gate, so a NAND2 inverts
with both inputs joined. A spare flop used as a register takes its clock pin off the tie and
onto a nearby ungated leaf of its clock, free of SRAM clock chains and port
registers, and is stitched into a chain of that clock between two flops of the
same leaf, never at a chain end, as the release 1.1 edit did. The clock and
chain checks then count it like any other flop.

Release 1.2 adds the islands as an edit on the layout of release 1.1, in
``eco/release_1_2/`` (``islands.tcl`` for the mix, names, reach and regions,
``spares.tcl`` for the edit). ``make release-1.2-layout`` runs the edit in
``build/acm_1_2/`` on a copy of release 1.1's database after its ECO stage,
before fill. It places the islands in free sites with every existing cell
locked, connects the ties, routes only the 104 new tie nets, and fails if any
existing cell moved, if a spare stands in a fence, if a clock net gains or
loses a load or changes driver, if a clock wire moves by more than 1 um, or on
a router violation. A failing case puts a spare flop's clock pin on a leaf. The
ECO stage then runs unchanged on the edited database, followed by fill, the
final checks, GDS, the hand-off views, the two-instance comparison, the spare
check and the project's own checks. The RTL, model and testbench are release
1.1's patched copy, so the function, INFO (0x0101), the ports, pins, outline
and LEF stay as in release 1.1.

Release 1.2 is signed off by ``signoff/acm_1_2.toml``, which carries the
tables of the release 1.1 configuration and points its design, bench and
equivalence reference at release 1.1's patched sources. Its ``[frozen]``
table starts from release 1.1's database after the ECO stage and keeps the
ports, pins, pin order, outline, placement and clock tree. The clock tree
item counts every added flop as a sink, whatever drives its clock pin, so the
spares' prefix stands under ``except`` with that reason. Its goals bound the
cells added and the nets routed again, each with its estimate in the file.

Metal-only change
-----------------

Release 1.3 is the first change made with the spares. A solve or a readout is
refused while STATUS integration_complete is 0, and INFO reads version 0x0103
(the interface document gives the rule). Both changes are made in the metal
and via layers below M5, so a chip whose base layers were made for release 1.2
takes release 1.3 with new masks for M1 to M4 and V1 to V3 only.

The source patch ``eco/release_1_3/source.patch`` is applied after release
1.1's to a copy of the sources. It changes the core's command decode and the
version constant of the RTL, the model's version, and the testbench. The
synthesis of the patched RTL is the reference of the edit's proof and of
sign-off's equivalence check. The layout is not synthesized again.

The netlist change was worked out by hand from release 1.2's netlist
(``eco/release_1_3/patch_list.tcl``) and takes two spares:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Spare
     - Output net
     - Function
   * - ``spare13_aoi22_1``
     - ``eco13_opcode2_n``
     - The complement of opcode bit 2 as the decode of solve and readout
       reads it, forced low for opcodes 2 and 3 while integration_complete
       is 0: ~(op[2] | op[1]·~integration_complete). Opcodes 2 and 3 then
       decode as 6 and 7, which are refused in every state. The abort
       decode needs op[1] low and keeps the old net. B1 and B2 are joined
       to op[2].
   * - ``spare10_oai22_0``
     - ``eco13_read_bit17``
     - The D input of read data bit 17, ~(~old · address ≠ 0), which sets
       the bit while the address is 0 (INFO). The old value's inverter is
       left without a load. B2 stays on its tie, a neutral OR input.

Each spare is the nearest unused one of its type, about 20 um from the logic
that it joins (islands 13 and 10). Every net that the patch taps or cuts was
routed on M1 to M4 in release 1.2.

The edit (``make release-1.3-edit``) runs in ``build/acm_1_3/`` on a copy of
release 1.2's final, filled database and adds, removes, moves and resizes no
cell. ``patch.tcl`` checks that each spare is unused and that every input left
on a tie is one where a low input is neutral, moves the inputs from the tie
net to the patch nets and the loads onto the gate's output, takes a net left
without loads off its driver, lists each changed net with the layers and
length of its old wiring, fails if any of them was wired on V4 or above, and
writes the patched netlist. The equivalence tool then proves that netlist
equal to the synthesis of the release 1.3 RTL, register by register, and the
edit stops on a failed or undecided proof. ``route.tcl`` routes the changed
nets on M2 to M4 in a scratch session from the patched DEF, in which every
other net is special with its wiring as special wires, so that the router can
neither move nor reroute it. ``splice.py`` copies the changed nets' wiring
into the patched DEF and fails if anything outside those nets differs from
release 1.2's DEF. ``check.tcl`` fails on a changed net routed on a held layer
or a router violation, and ``timing.tcl`` times the layout with OpenROAD's
extraction at every corner in both modes and fails on a negative setup or hold
slack or a slew, capacitance or fanout violation. No repair runs, since it
would add or resize cells; a failing path would be met by another island, tap
or cut. The final checks, GDS, views, two-instance comparison, spare check and
own checks then run as for the other releases, with no ECO stage and no fill.
``scripts/gds_layers.py`` compares the GDS of releases 1.2 and 1.3 layer by
layer, writes the layers that differ (the masks to make) and fails on a
difference outside M1 to M4 and V1 to V3.

Failing cases show each check: a patch that leaves an AOI22 input in an AND
position on its tie (the tie rule and the proof), a patch that taps a net
wired on M5, an unchanged net whose wire moved, a gate taken from an island
200 um away that misses setup, and a GDS with a shape added on M5.

Release 1.3 is signed off by ``signoff/acm_1_3.toml``. It carries the tables
of the release 1.2 configuration, points its design and bench at the release
1.3 copy and its equivalence reference at that copy's synthesis, and builds
the release 1.3 copy in every fault entry. Its ``[frozen]`` table starts from
release 1.2's final layout, keeps the ports, pins, pin order, outline,
placement, base layers and clock tree, and holds V4, M5, V5, M6, V6 and M7.
Its goals allow no cell added, removed, resized or moved, and no more nets
routed again than the edit's own count of changed nets.

Release 2.0: a 1.1 GHz speed grade
----------------------------------

Release 2.0 is a second grade of the macro that runs ``core_clk`` at 1.1 GHz
(909 ps), so that the chip can run the array 10% faster, at 352 cycles per
sample of a 3.125 MHz subband or at 320 cycles per sample of a subband 10%
wider. Its function is that of release 1.3. INFO reads 0x0103, and the
throughput, the three-cycle pass-through and every cycle seen at the ports
are as in release 1.3. A subband at 352 cycles a sample gives a block 2,816
cycles, more than the 2,560 on which section Sample store rests, so such a
stream never overruns either.

The layout is made again from synthesis at 909 ps, so every mask changes. The
outline, the pins with their layers, tracks and order, and therefore the LEF's
footprint are those of release 1.3. Release 2.0 then takes the place of
release 1.3 on the chip with no change to the chip's floorplan, its 16
placements or the 300 ps channel between instances.

Sources and bench
~~~~~~~~~~~~~~~~~

The sources are the release 1.3 copy (rtl/ with the release 1.1 patch and
then the release 1.3 patch), made again in ``build/acm_2_0/tree/`` with a
design file that gives ``core_clk`` a period and a target of 0.909 ns. Where a
path cannot be met by synthesis and layout, its RTL change goes into
``eco/release_2_0/source.patch``, which is applied after the release 1.3
patch. Such a patch changes the RTL alone and splits a stage inside the core.
It changes no cycle at a port and nothing that Titawin-ACM ports and
registers states, and a change that would show at the ports is not part of
this release.

The bench of release 2.0 is the locked bench of release 1.3, unchanged. It
runs with a 909 ps ``core_clk`` through its period plusarg, and its sustained
workload gives the activity for power at that period. Eleven of its twelve
runs pass at 909 ps. The overrun run does not, and stands in ``tb/pending``:
its eight trials of a solve requested as an integration ends are timed for a
``core_clk`` of ten ``cfg_clk`` cycles, and at 909 ps every trial's solve
reaches the core after the integration has ended and is taken, as this
specification requires, so the planned refusal never arises. The run fails on
that case first, and its later errors follow because the bench stops waiting
for busy to fall once an error is counted. ``make release-2.0-bench`` runs
the eleven and requires the overrun run to fail on that case first, so that
the row is taken out once the run passes. Release 2.0.1 places the trials
against ``core_clk`` with a bench patch of its own (section Release 2.0.1:
release 2.0 signed off), and the row stays as release 2.0's record. LVT stays the base threshold, and
SLVT may be used on at most 28% of cells, on the paths that need it (section
Threshold voltages).

Budgets at 909 ps
~~~~~~~~~~~~~~~~~

The port budgets of the specification are stated in ns and do not follow the
period, so the time left inside the block shrinks by the 91 ps by which the
period shrinks. The rules are those of section Timing.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Budget
     - Rule
     - 1,000 ps
     - 909 ps
   * - ``stream_in_*``, ``stream_out_*``, inside
     - period − 650 − 30 ps
     - 320 ps
     - 229 ps
   * - ``res_*``, inside
     - period − 450 − 30 ps
     - 520 ps
     - 429 ps
   * - Stream hop between two instances
     - 2 × inside + 300 + 2 × 30 ps
     - 1,000 ps
     - 818 ps
   * - SRAM output side, after the macro
     - period − 240 − 30 ps
     - 730 ps
     - 639 ps
   * - SRAM input side, before the macro
     - period − 40 − 55 − 30 ps
     - 875 ps
     - 784 ps
   * - Reset assertion and crossings, both modes
     - one functional ``core_clk`` period
     - 1,000 ps
     - 909 ps
   * - ``scan_*`` on ``core_clk`` in func, outside
     - 40% of the period
     - 400 ps
     - 363.6 ps
   * - ``scan_*`` on ``core_clk`` in func, inside
     - 60% of the period less 30 ps
     - 570 ps
     - 515.4 ps
   * - Port registers from their clock's mean arrival
     - 5% of the period
     - 50 ps
     - 45 ps
   * - Clock insertion delay, skew
     - specification
     - 350 ps, 80 ps
     - 350 ps, 80 ps
   * - ``reg_*``, outside
     - specification
     - 4 ns
     - 4 ns
   * - ``cfg_clk``, and both clocks in shift
     - specification
     - 10 ns
     - 10 ns

Release 1.3 used about 194 ps of the 320 ps on ``stream_in``, 141 ps on
``stream_out`` and 347 ps of the 520 ps on the result port (the port slack
at SS in run signoff-10), so each of them fits inside its budget at 909 ps.
The hop no longer closes exactly. The 229 ps in each instance, the 300 ps
channel and 2 × 30 ps of uncertainty make 818 ps, which leaves 91 ps of the
period unassigned. Five percent of 909 ps is 45.45 ps, and the flow holds the
port registers to 45 ps.

The SRAM sides count the 40 ps by which the macro clock leads (section
Timing), and the macro's own minimum period is 157 ps, so no SRAM binds a
stage. The lead window of 20 to 40 ps is kept, because it follows from the
pin flops' clock-to-output and the macro's hold, and neither depends on the
period while the pin flops stay LVT.

The reset pins and the paths between the clocks are bounded to 909 ps in both
modes. One value serves both modes so that sign-off counts a single maximum
delay. Writing the shared bound as each mode's own period would add a 10 ns
bound in shift and would move the recorded figure of every release.

Spare reach
~~~~~~~~~~~

Release 2.0 carries the spare islands of release 1.2, with the same mix,
ties, names and do-not-touch marks (section Spare cells), so that a
metal-only change can be made on it as on release 1.2. No spare is used,
since the function of release 1.3 is in the synthesized logic.

The reach is derived again at 909 ps, in the way of section Spare cells. A
two-gate patch may cost a tenth of the cycle, 90.9 ps. Two NAND2x1 gates take
2 × 28 ps, which leaves 34.9 ps for two legs, about 17.4 ps a leg. Each um of
leg adds 0.173 fF, or about 0.88 ps at the x1 driver, so the load alone
allows 19.8 um, and the leg's own RC delay of about 1 ps at that length
brings it to about 19 um. Every placed cell must therefore have an unused
spare of each type within 19 um, and the edit places island centres 3 um
inside that reach, at 16 um. On the release 2.0 layout that took 81 islands
(1,782 spares and 162 tie cells), and the worst distance from a placed cell
to an unused spare is 16.8 to 18.3 um over the types (run grade-01). The
islands of release 1.2 would let a two-gate
patch on release 2.0 cost about 100 ps, 11% of the cycle.

The reach of release 2.0 is a setting of the grade, ``grade_spare_reach``,
read by the spare edit and the spare check. The island script of release 1.2
keeps its 25 um, so releases 1.2 and 1.3 rebuild with the same islands and
the same spare names.

Power
~~~~~

The SRAM powers of the specification, 3 mW for each 256x128 macro and 2 mW
for the 256x64 macro, are stated for 1.0 GHz. At 909 ps the IR drop is
estimated with them scaled by 1.1, to 3.3 mW and 2.2 mW, 28.6 mW for the
nine. Sign-off's IR analysis counts the locked figures as stated, with the
cells' power from the workload at 909 ps. The static drop is linear in the
currents, so the drop with the SRAM power scaled is at most 1.1 times the
drop that sign-off reports, and that bound is the estimate held to the
block's 1.5% (section Power grid).

On the release 2.0 layout (runs signoff-12 and signoff-13) the workload at
909 ps gives 31.6 mW, of which 26.0 mW is the SRAMs' stated power, 1.8 mW the
clock and 0.09 mW leakage. Sign-off reads a static drop of 0.48% on VDD and
0.51% on VSS, so the estimate with the SRAM power scaled by 1.1 is at most
0.53% and 0.56%.

Thresholds and closure
~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 909 ps prices SLVT's leakage at 0.01 of a cell's size, against
0.04 in releases 1.0 to 1.3, which took its worst path from -49 ps to -8 ps
with ideal clocks and SLVT from 8.2% to 13.4% of cells. Placement held 11.8%.
The tree stage's repair then returned about half of those cells, and many LVT
cells, to slower thresholds where the slack allowed, so the final netlist has
5.6% SLVT, 47.9% LVT and 46.5% RVT (run grade-01), against 5.7%, 64.3% and
30.0% in release 1.3. Setup was met at placement and after the repair of
each later stage, so no macro moved and no RTL change was made
(``eco/release_2_0/`` holds no source patch). On the final layout three SRAMs
lead their pin registers by less than the 20 ps window at FF (13.6 to 18.8
ps), the two farthest among them hung from the clock trunk, because the
registers' tree is shorter than release 1.3's. Their hold is met by repair,
and neither LVT-only chain buffers nor a wider
window (28 to 55 ps) brought the model macro's lead at FF above 6 ps after the
tree stage (run grade-01).

Flow inputs
~~~~~~~~~~~

Release 2.0 runs the flow scripts of release 1.0 with inputs of its own. The
shared files that held a 1.0 GHz value read it from an input whose default is
the released value, so that a release 1.x build reads what it read before.

.. list-table::
   :header-rows: 1
   :widths: 22 36 20 22

   * - Input
     - Read by
     - Released default
     - Release 2.0
   * - ``::acm_core_period``
     - ``constraints/acm_func.sdc``, for the ``core_clk`` period and the
       scan port delays
     - 1000 ps
     - 909 ps, set by ``constraints/acm_2_0_func.sdc``
   * - ``::acm_bound``
     - ``constraints/acm_common.sdc``, for the reset and crossing bound in
       both modes
     - 1000 ps
     - 909 ps, set by ``constraints/acm_2_0_func.sdc`` and
       ``constraints/acm_2_0_shift.sdc``
   * - ``SDC_FUNC``, ``SDC_SHIFT`` (``SDC_FILE``, ``SHIFT_SDC_FILE`` in the
       flow)
     - every stage, the views and the port slack script
     - ``acm_func.sdc``, ``acm_shift.sdc``
     - ``acm_2_0_func.sdc``, ``acm_2_0_shift.sdc``
   * - ``GRADE_SETTINGS``
     - ``flow/settings.tcl``, which sources it last
     - unset
     - ``eco/release_2_0/settings.tcl``
   * - ``core_period``
     - the two-instance comparison, whose constraints take it as
       ``::acm_core_period``
     - 1000 ps
     - 909 ps
   * - ``port_offset_limit``
     - the clock tree stage and the clock tree check
     - 50 ps
     - 45 ps
   * - ``sram_lead_low``, ``sram_lead_high``
     - the clock tree stage
     - 20 ps, 40 ps
     - the default
   * - ``OUTLINE_DEF``
     - the floorplan
     - unset, so the outline is derived from the cell area
     - ``eco/release_2_0/outline.def``, the die, rows and signal pins of
       release 1.3's final DEF
   * - ``SYNTH_FIGURES``, ``SYNTH_EFFORT``
     - synthesis
     - unset: SLVT's leakage priced at 4% of a cell's size, medium effort
     - ``leak_price 0.01``, medium effort
   * - ``grade_spare_reach``
     - the spare edit and the spare check
     - unset, so the 25 um of release 1.2 holds
     - 19 um
   * - ``BENCH_PERIOD_NS``
     - the bench's period plusarg
     - 1
     - 0.909

The make variables are set by ``eco/release_2_0/release.mk`` and the
settings by ``eco/release_2_0/settings.tcl``. With ``OUTLINE_DEF`` set, the
floorplan derives none of the outline. It reads the die area, the core as the
bounding box of the rows and the layer and box of every signal pin from that
DEF, and fails if a port has no pin there or a pin has no port. The DEF is
``eco/release_2_0/outline.def``, which ``scripts/outline_def.py`` writes from
release 1.3's final DEF and which is committed, so that release 2.0 builds
without the layouts of releases 1.0 to 1.3. ``make release-2.0-outline``
writes it again from the rebuilt release 1.3 layout and fails on any
difference, and on a copy of that DEF with one pin moved. A resynthesis
at 909 ps moves the cell area, and a die derived from it would move the core
and every pin. The macros are placed by the same rules in the core so read,
and keep their pairs, orientations and sides of the data flow.

Releases 1.0 to 1.3 are built with every input at its default. The record
checks of their sign-off runs in ``make signoff``, which hold each run's main
figures to those recorded in ``runs/signoff.csv``, check that the defaults
rebuild them unchanged.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The flow runs from synthesis to the ECO stage in ``build/acm_2_0_base/``
(``make release-2.0-eco``), and ``make release-2.0-check`` holds the placed
design to the floorplan targets and runs sign-off's early checks on it. The
spare edit of release 1.2 (``eco/release_1_2/spares.tcl``, with its island
script unchanged) then runs at the grade's reach on a copy of that database
in ``build/acm_2_0/`` (``make release-2.0-edit``). The ECO stage runs again on
the edited database, and fill, the final checks, GDS, the hand-off views at
909 ps and the two-instance comparison follow (``make release-2.0-layout``).
``make release-2.0-checks`` adds the bench at 909 ps, with the probes into
the core that sign-off's bench may not hold, the spare check at the grade's
reach and the project's own checks. ``make signoff-2.0`` runs all of these
and the sign-off run.

Release 2.0 is signed off by ``signoff/acm_2_0.toml``. It includes the same
locked limits, whose 1.0 ns for ``core_clk`` in func is the longest period
allowed, and its own goal holds that period to at most 0.909 ns. It carries
the modes of release 1.3 on the constraints of release 2.0, and its macros,
inserted scan, crossings, faults and kept mutants. Its design and bench point
at the release 2.0 copy, so that sign-off's bench runs at the design file's
0.909 ns, and its equivalence reference is the synthesis of that copy. Each
fault entry builds the copy again with ``make release-2.0-tree``, so that a
fault planted in rtl/ reaches the sources that the bench reads. The
``[frozen]`` table starts from the final layout of release 1.3 and keeps the
ports, pins, pin order and outline. The goals of release 1.3 on changed cells
and nets, and its held layers, are left out, because a new layout changes
every cell.

Release 2.0.1: release 2.0 signed off
-------------------------------------

Release 2.0.1 is the layout of release 2.0, unchanged, signed off with a
testbench that places the overrun run's solve trials against ``core_clk``
(section Verification). Its function, ports, views and every figure of the
layout are those of release 2.0.

The sources are the release 2.0 copy with ``eco/release_2_0_1/bench.patch``
applied after it, in ``build/acm_2_0_1/tree/`` (``make release-2.0.1-tree``).
The patch changes the testbench alone, and the RTL and model of the copy
equal those of release 2.0 and release 1.3. ``tb/`` and the release 1.1 and
1.3 patches stay as released.

``signoff/acm_2_0_1.toml`` is the configuration of release 2.0 with its
design, bench and faults at the release 2.0.1 copy. The layout, its
synthesis as the equivalence reference, the modes, crossings, the
``[frozen]`` table and the goal of at most 0.909 ns for ``core_clk`` are
release 2.0's, and the record check holds every recorded figure to release
2.0's digits. ``make release-2.0.1-bench`` runs the twelve runs of the
patched bench at 909 ps and at 1.0 ns, with and without the probes into the
core, and the bad input described in section Verification. ``make
signoff`` lays out release 2.0 once and runs the sign-off of release 2.0.1
in place of that of release 2.0. ``signoff/acm_2_0.toml`` stays as release
2.0's record.

Threshold voltages
------------------

LVT is the base threshold. SLVT may be used on at most 28% of cells, and only
on paths that need it. The other thresholds are not restricted.

Size
----

The plan estimated about 50,700 cells. The built design at eight lanes has
these measured figures:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Measured
   * - Synthesized cells
     - 47,850
   * - Registers
     - 12,936
   * - Placed cells, with buffers and taps
     - 51,038
   * - Cell area after the scan swap
     - 8,460 um²
   * - SLVT share at placement
     - 6.3%

The first synthesis gave 62,960 cells, mostly because the solve and the
correction each held their own 25 × 16 complex multipliers, and seven lanes
gave no fewer cells than eight. Sharing one multiplier between the solve and
the correction brought the block to the figures above. Eight lanes give the
placed cell count nearest the planned 50,000, so ``LANES`` stays at 8.
Since the capture was changed to wait for the lanes (runs/rtl-01.rst),
placement gives 51,395 cells, and the finished layout has 54,733 cells with
the clock tree, repair and the ECO stage's buffers (runs/signoff-06.rst).
The release 1.1 edit adds 464 cells (367 of logic, 93 buffers on the nets
that the logic reads, and 4 flops) and the ECO stage 2 hold buffers, so the
layout of release 1.1 has 55,199 cells (runs/eco-02.rst). Release 1.2's spare
islands add 1,248 cells and the ECO stage none, so its layout has 56,447 cells
at 54.4% utilization (runs/eco-03.rst). Release 1.3 wires two spares in and adds
no cell (runs/eco-04.rst).

Two-instance comparison
-----------------------

``acm_pair`` joins two instances, the first one's ``stream_out`` to the
second's ``stream_in`` through a channel modelled as 300 ps at the slow corner.
It is a timing harness only, not a sign-off level. It is timed once with the
block's Liberty views and once flat with both routed netlists and their
parasitics, at the corners of the delivered views. All port arcs must agree
within 10 ps between the two. This comparison and sign-off's port skew figure
together show that the port budgets hold from the mean clock arrival.

Verification
------------

The specification and a reference model come before the RTL. The
self-checking testbench is written from Titawin-ACM ports and registers by
someone other than the RTL's author and checks each result beat and register
read against the model. It has these runs:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Covers
   * - ``+test=workload``
     - Five subbands at one sample per 320 cycles, several blocks, a solve and
       a readout. SPAN is read after the integration and before the solve and
       printed as ``FIGURE sample_cycles``, with ``FIGURE lanes`` from INFO.
       Its activity feeds the power analysis.
   * - ``+test=core_reset``
     - Core reset in mid-integration, mid-readout with ``res_ready`` low,
       during a window write and a command, and an access in the first cycle
       after the release
   * - ``+test=cfg_reset``
     - Register port reset during a read, a window access and a command with
       the core running, including at the end of a pass, and an access in the
       first cycle after the release
   * - ``+test=stalls``
     - Random and long ``res_ready`` stalls during a readout and a sums
       output, checked beat by beat
   * - ``+test=two_solves``
     - Two solves in a row with different gains
   * - ``+test=framing``
     - Short and long samples in several places, including sample 7 and the
       last block
   * - ``+test=overrun``
     - A specified stream placed for the longest waits; a faster stream with
       waiting and dropped blocks; the next block's first word one cycle
       before and in the cycle that the lanes are free
   * - ``+test=commands``
     - Refusals, aborts of each operation, the window rules, W1C bits and
       unlisted addresses
   * - ``+test=strips +seed=1``
     - Strip 0
   * - ``+test=strips +seed=2``
     - Strip 15
   * - ``+test=strips +seed=3``
     - A random strip
   * - ``+test=extremes``
     - SHIFT at 0 and 31, saturation of S and of the corrected entries,
       extreme gains and model values

For release 1.1 the bench runs on the patched copy of the RTL, the model and
the testbench (section Repair after routing).

The bench drives both clocks in whole picoseconds, low phase first.
``core_clk`` starts at time zero, and ``cfg_clk`` starts 237 ps later, which
keeps their edges apart. Where a period is an odd number of picoseconds the
low phase is the longer one, so a 909 ps clock is 455 ps low and 454 ps high.
Register accesses start on a ``cfg_clk`` falling edge. Most runs place them
against ``cfg_clk`` alone, and their outcome does not depend on the ratio of
the two clocks.

The overrun run's trials of a solve requested as an integration ends need
the request to reach the core in a chosen ``core_clk`` cycle (release 2.0.1).
For each trial the bench computes, from the two periods and the 237 ps
offset, the falling edge on which it raises ``reg_req``, the second
``cfg_clk`` rising edge after it, on which the register port raises its
request to the core, and the next ``core_clk`` rising edge, on which the
core's synchronizer first samples that request. A falling edge whose request
would rise within a quarter of a core period of a ``core_clk`` rising edge
is passed over for the next one. The trial's block is then placed so that
the request is first sampled 25 cycles after the block's last beat plus SPAN
in the first trial, and one cycle earlier in each of the seven others, down
to 18. The core's first idle cycle falls at 22, so trials 0 to 3 are taken
and 4 to 7 refused at every ratio. The run requires the first trial taken,
the last refused, exactly one change, and with the probes exactly one solve
taken in the core's first idle cycle. It fails if the clock edges are not
where the computation puts them. The two ``cfg_clk`` cycles of the register
port are the design's and not a rule of the interface, so a change to them
would move every trial by one ``cfg_clk`` period and fail the run.

``make release-2.0.1-bench`` also applies
``tests/cases/solve_refused_first_idle.patch``, a core that refuses a solve
in its first idle cycle and takes it from the second, and requires the
probes' check to fail at 909 ps and at 1.0 ns. Without the probes the
outcome still changes once, so the bench at the ports alone cannot tell that
core from a correct one.

``make release-2.0.1-sweep`` runs the whole bench with the probes over
``core_clk`` periods of 0.8, 0.909, 1.0 and 1.25 ns against ``cfg_clk``
periods of 4 and 10 ns, each run at its own seed and at that seed plus 10,
192 runs in all. It is not part of CI or sign-off. ``make release-2.0-sweep``
runs the locked bench of release 2.0 in the same way for comparison. Run
bench-01 records both.

Sign-off's faults check applies six deliberate patches from ``tests/faults/``
to a copy of the RTL, each of which removes the fix of one finding of
Titawin-ACM design review, and the bench must fail with each of them.

Beyond sign-off, the project's own scripts run the scan shift simulation (the
final netlist with the kit's own cell models, from an unknown state), a
short four-state simulation in which no control output is unknown after reset,
the two-instance comparison, the floorplan check, and the clock tree and SLVT
figures that sign-off does not measure.

Hand-off
--------

The Makefile builds the views that go to the chip's top level: the GDS, the
LEF abstract, Liberty models at SS, TT and FF, the signed-off netlist, its
SPEF, and the SDC of each mode (``acm_func.sdc`` and ``acm_shift.sdc``). The
Liberty models are timed in the func mode. The port arcs of the Liberty models do not pass through an
SRAM, so they do not rest on the typical-only SRAM views. The kit's SRAM
macros have no drawn layout, so they are black boxes in the GDS.

RTL freeze
----------

The RTL is frozen at commit 0f7f654, the last change to rtl/. At that commit
the twelve testbench runs pass, sign-off's coverage check reads 99.4% of lines
and 99.0% of branches, and the placed and routed netlists are proved equal to
the RTL. Coverage runs in CI from the freeze on. A later change to rtl/ needs a
reason from a sign-off report, a review finding or a failing test, and is
recorded in runs/ with that reason. One such change has been made: the capture
waits for the lanes instead of dropping a block (runs/rtl-01.rst, for the review
finding "Block dropped at seven lanes"). Release 1.1 leaves rtl/ unchanged, and
its RTL change is the patch described in section Repair after routing.

The outline frozen with the RTL stands in the locked limits as a goal on the
die area, at most 40,150 um² (signoff/acm.limits.toml). The die is 169.3 x
237.1 um (40,141 um²), its north-south edge 1.4 times the east-west edge, with
52% starting utilization and the core 1.08 um inside each edge.
