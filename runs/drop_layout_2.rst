=====================================
 Final drop, closing the top
=====================================

The drop's top missed setup by 89.5 ps in the whole sign-off of
``runs/signoff_full_2.rst``, in the reread lists and the sequencer's issue
choice (``runs/drop_layout_1.rst``, run 5). These runs closed it by changes
to the drop's RTL that keep every command on the same edge, and by a second
round of repair on the routed database. Each layout is judged on the flow's
final report, and the promising ones on the sign-off command's slack,
electrical and clocks groups.

1. Cause
========

The worst path of run 5 ran from one list's count through the selection of
its oldest word, the comparison with the next clearing's row, the issue
rules and the round robin, to the reread of another list and its count
update. It took about 860 ps of logic, and the two lists took their clocks
from different taps, 100 ps apart::

    u_sequencer.g_list[4].u_list.count[0] -> u_sequencer.g_list[2].u_list.count[3]   -89.5
    u_ring_node.u_window_crossing.config_main[2] -> g_list[0].u_list.pending[3]        -87.7
    u_delete_queue.arrival_mask[56] -> u_sequencer.sweep_word[9]                        -77.1

The second path added the window to the edge counter and compared the sum
with the arriving word's due edge in the same cycle, and the third ORed the
arriving mask of 64 bits ahead of the issue rules.

2. Changes
==========

The RTL changes below are in the drop's patch. The twelve runs of the top
bench printed the same lines before and after each of them, apart from
paths and times, and new assertions compare every added register with the
value it replaces in every run.

====  ==============================================================================
Step  Change
====  ==============================================================================
a     Each list keeps its oldest row, flags of its count (empty, any due, at least 8,
      9 and 10) in registers loaded from their next values. The clearing pointer is
      kept as the next word. The arriving mask's OR is taken ahead of its register.
b     Each list also keeps the comparison of its oldest row with the next clearing's
      row, and the learn filter takes a copy of the dispatched learn from a register
      of its own rather than the OR of the eight command registers by the partitions.
c     The arriving word is compared with the next clearing's row once for all lists,
      and the learn FIFO loads its entries by enable rather than behind clock gates.
====  ==============================================================================

For an arriving word, the comparison of its due edge with the edge counter
depends on the window alone, since the edge counter cancels out of it. It is
taken from the window register directly. The clock gates of the learn FIFO
took their clock about 150 ps ahead of the registers' mean, from which the
budgets of ``learn_valid`` and ``learn_index`` count, and that path was the
worst of the base's top as well (+3.4 ps).

In the flow, the routed-database repair of the drop's top runs in two rounds
(``TOP_ECO_ROUNDS``), because after one round, in run 7, buffers placed across
the middle of the spine broke the slew limit by up to 80 ps once routed.
The base keeps one round, and rebuilt byte for byte.

3. Runs
=======

The table below gives the worst setup slack at SS of each run, in ps, from
the flow's reports at global placement, global route and the final stage,
and from the sign-off command where it was run.

====  ==========  ===========  ===========  ============  ===========================
Run   RTL         Placement    Global       Final         Sign-off
                               route        (TNS)
====  ==========  ===========  ===========  ============  ===========================
6     a           -19.5        -46.7        -31.5 (-315)  not run
7     a, b        +8.1         -96.4        -5.2 (-7.6)   setup -10.5, hold +6.5,
                                                          3 slew pins over, clocks pass
8     a, b, ECO   n/a          -136.0       -34.0 (-488)  not run
      two rounds
9     a, b, c     +5.2         -1.0         +10.0 (0)     setup +14.6, hold +7.1,
                                                          electrical pass, clock slew
                                                          at TT over (28 pins, 78 ps)
10    as 9, and   +16.9        -4.8         +21.1 (0)     setup +18.5, hold +2.4,
      buffers                                             electrical and clocks pass
      joining
      regions
11    as 10, the  n/a          -45.4        -43.7 (-197)  not run
      partition
      repaired
      in one
      round
12    as 10       n/a          n/a          +21.1 (0)     the same layout as run 10,
                                                          byte for byte
====  ==========  ===========  ===========  ============  ===========================

Runs 7 and 8 differ only in the second ECO round and in the drop
partition's views, whose repair had taken the second round as well.
The spread between them (29 ps at the final stage) shows how much the top
still moved with its placement before step c. In run 7 the worst ends were
the column nodes' merged words into the partitions, in run 8 the held
word's row into the lists, the cancel count and ``learn_valid`` into the
learn FIFO's gates. Step c shortened the first and the last of these, and
the cancel count met in run 9 without a change. In runs 8 and 9 the second
ECO round moved the worst slack by under 1 ps.

Run 9 missed the clock slew limit at TT. A unit region keeps every cell
that is not its member out, and the buffers that the tree builder and the
repairs add are members of none, so the middle box's leaf buffers stood at
its edges. One BUFx16f at x = 375.5 um drove 28 delete-queue registers
spread over 54 um. The box held 13,382 cells at 53% of its area and no
buffer at all. From run 10 on, each such buffer joins the region that
holds most of the cells it connects, before each legalization
(``TOP_REGION_BUFFERS``, the drop's top only); 461 buffers joined the box,
and no clock pin saw over 54 ps at TT.

The partition's repair on its routed database had taken two rounds in runs
8 to 10, because make passes a top target's settings on to the partition
that it builds as a prerequisite, and the partition did not set its own
number of rounds. With the partition repaired in one round, as in the
clean-checkout build of ``runs/signoff_full_2.rst``, the same top missed by
44 ps (run 11), at
a chain of eleven slew buffers that the second round of the top's repair
put on one net. The partition now sets its rounds itself
(``PARTITION_ECO_ROUNDS``), and the drop takes two at both levels, which
rebuilt run 10's top byte for byte (run 12). The top still moves by tens of
picoseconds with small changes of its inputs, so its closure rests on this
exact build.

4. What was not checked
=======================

The figures of runs 7, 9 and 10 come from the sign-off command's slack,
electrical and clocks groups on those layouts. The TT clock slews of runs 9
and 10 were also read by a short session of the analyser on the routed
netlist and parasitics (73 and 54 ps at worst). The whole sign-off of the
drop is recorded in the clean-checkout run of ``runs/signoff_full_3.rst``,
which rebuilt run 10's top byte for byte; ``runs/drop_top_route.png`` shows
that layout, made by ``make confirm-top-route-picture`` in the same build.
