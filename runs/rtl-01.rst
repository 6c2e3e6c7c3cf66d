rtl-01: the capture waits for the lanes instead of dropping a block
===================================================================

A change to rtl/ after the freeze, for the design review finding "Block dropped at seven lanes" (Titawin-ACM design
review). Only ``rtl/acm_capture.sv`` changed.

Reason
------

With the first rule, a block that completed while the lanes still held the other buffer was dropped at once as an
overrun. At seven lanes the lanes hold a buffer for 2,374 cycles after its hand-over, while a band's 64 beats may
lie anywhere in each 320-cycle period. Block 0 can then end at cycle 2,559 and block 1 at 4,863, before the lanes free
block 0's buffer, although no word of block 2 can arrive before 5,120. A specified stream lost a block.

The bench run ``+test=overrun`` now places the band's samples of a specified stream at the ends of their periods that
give the longest waits. On the old RTL (kept as ``tests/faults/block_dropped_while_lanes_busy.patch``) it failed at
seven lanes::

   BENCH ERROR overrun at 25372.237 ns, core cycle 25372: specified stream after its last block:
   STATUS expected 00000003 under mask 000000f7, seen 00000043

and at eight lanes, where the run's second part sends samples back to back, faster than specified::

   BENCH ERROR overrun at 34168.237 ns, core cycle 34168: block handed over after waiting for the lanes:
   STATUS expected 00000003 under mask 000000f7, seen 00000043

Change
------

A complete block whose lanes are busy now waits in its buffer and is handed over in the cycle the lanes become free.
It is dropped, with overrun set, only when the next block has a word to write (beat 1 of its sample 0) or completes
while it still waits. A word arriving in the cycle of a late hand-over goes to the buffer the lanes have just freed.
The capture stops once the last block is complete, whether or not it waits. doc/interface.rst, section Overrun,
states the rule and why the specified stream never overruns at any lane count.

Runs after the change
---------------------

The twelve bench runs pass at 7, 8 and 12 lanes with ``scripts/run_bench.sh``. The old RTL fails the overrun run at
7 and at 8 lanes, as above. Synthesis, placement, equivalence and the sign-off figures after the change are in the
route and sign-off records that follow this one.
