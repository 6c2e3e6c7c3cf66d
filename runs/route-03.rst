route-03: scan chains ordered by location within and between leaves, not kept
==============================================================================

route-02 stitched each chain again after the clock tree with the flops of one leaf net in a row. The leaves followed
each other in the order in which the placed chain met them, and the flops of a leaf kept their placed order, so the
links between neighbours in the eight chains grew from 28,380 to 67,239 um and the routed wire by 9.3%.

This run changed only ``flow/scan_reorder.tcl``. Each chain was built again from its head, always to the nearest
unlinked flop on the leaf of the last flop linked, and to the nearest unlinked flop anywhere in the chain once that
leaf was used up. The chain's ends kept their ports, and a synchronizer's two stages moved as one step. Everything else
was route-02's flow on commit b17583f, from the same placed database (equal checksums), with 8 threads. The baseline
is the same flow run on that commit at the same time, whose figures equal route-02's. The judgement was to be made at
global route: keep the order only if it lost neither setup nor hold margin there.

========================================================= ====================== ======================
Figure (ps unless stated)                                 route-02 order         by location
========================================================= ====================== ======================
Chain links (um)                                          67,238                 28,791
Links between leaves: count, length (um)                  924, 38,593            925, 4,944
Hold buffers after the tree                               871                    1,048
Hold buffers added at global route                        71                     107
Hold buffers in all                                       942                    1,155
After the tree: setup SS / hold SS, TT, FF                +29.0 / +18.7, +12.1,  +30.7 / +12.1, +8.8,
                                                          +6.0                   +6.0
Global route wire (um)                                    597,857                569,547
Tracks used, overflow                                     18.14%, 1              17.02%, 3
Repaired at global route: setup SS                        +25.8                  +10.9
Repaired at global route: hold SS / TT / FF               +20.2 / +12.4 / +6.1   +13.5 / +10.0 / +6.0
Routed: setup SS / hold SS, TT, FF                        +32.8 / +19.5, +10.6,  +13.3 / +16.0, +10.7,
                                                          +3.8                   +3.5
Routed wire (um), router violations                       474,753, 0             445,411, 0
Cells, SLVT share                                         54,574, 5.77%          54,360, 5.33%
========================================================= ====================== ======================

The figures come from each run's ``reports/cts_summary.txt``, ``reports/route_summary.txt``, the ``RSZ-0032`` and
``GRT-0018`` lines of the logs, and a walk of the chains in ``global_route.odb``.

The chain links fell by 57% and the routed wire by 6.2%, but the order lost 14.9 ps of setup and 6.7, 2.4 and 0.1 ps
of hold margin at SS, TT and FF at global route, so it was not kept. Links inside one leaf need no hold buffer in
either order. All the added scan hold buffers (106 against 286 on links between leaves) sit on the roughly 925 links
from one leaf to the next, which shrank from about 42 to about 5 um on average. The long links had absorbed the skew
between leaves, the short ones do not, and repair after the tree added 177 more hold buffers. The worst setup path at
SS is the same logic path in both runs (the gain product's real sum) with no scan element on it. The loss arose in
the repair at global route, whose last sizing pass changed 2,755 cells in this run (2,581 of them threshold swaps) and
none in the baseline, so it is the repair's choice on a slightly different netlist, not a scan path. It still counts
under the rule above.

Not tried: an order in which each link between leaves launches from a later-clocked leaf and captures on an earlier
one, which could keep most of the wire saving without the hold buffers. The variant was run once, so its
repeatability was not checked.
