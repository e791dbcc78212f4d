=====================================
Top placement with unit regions
=====================================

These runs took the top from its first floorplan to timing-driven global
placement at the SS corner, with ideal clocks, 5% derates and 27 ps of setup
uncertainty. Every figure is an estimate. The partitions are timed by a
Liberty model and placed by an abstract written from the partition flow's
placed database (global placement, no clock tree), and the top's flops are
not yet swapped for scan flops.

Cause
=====

In the first run the column nodes had placement regions as wide as their
columns and the sequencer, merge and delete queue one of 80 um at the
middle. Regions are fences for every other cell, so the rest of the top was
squeezed into the channels and the middle, and the flat netlist named only
registers, so the regions held registers without their logic. Legalizing
and buffering the spread logic left the top far from its clock::

    [INFO GPL-1003] Available Free Area          4705.8714
    worst slack max -4390.27

With the unit path in every cell name and narrow regions (30 um under each
column's bitmap pins, 100 um at the middle), the worst path ran from the
delete queue's head at the middle through the find-first-set to the notify
staging registers at the west end, and then from the learn filter's history
into the delete queue::

    Startpoint: u_delete_queue.head_mask[0]$_DFF_P_
    Endpoint:   u_notify.notify_index[3]$_DFFE_PP_      -1331.40 slack (VIOLATED)
    Startpoint: u_learn_filter.history_index[4][9]$_DFF_P_
    Endpoint:   u_delete_queue.entry_count[4]$_SDFF_PP0_  -175.91 slack (VIOLATED)

Fix
===

Synthesis keeps every unit's border, so each cell carries its unit's path
(about 8% more cells than with optimization across the borders, 10,900
against 10,060). The notify interface and the learn filter join the sweep
core in the middle region, since both load from the delete queue in the
same cycle. Their ports at the west end have 445 ps budgets, which cover
the 320 um to the middle. Timing repair now runs after the first
legalization rather than before it.

Results
=======

The runs are listed below. Run 5 used newer partition views (outline
153.8 x 93.7 um).

======  ==============================================  ========  ==========  =========
run     change                                          GP WNS    placed WNS  placed TNS
======  ==============================================  ========  ==========  =========
1       wide column regions, registers only             -3118 ps  -4390 ps    -4712 ns
2       unit paths in names, narrow regions             -644 ps   -1331 ps    -521 ns
3       borders kept, notify in the middle, repair      -129 ps   -176 ps     -113.5 ns
4       learn filter in the middle, repair after DP     -68 ps    -16.5 ps    -26.7 ps
5       newer partition views                           -85 ps    +28.7 ps    0 ps
6       scan flops swapped and stitched                 -98 ps    +13.7 ps    0 ps
7       run 6 rebuilt from a clean checkout, newer RTL  -105 ps   +10.9 ps    0 ps
======  ==============================================  ========  ==========  =========

Run 5 has a die of 646.3 x 225.7 um and about 2,090 um2 of the top's own
cells, taps and port buffers. Its worst setup path runs from learn_valid to
the learn filter's accepted index (+28.7 ps), hold under ideal clocks is
+18.7 ps, and no slew, capacitance or fanout limit is broken.

In run 6 the top's 2,334 flops are scan flops, placed once without timing
and stitched by location: chain 9 holds the 2,208 main clock flops and
chain 8 ends on the 126 ring flops. The scan flops cost 15 ps against
run 5. The top then has 18,762 cells and 1,902 taps (2,337 um2, 10.6% of
the spine rows), 21.3% of its cells SLVT::

    8      clk_ring     126  u_ring_node.u_busy_sync.first_stage$_DFF_P_ ...
    9      clk         2208  u_ring_node.u_counter_crossing.u_request_sync.first_stage$_DFF_P_ ...
    worst slack max 13.72
    worst slack min 27.24

Not checked
===========

The clock tree, routing and extracted parasitics were not part of these
runs, and neither was the drop on the supply grid. The partition views carry no clock latency, so
every port path will move once the partitions and the top have their trees.
