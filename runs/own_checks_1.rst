===========================================
Four-state and scan shift checks, first run
===========================================

These runs covered the two simulations that the sign-off command does not
make: a four-state run of the top RTL from power-up, and a shift through
every scan chain of the partition's and the top's final netlists. Each
check was run on the current design and then on a bad input, which it had
to fail. ``make signoff`` was not run end to end.

Four-state simulation
=====================

``make top-fourstate`` runs the top RTL with the SRAM models of
``model/macros`` and the kit's ICG model. Every input is driven to a known
value from time 0. rst_n is low for 4 clk cycles and rst_ring_n for 4
clk_ring cycles, the minimum lengths of the Design Plan (section 7.3), and
both rise between edges. After the release and the 136 cycles of
initialization, learn_ready must be 1, and for 2,200 cycles, two sweep
passes with all inputs idle, no watched signal may be X or Z. The 91
watched signals are learn_ready, notify_valid, the eight pipe<k>_del_valid,
ring_out_valid, and at each partition's ports del_valid, bitmap_valid,
expiry_valid, learn_credit and ring_out_valid with the control inputs that
the top drives (sweep_valid, sweep_owner, merged_valid, learn_valid,
delete_valid). Data under a high valid must be known too. Every SRAM model
must start with all bits X and hold 0 in every word after the passes::

    fourstate: control known from cycle 14, 91 signals watched for 2200 cycles, 2200 bitmaps from partition 0
    fourstate: 80 macros started unknown, 80 cleared
    PASS fourstate

``make top-fourstate-reset-cut`` copies the RTL, deletes the reset of the
learn FIFO's valid bits (``entry_valid <= '0``), and runs the same bench,
which must fail::

    FAIL learn_ready is x 156 cycles after power-up
    FAIL cycle 0: learn_ready is x
    FAIL cycle 0: u_partition0.learn_credit is x

Scan shift simulation
=====================

``make partition-scan-shift`` and ``make top-scan-shift`` run the final
netlists with the kit's cell models, zero-delay and from X, with scan_en and
test_mode at 1 and both clocks at the 10 ns shift period. The kit models
RVT cells only, so the LVT and SLVT cells are wrappers of them, written
into the build folder by ``tests/scan/flavor_cells.tcl``. A random pattern
of 256 bits goes in on every scan_in. Each scan_out must stay X for exactly
as many shifts as the chain has flops and then return the pattern,
inverted where the chain has an odd number of SDFH flops, whose only output
is QN. The lengths come from the stitch reports. A top chain 0 to 7 holds
chain k of all eight partitions, and top chain 8 holds every partition's
chain 8 and then the top's 126 ring flops. The top links the partition
netlist of the hand-off views.

The results are given below.

=====  ===============  ================  =========  ==========
Chain  Partition flops  Partition result  Top flops  Top result
=====  ===============  ================  =========  ==========
0      586              pass              4,688      pass
1      587              pass, inverted    4,696      pass
2      586              pass              4,688      pass
3      587              pass, inverted    4,696      pass
4      587              pass, inverted    4,696      pass
5      586              pass              4,688      pass
6      587              pass, inverted    4,696      pass
7      587              pass, inverted    4,696      pass
8      101              pass, inverted    934        pass
9      \-               \-                2,209      pass, inverted
=====  ===============  ================  =========  ==========

``make partition-scan-shift-cut`` and ``make top-scan-shift-cut`` leave the
second link of one chain open in a copy of the netlist (partition chain 3,
top chain 9, following any repair buffers on the link) and must fail::

    cut link: chain 3, net net667 from u_age_unit.merged[44]$_DFF_P_ left open
    FAIL chain 3: 587 flops, 0 known bits before shift 587, 256 of 256 bits wrong from bit 0

    FAIL chain 9: 2209 flops, 0 known bits before shift 2209, 256 of 256 bits wrong from bit 0

A length given two flops short for partition chain 0 failed as well (135
of 256 bits wrong).

Full sign-off target
====================

``make signoff`` builds both levels to GDS with the partition's views,
runs the sign-off command whole on the partition and then on the top, and
then runs top-fourstate, partition-scan-shift, top-scan-shift,
partition-check, both placement gates, both clock port checks and
top-flat-timing, each with a log in ``build/signoff_full``. A level counts
as passed only with SIGNOFF PASS. Every step runs even after a failure,
and the target fails if any step failed. It was checked with ``make -n``
only. The flow has no ECO stages.

Not checked
===========

The shift runs have no delays, so they show the connection and order of
every chain but not shift timing, which the sign-off command's shift mode
covers. Capture is not simulated. The four-state run covers the RTL, not
the netlists. The runs used the partition netlist of the final stage and
the views of the previous route, which have the same 4,794 scan flops and
chain lengths.

Threshold-voltage mix
=====================

``make vt-share-check`` counts the kit's cells of each final netlist by
flavour, taps and fill left out, and holds SLVT to at most 32% of them.
``make vt-share-check-tight`` runs the same count with a limit of 1%, which
both netlists must fail. On the layouts of runs partition_close_6 and
top_route_14 both targets passed::

    ok   build/age_partition/10_final.v: 40147 cells  LVT  16.0%  SLVT   6.0%  RVT  78.0%  (SLVT at most 32.0%)
    ok   build/age_engine/8_final.v: 20180 cells  LVT  10.9%  SLVT  29.0%  RVT  60.1%  (SLVT at most 32.0%)
    MISS build/age_engine/8_final.v: 20180 cells  LVT  10.9%  SLVT  29.0%  RVT  60.1%  (SLVT at most 1.0%)
