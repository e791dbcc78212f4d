=====================================
 Final drop, layout in the frozen outline
=====================================

The final drop (delete confirmation) is built by ``make confirm-TARGET`` from
a copy of the sources with ``eco/confirm/confirm.patch`` applied, by the
base's own scripts and settings. These runs laid out both levels of the drop
in the base's outline and closed as much as could be closed.

1. Partition
============

Synthesis of the drop's partition gives 34,764 cells against the base's
32,438 (7.2% more). Placed, its cells and taps take 5,152 um2 of the frozen
core of 13,956 um2 less 5,359 um2 of macros, 59.9%, against the 56% of the
specification and the 52.4% of the base. The floorplan target check fails
on it::

    MISS utilization            59.9% (cells and taps 5152 um2, core 13956 um2, macros 5359 um2)

The cause is the architecture's own cost, as the Design Plan (section 12.9)
estimated: ten held masks of 64 bits with their rows, and the second
read-modify-write pipeline of the reread, about 1,300 flops in all. The
outline does not move, and the miss stands in ``signoff/pending``. The
partition placed, routed and repaired without a fault at that density.

The first layout of the drop's partition failed the frozen pins check on
65 spine pins, each one grid step (1.728 um) off the base's::

    fail pins: 65 changes: expiry_mask[0] (was M5 125.952 0.0 125.976 0.084, is M5 124.224 0.0 124.248 0.084), ...

The pin placer picks positions inside each group's stretch of edge from
the netlist. The drop's floorplans now run the base's pin plan
(``scripts/pin_plan.py`` on the base's frozen floorplan) after their own
pin placement. The drop's final partition then matches the base's frozen
floorplan in every pin, macro, tap and supply shape
(``scripts/compare_floorplan.py``: PASS).

2. Top
======

The drop adds eight reread lists (about 3,200 cells) to the sequencer,
which the base's settings place in the 100 um box at the middle of the
spine. Three layouts of the top were tried, each judged on the flow's final
report at SS.

====  ====================================================  ==========  =========  =========
Run   Change                                                Place (ps)  GRT (ps)   Final (ps)
====  ====================================================  ==========  =========  =========
1     base settings, lists in the middle box                 n/a         n/a        -90.7
2     middle box widened to 124 um                           n/a         -185.7     stopped
3     lists out of the box                                   +5.7        -68.5      -71.4
4     lists out of the box, learn FIFO into it               +12.7       -116.0     -58.0
5     as run 4, with the base's pin plan                     n/a         n/a        -104.5
====  ====================================================  ==========  =========  =========

In run 1 the box held its cells at 66%, and the delete queue's paths from
the learn filter ran 90 ps short. Widening the box spread the delete
queue's own logic and made it worse. With the lists out of the box the
learn FIFO was pushed toward column 2 and took that column's clock tap,
which is delayed to meet the partitions' pins, so its paths into the delete
queue's gates began 305 ps late::

    807.1  807.1   clock network delay (propagated)    (launch, u_learn_fifo.entry_valid[0])
    501.7 1390.5   clock network delay (propagated)    (capture, u_delete_queue.g_entry[1].u_gate)

With the FIFO in the box (run 4) the paths inside the spine close, and the
misses left are the west ports' inputs into the middle of the spine::

    learn_valid  -> u_learn_fifo.g_entry[2].u_gate.u_cell     -58.0
    notify_ready -> u_delete_queue.entry_count[4]             -54.3
    learn_valid  -> u_counters.learn_event                    -48.3

Their budget of 445 ps counts from the mean clock arrival of the top's
registers, which the lists on the column taps moved from about 680 ps to
803 ps, while the gates in the middle take their clock at 616 ps. The
wire from the west edge to the middle takes the rest. The plan of
``runs/outline_1.rst`` (section 4) for this path, a box for the learn FIFO at
the west end, would move the FIFO's own paths into the delete queue onto a
late column tap again, which run 3 showed to cost more.

Run 5 is run 4 with the base's pin plan, which the frozen pins check
requires (section 1). The same settings then placed the lists differently,
and the worst paths moved to the lists' counts from the delete queue's
arrival register (-104.5 ps) and to the sequencer's issue choice
(``u_sequencer.track_code`` to ``sweep_word``, -97.3 ps). Hold at FF missed
by 6.4 ps at the learn FIFO's index inputs.

Three well-founded attempts have missed the top's setup target, so the
drop's top stays open with the routed database that make builds (run 5),
and the miss stands in ``signoff/pending`` with its figure. The spread
between runs 4 and 5 shows that the lists' paths, not their placement, set
the limit: the list's count is updated in the cycle after the 64-bit OR of
the arriving mask, and the issue choice reads every list. The
next step would be an RTL change carried in the drop: the learn port and the
notify handshake registered once at the west end before they reach the
middle of the spine, which changes the handshake's timing at the ports and
so needs the specification's agreement.

3. What was not checked
=======================

The figures above come from the flow's own final reports. In the whole
sign-off of ``runs/signoff_full_2.rst`` the drop's top (run 5, rebuilt from
a clean checkout) reads -89.5 ps of setup at SS over 119 ends, -4.7 ps of
hold, and misses the port-register skew (56.6 ps against 44.4 ps) and the
clock slew at TT (61.8 ps against 60 ps). Its partition passes every check
of the sign-off command.
