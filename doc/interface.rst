===============================
Titawin-ACM ports and registers
===============================

Titawin-ACM (module ``acm``) is the array covariance correlator of one
station-processor instance. It registers the 64-bit sample stream at its west
edge, repeats it unchanged at its east edge three ``core_clk`` cycles later, and
integrates one selected subband into the 2,056 covariance entries that the
instance owns. On command it reads these entries out corrected by the inverse
gains, or forms the per-element sums of a least-squares gain update against a
weighted sky model. A host programs the block through a register port on
``cfg_clk``, and the station controller takes results from a valid/ready port
on ``core_clk``.

The parameter ``LANES`` (default 8, legal 7 to 12) sets the number of
correlation lanes. It shows only in INFO and in the throughput figure.

This document describes release 1.3. Releases 1.1 and 1.2 differ from it in
two points: INFO[31:16] reads 0x0101 in place of 0x0103, and a solve or a
readout is taken while integration_complete is 0, with undefined results.
Release 1.0 also reads INFO[31:16] as 0x0100 and STATUS bit 11 (clipped) as 0.
Releases 1.2 and 1.3 differ from release 1.1 only in their layout.

Release 2.0 is a 1.1 GHz speed grade of release 1.3 and reads as release 1.3.
INFO[31:16] reads 0x0103, and every register, command and cycle at the ports
is as this document describes. Only the period of ``core_clk`` differs, 909 ps
(1.1 GHz) in place of 1.0 ns. Rules and figures given in ``core_clk`` cycles
keep their cycle counts.

Ports
-----

All inputs are sampled, and all outputs change, on the rising edge of their
clock. ``res_valid`` and ``reg_ack`` also fall at once when their domain's reset
is asserted.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 10 51

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz (1.1 GHz in release 2.0)
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``stream_in_data``
     - in
     - 64
     - ``core_clk``
     - Four elements of one sample
   * - ``stream_in_band``
     - in
     - 3
     - ``core_clk``
     - Subband tag, 0 to 4
   * - ``stream_in_sos``
     - in
     - 1
     - ``core_clk``
     - Start of sample, marks beat 0
   * - ``stream_in_valid``
     - in
     - 1
     - ``core_clk``
     - A beat is present
   * - ``stream_out_data``, ``stream_out_band``, ``stream_out_sos``,
       ``stream_out_valid``
     - out
     - 64, 3, 1, 1
     - ``core_clk``
     - The stream inputs, three cycles later
   * - ``res_data``
     - out
     - 64
     - ``core_clk``
     - Result beat
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - A result beat is present
   * - ``res_last``
     - out
     - 1
     - ``core_clk``
     - Last beat of a readout or of a sums output
   * - ``res_ready``
     - in
     - 1
     - ``core_clk``
     - The controller accepts a beat
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - Access request
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``cfg_clk``
     - Register address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Access acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

Sample stream
-------------

A sample is one time sample of the 256 elements of one subband, sent as 64
beats. The beat with ``stream_in_sos`` high is beat 0 of a sample, and beat b
carries elements 4b to 4b+3. Element 4b+n occupies ``stream_in_data`` bits
16n+15 to 16n, with I in the low byte and Q in the high byte, each an 8-bit
two's-complement value. Only beats with ``stream_in_valid`` high count, and
``stream_in_band`` and ``stream_in_sos`` are ignored while it is low.

Beats of up to five subbands (tags 0 to 4) interleave freely. Each subband
sends one sample every 320 ``core_clk`` cycles.

The four ``stream_out`` ports repeat the four ``stream_in`` ports three
``core_clk`` cycles later, bit for bit, in all states of the block, including
a reset of either domain. The pass-through has no reset. After power-up its
outputs are unknown until three ``core_clk`` edges have passed with known
inputs.

Register port
-------------

An access is a level handshake on ``cfg_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds all of them stable.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host sees ``reg_ack`` high and drops ``reg_req``.
4. The block drops ``reg_ack`` after it sees ``reg_req`` low. The host raises
   the next request only after it has seen ``reg_ack`` low.

``reg_ack`` and ``reg_rdata`` come from registers. A write has taken effect by
the time ``reg_ack`` rises. The port serves one access at a time, so two
accesses cannot meet inside the block. The latency is not fixed. Writes to
COMMAND and WINDOW_CMD are acknowledged only after the core has taken or
refused them, which adds a few cycles of each clock. With ``core_clk`` at
1.0 ns or 909 ps and ``cfg_clk`` at 10 ns, ``reg_ack`` rises at the latest on
the fifth rising edge of ``cfg_clk`` that finds ``reg_req`` high for a COMMAND
or WINDOW_CMD write and on the first for any other access, that is within five
``cfg_clk`` cycles of the rise of ``reg_req`` for such a write and within one
for any other access.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - INFO
     - RO
     - constant
     - [7:0] LANES, [31:16] version 0x0103 (releases 1.1 and 1.2 read
       0x0101, release 1.0 reads 0x0100)
   * - 0x01
     - STATUS
     - RO, W1C on [9:8]
     - see below
     - Core state and refusals, see below
   * - 0x02
     - SPAN
     - RO
     - none
     - [15:0] issue span of the last integration pass, in ``core_clk``
       cycles
   * - 0x04
     - BAND
     - RW
     - none
     - [2:0] subband to capture
   * - 0x05
     - STRIP
     - RW
     - none
     - [3:0] strip index k
   * - 0x06
     - LENGTH
     - RW
     - none
     - [11:0] integration length in blocks, minus one (1 to 4,096 blocks)
   * - 0x07
     - SHIFT
     - RW
     - none
     - [4:0] right shift applied to entries before the solve and the
       correction
   * - 0x08
     - COMMAND
     - WO
     -
     - [2:0] opcode: 1 integrate, 2 solve, 3 readout, 4 abort
   * - 0x10
     - WINDOW_ADDR
     - RW
     - none
     - [7:0] word address, [8] memory (0 sky model, 1 gains)
   * - 0x11 to 0x14
     - WINDOW_DATA0 to WINDOW_DATA3
     - RW
     - none
     - Word bits 31:0, 63:32, 95:64 and 127:96. The gains use WINDOW_DATA0
       and WINDOW_DATA1.
   * - 0x15
     - WINDOW_CMD
     - WO
     -
     - [1:0] 1 writes the word, 2 reads the word, 0 and 3 do nothing

Bits outside the listed fields read 0 and are ignored on write. Reads of
unlisted addresses and of the write-only COMMAND and WINDOW_CMD return 0.
Writes to unlisted addresses and to read-only registers are acknowledged and
ignored. A write to STATUS clears bit 8 or 9 where the written bit is 1 and
ignores the rest.

BAND, STRIP, LENGTH, SHIFT, WINDOW_ADDR and WINDOW_DATA0 to WINDOW_DATA3 have
no reset. They are unknown after power-up until written, read back as written,
and keep their values through a reset of either domain. SPAN is unknown until
the first integration pass after power-up has ended, and it too keeps its value
through either reset.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - busy
     - An operation runs, from the cycle the core takes its command until it
       has fully ended
   * - 2:1
     - operation
     - 0 idle, 1 integrate, 2 solve, 3 readout
   * - 4
     - integration_complete
     - The last integration ended normally. A solve or a readout is taken
       only while this bit is 1.
   * - 5
     - framing_error
     - A sample of the current or last integration had other than 64 beats
   * - 6
     - overrun
     - A block of the current or last integration was dropped
   * - 7
     - aborted
     - The current or last integration was stopped by an abort
   * - 8
     - command_refused
     - A COMMAND write was refused (W1C)
   * - 9
     - window_refused
     - A WINDOW_CMD write was refused (W1C)
   * - 10
     - core_in_reset
     - The core is in reset
   * - 11
     - clipped
     - The current or last solve or readout clamped a value of an entry that
       it read. Release 1.0 reads 0.

Bits 0 to 7, 10 and 11 show the core's state. Bits 4 to 7 are cleared when the
core takes an integrate command and by a core reset, and nothing else clears
them. While bit 10 is set, bits 0 to 7 and 11 read 0, except that the first
read showing bit 10 set can still show a bit as it was before the reset.

Bit 11 is set when a solve or a readout clamps a value of an entry that it
reads. In a solve or a readout, S(x) clamps a part of the entry when
rne(x, SHIFT) lies outside −32,768 to 32,767. In a readout, sat16 also clamps
ZI or ZQ when its argument lies outside that range (section Number formats).
An autocorrelation has no imaginary part to clamp, because RQ = 0. Bit 11 is
cleared when the core takes a solve or readout command and by a core reset.
An integrate command, an abort and a refused command leave it, so it keeps
the outcome of the last solve or readout until the core takes the next one.

Each of bits 0 to 7, 10 and 11 reaches ``cfg_clk`` through a separate
synchronizer. Bits that change in the same core cycle can therefore appear in
STATUS one ``cfg_clk`` cycle apart, and the operation field can show 1 or 2
for one read while it changes between 0 and 3. The core sets bit 11 no later
than the cycle in which busy falls, so a STATUS read that follows the first
read showing busy low shows the final value of all bits, bit 11 included. The
core raises busy in the cycle in which it answers a command, so the first
STATUS read after a COMMAND access that started an operation shows busy high.

Bits 8 and 9 belong to the register port. They are set no later than the
refused access is acknowledged, and they are cleared by writing 1 and by
``cfg_rst_n``.

SPAN
~~~~

SPAN counts the ``core_clk`` cycles from the first cycle of slot 0 to the last
cycle of the final slot of an integration pass, which is
8 × ceil(2,056 / LANES). It is loaded a few ``cfg_clk`` cycles after each pass
ends, always whole, and a pass stopped by an abort or by a core reset does not
load it. A SPAN read that follows a STATUS read showing an integration complete
returns the span of its last pass.

Entries and the strip map
-------------------------

The 256 elements form 32 groups of eight (group g holds elements 8g to 8g+7).
With k = STRIP, the block owns the entries of groups a = k and b = 31 − k. An
entry is a pair (p, q) with p ≤ q, and its value is

::

   R_pq = sum over the integrated samples of x_p * conj(x_q)
   real part:      sum of (pI * qI + pQ * qQ)
   imaginary part: sum of (pQ * qI - pI * qQ)

where pI and pQ are the I and Q values of element p. Entries with p = q are
autocorrelations and are real. The block holds each part as a 32-bit
two's-complement value, which is exact up to the longest integration of 32,768
samples.

The issue order numbers the entries e = 0 to 2,055 for each k:

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Entries
     - Pairs, in order
     - Words
   * - 0 to 7
     - Autocorrelations (8a+e, 8a+e)
     - 0, 1
   * - 8 to 35
     - Inside group a, for c = 1 to 7, for r = 0 to c−1: (8a+r, 8a+c)
     - 2 to 15
   * - 36 to 43
     - Autocorrelations (8b+e−36, 8b+e−36)
     - 16, 17
   * - 44 to 71
     - Inside group b, same order as entries 8 to 35
     - 18 to 31
   * - 72 to 2,055 − 64k
     - Strip a, for j = 8a+8 to 255, for r = 0 to 7: (8a+r, j)
     - 32 to 1,023 − 32k
   * - 2,056 − 64k to 2,055
     - Strip b, for j = 8b+8 to 255, for r = 0 to 7: (8b+r, j)
     - 1,024 − 32k to 1,023

Strip b is empty for k = 0. Elements 0 to 8k−1 belong to no entry of the
instance.

In issue order, four autocorrelations share a word (positions 0 to 3) and two
cross entries share a word (positions 0 and 1). Entry e sits in word w at
position j as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Entries
     - Word w
     - Position j
   * - 0 to 7
     - e div 4
     - e mod 4
   * - 8 to 35
     - 2 + (e − 8) div 2
     - (e − 8) mod 2
   * - 36 to 43
     - 16 + (e − 36) div 4
     - (e − 36) mod 4
   * - 44 to 71
     - 18 + (e − 44) div 2
     - (e − 44) mod 2
   * - 72 to 2,055
     - 32 + (e − 72) div 2
     - (e − 72) mod 2

The word number w = 0 to 1,023 selects the sky model bytes of an entry
(section Sky model and gains window).

Number formats
--------------

All values are two's complement. Rounding is to nearest, ties to even, and
saturation clamps to 16 bits:

::

   rne(x, n):  for n = 0, x
               otherwise q = floor(x / 2^n), r = x - q * 2^n, h = 2^(n-1)
               result q + 1 if r > h, or if r = h and q is odd, else q
   sat16(x):   min(max(x, -32768), 32767)
   S(x):       sat16(rne(x, SHIFT)) for a 32-bit entry part x

The gains g and inverse gains h are complex Q1.14 values (16-bit signed, value
= integer / 16,384). Sky model values M are 8-bit signed I and Q. Products are
formed in full and each part is rounded separately. The sums N and D are
40-bit two's complement and wrap.

Commands
--------

A write to COMMAND asks the core to start an operation. The core takes
integrate only while idle, solve and readout only while idle with
integration_complete set, and abort in any state. It
latches BAND, STRIP, LENGTH and SHIFT when it takes a command, so later writes
to them act only on the next command. The access is acknowledged after the
core has taken or refused the command. A refused command sets command_refused
and changes nothing else.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Opcode
     - Command
     - End of the operation
   * - 1
     - integrate
     - busy falls and integration_complete rises after LENGTH+1 blocks have
       been integrated and written to the banks. The core is idle from cycle
       SPAN + 25, counted from the last block's hand-over as cycle 0 (section
       Overrun), and STATUS shows it up to three ``cfg_clk`` cycles later.
   * - 2
     - solve
     - busy falls after the last sums beat has been accepted. Refused while
       integration_complete is 0 (releases 1.0 to 1.2 take it).
   * - 3
     - readout
     - busy falls after the last readout beat has been accepted. Refused while
       integration_complete is 0 (releases 1.0 to 1.2 take it).
   * - 4
     - abort
     - see Abort
   * - 0, 5 to 7
     - none
     - Refused in all states. The core refuses them itself, so the access
       takes as long as any other COMMAND write.

Integrate
~~~~~~~~~

Taking an integrate command clears integration_complete, framing_error,
overrun and aborted. The capture then waits for the first sample of the band
in BAND whose beat 0 arrives after the command was taken, and from there on
takes each sample of that band. Samples t = 0 to 7 in capture order form a
block. Each complete block is integrated into the 2,056 entries of strip k,
where the first block of an integration replaces the entries and later blocks
add to them. After LENGTH+1 blocks have been integrated, busy falls and
integration_complete rises. Capture stops when the last block is complete,
and beats of the band after that are ignored, including any beat past the
64th of the last sample (section Framing errors).

A block is complete when its sample 7 has received 64 beats, or, if sample 7 is
short, when the next sample of the band begins.

A sample of the selected band whose beat 0 arrives between the COMMAND write
and its acknowledgement may or may not be the first one captured.

Solve
~~~~~

A solve makes one pass over the 2,056 entries, forms each element's sums, and
then sends the sums of all 256 elements on the result port. For an entry with
R = S(entry) (RQ = 0 for an autocorrelation) and sky model value M (MQ = 0 for
an autocorrelation):

::

   XI = RI*MI + RQ*MQ                 exact
   XQ = RQ*MI - RI*MQ
   |M|^2 = MI^2 + MQ^2                |g|^2 = gI^2 + gQ^2

   cross entry (p, q), p < q:
     N_p += rne(XI*gqI - XQ*gqQ, 14)  +  j rne(XI*gqQ + XQ*gqI, 14)
     N_q += rne(XI*gpI + XQ*gpQ, 14)  +  j rne(XI*gpQ - XQ*gpI, 14)
     D_p += rne(|M|^2 * |g_q|^2, 28)
     D_q += rne(|M|^2 * |g_p|^2, 28)

   autocorrelation (p, p), once:
     N_p += rne(XI*gpI - XQ*gpQ, 14)  +  j rne(XI*gpQ + XQ*gpI, 14)
     D_p += rne(|M|^2 * |g_p|^2, 28)

Each solve starts the N and D of all elements from zero. Elements 0 to 8k−1,
which no entry touches, are sent as zero. The banks are read and left
unchanged. The sums go out after the pass, in the format of section Result
port.

Readout
~~~~~~~

A readout corrects each entry and sends it in issue order, two entries a beat.
For entry (p, q) with R = S(entry):

::

   YI = rne(RI*hpI - RQ*hpQ, 14)       not saturated
   YQ = rne(RI*hpQ + RQ*hpI, 14)
   ZI = sat16(rne(YI*hqI + YQ*hqQ, 14))
   ZQ = sat16(rne(YQ*hqI - YI*hqQ, 14))

An autocorrelation uses RQ = 0 and q = p. Its ZQ comes from the same formula
and can be a small nonzero value left by rounding.

A solve or readout reads the banks as the last integration left them, with the
strip map of the STRIP value latched at that command. After an aborted or
reset-cut integration, and before the first one since power-up,
integration_complete is 0 and a solve or readout is refused, because the banks
then hold entries of no complete integration. An aborted solve or readout, and
a framing error or an overrun of an integration that ended normally, leave
integration_complete set, so solves and readouts can follow one another without
a new integration. Releases 1.0 to 1.2 take the command in every idle state, and
its results are then undefined.

Abort
~~~~~

An abort stops the running operation. No new read of the banks, sky model,
gains or sums is issued, and beats already read still leave unchanged, so a
beat with res_last may still leave if it was read before the abort. An
integration stops at once, the contents of the banks become undefined, aborted
rises and integration_complete stays 0. For a solve or a readout, busy falls
when all beats already read have been accepted. If ``res_ready`` stays low,
busy stays high until it rises or the core is reset. For an integration, busy
falls at most 16 ``core_clk`` cycles after the core takes the abort, and
STATUS shows it at most three ``cfg_clk`` cycles later. A STATUS read that
starts three ``cfg_clk`` cycles or more after the abort access was
acknowledged therefore shows busy low. An abort while idle does nothing and is
not refused. Only an integration sets aborted.

After an aborted solve or readout, clipped shows whether an entry read before
the abort was clamped. The entries already read still pass S and, in a
readout, the correction before busy falls, so their clamps count, and entries
that were never read do not. The STATUS read that follows the first read
showing busy low shows this value.

Sky model and gains window
--------------------------

WINDOW_ADDR selects a word (bits 7:0) of the sky model or the gains (bit 8).
Writing 1 to WINDOW_CMD writes WINDOW_DATA0 to WINDOW_DATA3 into that word
whole (for the gains, WINDOW_DATA0 and WINDOW_DATA1 form the 64-bit word).
Writing 2 reads the word into WINDOW_DATA0 to WINDOW_DATA3, and a gains read
sets WINDOW_DATA2 and WINDOW_DATA3 to 0. After either, WINDOW_ADDR[7:0]
increments by one, wrapping from 255 to 0, and WINDOW_ADDR[8] is unchanged.
Writing 0 or 3 is acknowledged and does nothing in any state.

The core performs the access or refuses it according to its state:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Core state
     - Sky model
     - Gains
   * - Idle
     - performed
     - performed
   * - Integrating
     - performed
     - performed
   * - Solving
     - refused
     - refused
   * - Reading out
     - performed
     - refused
   * - In reset
     - refused
     - refused

Solving and reading out last until busy falls, including the drain after an
abort. A refused access sets window_refused, writes and reads nothing, and
leaves WINDOW_ADDR unchanged.

.. list-table:: Gains word e (element e)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15:0
     - gI, gain, I part
   * - 31:16
     - gQ, gain, Q part
   * - 47:32
     - hI, inverse gain, I part
   * - 63:48
     - hQ, inverse gain, Q part

The solve uses g and the correction uses h. All four fields are Q1.14.

Sky model word m holds the model values of bank words 4m to 4m+3. Byte n of
the model word is bits 8n+7 to 8n, and bytes 4b to 4b+3 (WINDOW_DATAb)
belong to word w = 4m+b. For a cross entry at position j of word w, byte 4b+2j
is MI and byte 4b+2j+1 is MQ. For an autocorrelation at position j, byte 4b+j
is its real model value MI, and MQ is 0. Model bytes are 8-bit two's
complement.

Result port
-----------

A beat transfers on a rising ``core_clk`` edge at which ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high, it stays high with
``res_data`` and ``res_last`` unchanged until the beat transfers. A core reset
is the only exception. ``res_valid`` does not depend on ``res_ready``, and
``res_ready`` may change in any cycle. The port neither drops nor repeats a
beat, whatever ``res_ready`` does. Beats of one operation leave in order, and
the port sends nothing but readout and sums beats. ``res_last`` marks the last
beat of an operation, is low after reset and has no meaning while
``res_valid`` is low.

.. list-table:: Readout, 1,028 beats
   :header-rows: 1
   :widths: 25 75

   * - res_data bits
     - Beat i
   * - 15:0
     - ZI of entry 2i
   * - 31:16
     - ZQ of entry 2i
   * - 47:32
     - ZI of entry 2i+1
   * - 63:48
     - ZQ of entry 2i+1

``res_last`` is high on beat 1,027.

.. list-table:: Sums output after a solve, 768 beats
   :header-rows: 1
   :widths: 25 75

   * - Beat
     - res_data
   * - 3e
     - Real part of N for element e, sign-extended from 40 to 64 bits
   * - 3e+1
     - Imaginary part of N for element e, sign-extended
   * - 3e+2
     - D for element e, sign-extended

Elements go out in order e = 0 to 255. ``res_last`` is high on beat 767.

Throughput
----------

A pass integrates one block in ceil(2,056 / LANES) slots of eight cycles, with
no idle slot. SPAN is eight times that number.

.. list-table::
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
   * - SPAN
     - 2,352
     - 2,056
     - 1,832
     - 1,648
     - 1,496
     - 1,376

A pass is shorter than the 2,560 cycles in which a subband delivers a
block at one sample per 320 cycles, so the specified stream does not overrun
(section Overrun).
The sustained workload reports the slot count SPAN / 8 as ``sample_cycles``
and INFO[7:0] as ``lanes``, and the slot count must not exceed
ceil(2,056 / LANES).

Framing errors
--------------

A sample of the captured band with other than 64 beats is a framing error, and
framing_error sets. A sample ends at the next beat of the band with
``stream_in_sos`` high. Beats past the 64th are discarded. A short sample still
takes its place t in the block. The sample store writes word g of a sample,
beats 2g and 2g+1 (elements 8g to 8g+7), with its beat 2g+1, so the words of a
short sample that did not receive both beats keep their old contents. The host
cannot know those contents, so the entries that involve any element of such a
word are undefined for that integration. The
integration is not stopped and no block is dropped for a framing error.
framing_error marks the integration as bad.

The capture checks each sample it takes until the sample ends. The last
block is complete as soon as its sample 7 has 64 beats, and the capture stops
there, so beats past the 64th of that sample are ignored and do not set
framing_error. A short sample 7 completes its block only when the next sample
of the band begins, so the stream must go on until then, also after the last
block. A short sample 7 of the last block sets framing_error when the next
sample of the band begins.

Overrun
-------

The capture fills one sample store buffer while the lanes read the other. A
block that completes while the lanes are idle is handed to them at once. A
block that completes while the lanes are still busy waits in its buffer and is
handed to them as soon as they are free. The next block is written to the
other buffer, once the lanes have released it.

A waiting block is dropped when the next block has a word to write before the
lanes are free, that is, when beat 1 of the next block's sample 0 is at
``stream_in`` while the block still waits. A next block that completes without
writing a word (eight samples of one beat each) drops it too. The dropped block
is not integrated and does not count toward LENGTH, overrun sets, and the next
block is written into the same buffer.

The lanes hold a buffer from the hand-over until its pass has ended and its
last bank write has landed. A block's hand-over is the cycle in which its last
beat (or the beat that ends a short sample 7) is at ``stream_in`` if the lanes
are free then, and otherwise the cycle in which they become free. Counted from
the hand-over as cycle 0, the lanes are busy up to cycle SPAN + 22 and free
from cycle SPAN + 23, at every lane count. A waiting block is therefore
dropped if beat 1 of the next block's sample 0 is at ``stream_in`` in cycle
SPAN + 22 or earlier, and is otherwise handed over in cycle SPAN + 23, which
becomes its own cycle 0.

The specified stream never overruns, however its subbands interleave. Each
sample of the band lies within its own period of 320 cycles, so a block ends
before the period of the next block's sample 0 begins. If the previous block
was handed over by the end of its own last period, the lanes are free
SPAN + 23 cycles later, which is less than 2,560 at every lane count. The
lanes are then free before the end of the current block's last period, so the
current block too is handed over by then, before the next block's first
word.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - integrate, solve or readout while busy
     - Refused. The running operation continues.
   * - Any command, abort included, while STATUS shows core_in_reset
     - Refused.
   * - Opcode 0, 5, 6 or 7
     - Refused in all states.
   * - solve or readout while integration_complete is 0
     - Refused, busy or not. Releases 1.0 to 1.2 take it while idle.
   * - solve or readout as an integration ends
     - The order is free. The integration ends with busy falling and
       integration_complete rising on the same core clock edge, so a request
       that the core takes in the first idle cycle or later is taken, and one
       taken earlier is refused as the core is busy.
   * - integrate, solve or readout as an operation ends
     - The order is free. The command is taken if the core is idle when it
       takes the request, and refused otherwise. A host that needs certainty
       waits for busy low.
   * - abort as an operation ends
     - The order is free. Either the operation ends normally and the abort
       does nothing, as it does when the core takes it in the cycle in which
       the operation ends, or the abort stops it. After an integration exactly
       one of integration_complete and aborted is 1.
   * - abort during the drain of an earlier abort
     - Does nothing and is not refused.
   * - WINDOW_CMD as a solve or readout starts or ends
     - The order is free. The access is performed or refused according to the
       state in which the core takes it.
   * - Writes to BAND, STRIP, LENGTH or SHIFT while busy
     - Performed. They act on the next command only.
   * - STATUS read while core bits change
     - Each bit is read whole. Bits that change together can appear one
       ``cfg_clk`` cycle apart.
   * - STATUS read during a solve or readout, or as the core takes one
     - The order is free for clipped, which can read 0 or 1 until the
       operation has ended. A read that follows the first read showing busy
       low shows its final value. Release 1.0 reads 0.
   * - abort of a solve or readout and a clamp of an entry already read
     - Not free. The clamp counts, and clipped is set before busy falls
       (section Abort).
   * - Core reset and a clamp in a solve or readout
     - The reset clears clipped, and a solve or readout cut by the reset
       does not set it after the release (section Core reset). Release 1.0
       reads 0.
   * - Register port reset and a clamp
     - The clamp is not lost, and STATUS reads after the release show
       clipped set (section Register port reset). Release 1.0 reads 0.
   * - SPAN read while a new span arrives
     - Returns the old or the new span, whole.
   * - STATUS write of 1 to bit 8 or 9 and a new refusal
     - Cannot meet, because refusals come only from accesses and the port
       serves one access at a time.
   * - Sample of the selected band starting while an integrate command is
       taken
     - The order is free (section Integrate).
   * - First word of the next block while a block waits, as the lanes
       become free
     - Not free. The word drops the waiting block in cycle SPAN + 22 after
       the previous hand-over or earlier, and from cycle SPAN + 23 the waiting
       block is handed over first (section Overrun).
   * - The core's answer to a COMMAND or WINDOW_CMD access and a core reset
     - The order is free. The access completes as answered or as refused
       (section Core reset).
   * - COMMAND or WINDOW_CMD write just after a core reset
     - The order is free until a STATUS read shows core_in_reset = 0
       (section Core reset).

Resets
------

Each domain has a reset of its own, asserted asynchronously and released
through a synchronizer. No port accepts a transfer while the logic behind it is
in reset. ``reg_ack`` stays low during a ``cfg_clk`` reset, ``res_valid`` stays
low during a core reset, and the capture ignores the stream during a core
reset. A reset pulse must last at least eight ``cfg_clk`` cycles (80 ns) with
both clocks running.

Core reset
~~~~~~~~~~

While ``core_rst_n`` is low and ``cfg_rst_n`` is high:

* ``res_valid`` falls at once, without waiting for a clock edge, and stays low.
  A readout or solve in flight is lost, and the controller discards the beats
  it has received of it.
* The core returns to idle and clears STATUS bits 4 to 7 and 11. An
  integration in progress stops and leaves the banks undefined. The banks
  otherwise, the sums, the sky model and the gains keep their contents.
* The pass-through keeps forwarding the stream.
* The register port keeps working. Within three ``cfg_clk`` cycles after
  ``core_rst_n`` falls, STATUS reads core_in_reset = 1 with bits 0 to 7 and
  11 at 0 (section STATUS). From then on, writes to COMMAND and writes of 1
  or 2 to WINDOW_CMD are refused. The other registers are read and written
  normally.
  SPAN keeps its value, except that the span of a pass that ended just before
  the reset may or may not reach it, and it is always whole.
* A COMMAND or WINDOW_CMD access that is waiting for the core when the core
  enters reset completes as refused. A window write so refused may already
  have reached the memory, so the word holds either its old or its new value,
  whole. A window read so refused leaves WINDOW_DATA0 to WINDOW_DATA3
  unchanged. WINDOW_ADDR is not incremented in either case.

The core leaves reset two or three ``core_clk`` cycles after ``core_rst_n``
rises, and the register port sees the release up to three ``cfg_clk`` cycles
later, when STATUS[10] falls. A write to COMMAND, or of 1 or 2 to WINDOW_CMD,
that starts between the rise of ``core_rst_n`` and a STATUS read showing
core_in_reset = 0 may be refused or served, and the order is free, so the
host reads STATUS until core_in_reset is 0 before its first command. Any other
access in the first cycle after ``core_rst_n`` rises works normally, and so
does any access that starts after a STATUS read has shown core_in_reset = 0.
The first result beat after a core reset belongs to a command taken after
it, and clipped stays 0 until a solve or readout taken after the reset
clamps. The reset clears integration_complete, so a solve or readout is
refused until an integration taken after the reset has ended normally.

Register port reset
~~~~~~~~~~~~~~~~~~~

While ``cfg_rst_n`` is low and ``core_rst_n`` is high:

* ``reg_ack`` falls at once and stays low. The access in flight is lost. A
  write to a configuration or window register that was in flight may or may
  not have taken effect.
* A COMMAND or WINDOW_CMD not yet taken by the core is lost. One already taken
  runs, or is performed, as usual. WINDOW_DATA0 to WINDOW_DATA3 and WINDOW_ADDR
  then hold either their values from before the access or those after it.
* command_refused and window_refused clear. The configuration and window
  registers and SPAN keep their values. A span transfer cut by the reset
  completes after it.
* STATUS bits 0 to 7, 10 and 11 follow the core throughout, because their
  synchronizers have no reset. A clipped bit that the core has set is still
  read as 1 after the release, and so is one set during the reset. Release
  1.0 reads bit 11 as 0.
* The core, the result port, the capture and the pass-through continue
  unharmed.

The port leaves reset two or three ``cfg_clk`` cycles after ``cfg_rst_n``
rises. A request raised in the first cycle after the release, or held high
through it, is served as a new access once the port has left reset, and works
normally. STATUS then shows the core's state at once.

Power-up
~~~~~~~~

At power-up both resets are asserted together for at least 80 ns with both
clocks running, and they may be released in either order. After reset
``res_valid``, ``res_last`` and ``reg_ack`` are low. ``res_data`` and
``reg_rdata`` carry no meaning while ``res_valid`` and ``reg_ack`` are low. The
host writes BAND, STRIP, LENGTH and SHIFT before the first command, and the
sky model and gains before the first solve or readout, which an integration
must precede.

Scan
----

``scan_en`` is 0 in functional operation, and ``scan_in`` is then ignored. In
shift mode both clocks run at 100 MHz with ``scan_en`` at 1, and chain c runs
from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 6 are clocked by
``core_clk`` and chain 7 by ``cfg_clk``. The chains are stitched in the layout,
so ``scan_out`` has no defined value in functional operation (the RTL drives
it low) and must be ignored there. The memories are not in the chains. After
scan, both domains are reset before functional use.
