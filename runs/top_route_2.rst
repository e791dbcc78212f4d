=====================================
Top rebuild and routed-database ECO
=====================================

These runs rebuilt the top on the partition that passed sign-off after its
own ECO (``runs/partition_close_1.rst``), and closed the top's timing,
slew and crossings, which the last whole run of ``top_route_1`` had left
open. The top's stages now wait on content stamps, like the partition's,
and a new stage repairs the routed database.

Rebuild on the signed-off partition
===================================

The partition's views changed with its hold ECO, so the top was built
again from synthesis. The flow's final timing then missed setup by 49.4 ps
at SS, on the learn FIFO's paths through the learn filter into the delete
queue's gated mask registers::

    -49.4   slack (VIOLATED)   u_learn_fifo.entry_valid[3] to u_delete_queue.g_entry[4].mask[56]/D

The path carried three hold cells (100 ps) at the mask register's input,
which earlier stages had placed on estimates. Extracted, the register's
worst hold path, its own feedback, had 85.8 ps to spare at FF.

Routed-database ECO
===================

``flow/common/eco.tcl`` serves both levels (``make top-eco``). It extracts
the routed database, reads the parasitics at both corners, and then makes
these repairs, in order, with only new and resized cells free to move:

1. Register groups whose clock comes more than 22 ps ahead of their clock's
   mean get a delay buffer ahead of their leaf driver (6 groups).
2. Hold cells on paths that miss the setup margin are taken out one at a
   time, while hold keeps its margin.
3. Design repair, with 10% kept inside the slew and load limits.
4. Setup repair to 10 ps, then hold repair to 5 ps that keeps 5 ps of setup.

The nets of every new, resized or moved cell lose their wires and are
routed again.

Other changes
=============

- The top's layout stages read ``constraints/age_engine/flow.sdc``, which
  leaves scan_en and test_mode free, as the partition's flow SDC does.
  Design repair then buffers the scan-enable tree behind every flop. The last
  whole run had 14 pins of that tree over the 0.32 ns slew limit, worst
  0.361 ns.
- The tree builder takes sink clusters of up to 30 flops within 40 um. The
  learn FIFO's gated entries had trees of three levels behind their gates,
  which left each gate 145 ps ahead of its flops and its enable from
  learn_valid 10 ps short.
- Leaf drivers whose flops see over 45 ps of clock slew at SS on placement
  estimates take the next size (83 leaves). Three clock pins of the delete
  queue had 60.9 ps at TT against 60 ps.
- The reset pins' crossings name the top's own synchronizers under the reset
  scheme and the partitions' reset pins apart, since the partitions hold
  their own synchronizers, which their own run checks.

Runs
====

The table gives the flow's final timing (extracted, both corners in one
session) and, where a whole run was made, sign-off's.

=== ================================================ ========== ======= ======= =========
Run Change                                           Setup SS   Hold FF Clock   Sign-off
                                                     ps         ps      slew TT
=== ================================================ ========== ======= ======= =========
11  rebuild on the partition's ECO, ECO stage         -49.4      +6.8    --      --
12  hold cells taken off late paths                   -10.4      +6.7    --      --
13  sink clusters of 30 within 40 um                  +0.8       +7.5    60.9 ps -1.9 / +7.9
14  flow SDC, clock delays, leaf sizing, margins      +14.6      +6.3    --      +9.7 / +7.1
=== ================================================ ========== ======= ======= =========

The sign-off column gives setup at SS and hold at FF. Run 13's whole run
(``build/so_top_full2``, 21.6 minutes) failed on setup (-1.9 ps at
learn_index[14] into the notify register's cancel count), the scan-enable
slew, the clock slew at TT, the reset crossings into the partitions and
the IR check.
Its mutation check stopped, since a bench edit in progress at the time broke
the unmutated ring_reset run.

Run 14's whole run (``build/so_top_full3``, 20.7 minutes) passed 27 checks,
slack, electrical, clocks, crossings, gatesim, drc and lvs among them, and
is excerpted in ``runs/top_route_14_signoff.txt``::

    SIGNOFF FAIL age_engine (not signed off): 27 passed; failed: mutants, record; open: ir

Setup at SS is +9.7 ps, at the learn FIFO's gate enable from learn_valid,
and hold at FF +7.1 ps. Power is 673.5 mW, of which 667.3 mW are the
partitions'. The mutation check could not build the testbench, which was
being extended at the time, and the run was made without ``--record``.
The project's own checks (make signoff's list) all passed on this layout.

IR drop
=======

The ir check reads 4.68% (VDD) and 4.83% (VSS) against the 2.0% budget.
Its current files show each partition's whole current entering every M6
supply strip at the partition's centre x, from which it reaches the
nearest M7 strap along 4.4 um of strip::

    M6,77.6560,49.9160,M6,82.0800,49.9160,4.122e-03

A partition draws its current along every crossing of its strips with the
top's M7 straps, so this item stays open as the command's limitation. The
project's own check (``make top-ir-check``, ``runs/top_ir_1.rst``) reads
0.77% and 0.79% from the feed points to the partitions' pins.

Flat timing
===========

``make top-flat-timing`` on the layout of run 14 finds no path across a
partition's edge that misses, in either mode::

    mode func   worst     -7.3  across a boundary     10.2  (0 crossing ends miss, of the worst 400)
    mode func   worst      2.7  across a boundary      2.7  (0 crossing ends miss, of the worst 416)

The first line is hold at FF, the second setup at SS. The worst end of the
flat die at FF (-6.5 to -7.3 ps) lies at the top's learn_index inputs into
the learn filter. The top's SDC counts their input delay from the clock's
mean arrival at the registers, and in the flat session that mean takes in
the partitions' registers too, which moves the reference by tens of
picoseconds. The top's own sign-off run, which times the partitions by
their models, meets hold there with +7.1 ps. The 95 pipe-hit inputs that
missed hold in ``top_route_1`` now have 10.2 ps or more, since the
partition's ECO padded its inputs to 8 ps.
