place-01: first placement of the full design
=============================================

The first complete RTL (eight lanes) was synthesized and placed on the designed floorplan, with the tree of commit
1424c06 and a core-control change that landed with the sign-off configuration.

Synthesis gave 62,960 cells and 14,527 registers against the planned 50,000 cells and 8,100 scan flops. Placement
gave 67,282 cells at 53% utilization on a die of 178.5 x 250.0 um. Setup met at SS with ideal clocks, the worst
endpoint at +19.8 ps in the solve's product sum.

Cells by unit from synthesis:

============== ======= =======
Unit           Cells   Plan
============== ======= =======
solve          23,200  15,000
correction      9,500   5,000
one lane        1,325     800
operand tiles   6,500   6,000
============== ======= =======

Seven lanes gave 63,242 synthesized cells, no fewer than eight, because odd lane counts enlarge the sequencer and
the crossbar. The lane count therefore cannot bring the block near 50,000 cells. The solve and the correction
each held their own complex multipliers (two of 25 x 16 bits in the solve, about 4,800 cells each), although the two
operations never run together.

Before the synthesis derate was raised by 5% to allow for placement, the lane accumulator's three-operand 20-bit add
missed by 54.6 ps after placement. With it, the placed design met.

Decision: share one complex multiplier and one shift-round-saturate stage between the solve and the correction, and
run the solve at one entry every two cycles (run place-02).
