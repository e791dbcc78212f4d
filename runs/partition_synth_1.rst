===================================
Partition synthesis and queue depth
===================================

The first synthesis of the full partition RTL sized the hit queues. Every
count below is from synthesis at the SS corner with LVT flops, the register
policy that keeps every register, and the functional constraints at
888.8 ps. Scan flops, taps and placement buffers are not yet in.

Cause
=====

The first full RTL gave 66,157 cells at the planned depth of 8, almost three
times the planned 23,000. Most of them were unnamed AOI22 and OAI22 cells in
the per-entry mask logic of the eight queues, and one step of depth cost
about 5,000 cells. The latest path ran from the hit ingress register through
the queue's row compare, new-row ranking and allocation into the entry masks::

    u_hit_ingress.lane_index[1][9]$_DFF_P_/QN            81.6
    ...
    g_bank[6].u_queue.g_entry[4].mask[43]$_DFF_P_/D     1215.1 arrival
                                                       -376.0 slack (wires by fan-out)
    [FLOW-040] 66157 cells ... the clock of 889 ps is missed by 68 ps

Fix
===

The queues now share one row group per cycle across the banks and one entry
multiplexer per queue, and the allocation and drain paths were shortened.
The table gives the counts before and after at each depth.

===== ================ ================ ==========================
Depth Cells, first RTL Cells, after fix Estimate at 888.8 ps, after
===== ================ ================ ==========================
4     45,375           32,186           met, 0 ps to spare
5     51,260           34,366           met, 1 ps
6     55,657           38,697           met, 1 ps
7     61,307           41,904           met, 3 ps
8     66,157           46,093           met, 3 ps
9     74,557           49,803           met, 3 ps
10    78,339           52,422           met, 4 ps
11    83,455           56,195           met, 1 ps
12    90,012           60,220           met, 3 ps
===== ================ ================ ==========================

Depth 4 is nearest the planned size and was chosen. At the current RTL it
gives 32,970 cells, 4,722 registers and 3,542 um2 of cells besides the
macros, with 12.6% SLVT cells after placement.

Open
====

The partition is still about 40% above the planned cell count, so the
outline is sized from this netlist and not from the plan's estimate.
