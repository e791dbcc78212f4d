==========================
Top clock tree and route
==========================

These runs took the placed top from the partitions' routed views through
its own clock trunks, timing repair at the SS and FF corners, global and
detailed routing, fill, the final database and a GDS that holds the
partitions' layout, and then through sign-off. The partitions are timed by
their Liberty models, written one corner a session from the routed block.

Partition views
===============

Synthesis and placement were run again on the partitions' routed views in
place of the interim ones written from a placed partition. The top's own
netlist shrank by 280 cells, and placement gained 25 ps of setup.

================================  ==========  ==========
Placement at SS, ideal clocks     interim     routed
================================  ==========  ==========
Cells of the top                  10,955      10,675
Global placement WNS              -97.9 ps    -48.9 ps
Global placement TNS              -1,860 ps   -495 ps
Placed WNS                        +10.9 ps    +36.1 ps
Placed hold                       +27.3 ps    +35.0 ps
================================  ==========  ==========

Clock trunks
============

Each clock runs from its west pin along the middle of the spine to the
die's middle in BUFx12f steps of 80 um, and from there in four branches of
equal buffer count to the columns, where it drives the clock pins of the
two partitions. Register taps at the branch ends and at the middle take the
top's registers and clock gates by distance, and the tree builder builds
only below the taps and the gates' outputs. The partitions' Liberty gives
234 ps of insertion delay for clk and 87 ps for clk_ring at SS
(max_clock_tree_path at the pin's slew), and delay buffers bring the
partition pins, whole taps, gate branches and leaf groups of each clock to
one target.

Three faults of the first trees were found and mended:

- The tree builder leaves the branches behind clock gates about 250 ps
  later than the rest when it works below given nets. Padding the other
  leaves to match left each gate that far ahead of its own registers, and
  the enable paths from learn_valid and notify_ready lost as much. The
  gates are now ICGx4, and the gated branches are padded ahead of their
  gate wherever they are early.
- The short branches to the inner columns reached the partitions 60 ps
  before the long ones to the outer columns. Delay buffers ahead of each
  branch's last buffer now bring every column within 8 ps.
- Setup repair took delay buffers out of the gated branches, which left
  them 80 to 130 ps early and cost hold buffers on late paths. The clock
  cells are kept from the tree stage on.

Routing
=======

The router's own crosstalk cures buffered every net into and among the
partitions on global routes, which took 15,282 buffers and left the die
congested and 825 ps short::

    [INFO RSZ-9972] Found 8190 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 15282 buffers in 13142 nets.

With those cures off (a setting in the tools folder) repair adds 21
buffers. Detailed routing then stopped at 37 faults, all on M4 just above
the south row's spine edge, one of them a short that made extraction
refuse the layout::

    violation type: Lef58EolKeepOut  bbox = (70.6970, 97.8240) - (70.7410, 97.8240) on Layer M4
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Both spine edges lay 12 nm off the 48 nm M4 grid, so the first free M4
track stood 60 nm below the north edge but 36 nm above the south edge,
which the router could not use beside the pins. The south row now sits
four rows (1.08 um) lower and the spine is as much taller, so both edges
see the same grid. Detailed routing has had no fault since. Global routing
ends with every gcell edge within its raw capacity; the tightest spot is
the sweep core at the middle of the spine (110 to 112% of what detailed
routing fills with ease).

Runs
====

The table lists the runs at the final stage (extracted, both corners
loaded). Runs 6 to 9 are built from the committed ring node source (10,626 cells of
the top), and run 10 on the partitions' views written again after their
own repairs (10,491 cells).

=== ============================================== ======= ========= ======= =====
Run Change                                         Setup   TNS       Hold    DRC
                                                   SS ps   ps        FF ps
=== ============================================== ======= ========= ======= =====
1   first trunks, crosstalk cures on               -825    (GR)      -390    --
2   crosstalk cures off                            +10.2   (GR)      +0.8    37
3   south row four rows lower                      -12.8   -72.5     -9.4    0
4   one balance target a clock                     -16.9   -93.5     +0.5    0
5   gate branches padded ahead of the gate         -14.7   -53.7     +0.8    0
6   committed ring node source                     -48.6   -536.3    -1.3    0
7   middle region 140 um wide                      -869.2  -757,728  -21.7   0
8   clock cells kept, repair on routes aims +50    -72.6   -227.1    +2.2    0
9   scan enable buffered, hold margin 5 on routes  -85.1   -393.1    +1.1    0
10  run 9 on the partitions' newer views           -29.9   -119.3    -7.7    0
=== ============================================== ======= ========= ======= =====

Run 7 spread the sweep core over a wider region, which lengthened the
learn filter's paths into the delete queue, and was dropped. Runs 1 and 2
stopped before extraction; their figures are from global routes.

Sign-off
========

The first whole run (run 8, 27.5 minutes) passed 18 checks, among them
drc, lvs, routing, grid, clocks, sdc, constrained, exceptions, equiv and
rtl. The layout's own failures were these::

    fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[8], scan_out[9]
    fail slew/func/SS: 11 pins over; worst u_delete_queue.g_entry[1].mask[10]$_DFF_P_/SE 0.3241 ns (at most 0.32)
    fail setup/func/SS: -0.060971 ns (at least 0), u_learn_filter.history_index[2][10]$_DFF_P_/QN to u_delete_queue.g_entry[10].mask[38]$_DFF_P_/D; 6 of 6345 endpoints miss
    fail hold/func/FF: -0.002129 ns (at least 0), ring_in_data[1] to u_ring_node.u_frame.word_data[1]$_DFF_P_/D

The old port nets of the two scan chains that run through the top kept the
ports' names after stitching, design repair had left the scan enable's net
unbuffered under the functional case analysis, and hold repair on global
routes kept nothing in hand. Runs 9 and 10 carry the three fixes. The
testbench checks that scan_out stays 0 in functional mode, which the
stitched chains 8 and 9 do not, so gatesim on the final netlist, power and
IR drop could not run. The remaining failures are not the layout's: the
ring test's open fault (bench, coverage, mutants, synthesis gatesim), the
top's unlisted crossings, the partition's own failed run (levels) and the
missing record row.

The second whole run (run 10, on the partitions' views that passed their
own sign-off) clears structure and the scan enable's flops, and leaves
these failures of the layout::

    fail slew/func/SS: 1 pins over; worst load_slew9676/A 0.325 ns (at most 0.32)
    fail setup/func/SS: -0.014313 ns (at least 0), u_learn_fifo.g_entry[0].index[12]$_DFF_P_/QN to u_delete_queue.g_entry[8].mask[24]$_DFF_P_/D; 5 of 6345 endpoints miss
    fail hold/func/FF: -0.004433 ns (at least 0), learn_index[14] to u_learn_fifo.g_entry[3].index[14]$_DFF_P_/D; 15 of 6323 endpoints miss

The hold misses are learn_index inputs into the learn FIFO's gated
registers, which lie late of the clock's mean that the port's zero hold
delay counts from; they miss at every corner by 4 to 6 ps. The setup misses
are the learn FIFO's and learn filter's paths into the delete queue's gated
entries at the crowded middle of the spine.

The run also finds 17 register clock pins over the 60 ps clock slew limit
at TT (65.9 ps at u_delete_queue.g_entry[3].mask[18]), behind the delete
queue's gates. drc, lvs, routing, grid, placement, equiv, rtl, sdc,
constrained and exceptions pass. levels fails because the ring node's
source in the working tree changed after the partitions' passing run. It
took 29.9 minutes; the excerpt is in runs/top_route_10_signoff.txt.

Flat timing
===========

make top-flat-timing reads both levels' routed netlists and each
partition copy's parasitics (run 10). At SS no path across a partition edge
misses (+64.2 ps in func, worst at partition 7's merged word to
scan_out[3]). At FF 95 pipe-hit inputs into the partitions miss hold by up
to 5.0 ps, which the top's own timing, by the partitions' models, does not
show, and the worst end of the die (-23.1 ps) lies inside a partition::

    mode func   worst    -29.9  across a boundary     64.2  (0 crossing ends miss, of the worst 416)
    mode func   worst    -23.1  across a boundary     -5.0  (95 crossing ends miss, of the worst 400)

Clock latency
=============

make top-clock-check measures the registers of the routed top (run 10, mean
of early and late arrival, ps). The port registers lie within 30 ps of the
mean at FF, and up to 32.1 ps off at SS, where the delete queue's cancel
registers lie late by 1.9 ps at most. Sign-off's own clocks check passes.

======== ======= ========== ======= ============== ==============
Clock    Corner  Registers  Mean    All            Port registers
======== ======= ========== ======= ============== ==============
clk      SS      2,209      619.8   590.5 to 652.0 590.5 to 651.9
clk      FF      2,209      381.4   364.5 to 398.0 364.5 to 398.0
clk_ring SS      126        543.5   539.6 to 573.9 546.7 to 549.3
clk_ring FF      126        345.0   341.2 to 352.4 345.3 to 352.3
======== ======= ========== ======= ============== ==============

Not checked
===========

Gate-level simulation of the routed netlist, power and IR drop did not run
in either whole run, because the testbench's functional check of scan_out
failed on the stitched chains. With that check taken out, power passes at
5.60 mW; the IR check then found two feed points beyond their straps' ends,
and the drop at the corrected points is not yet known.
DRC ran on 299 of the die's 1,495 windows, as sign-off draws them. Flat
timing is the project's own and rests on the partitions' routed netlist and
parasitics as their views hold them. Each flow stage loads both corners,
and its hold figures at input ports differ from sign-off's one-corner runs
by a few picoseconds.
