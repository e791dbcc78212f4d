======================================
 Flat timing with the top's own ports
======================================

``scripts/flat_timing.tcl`` times the top flat, with the routed netlist of
every partition and its SPEF read in under the instance. The top's SDC counts
each port budget from the register nearest the mean clock arrival, which the
sign-off helper that it sources finds among every register it can see. In the
flat session those are the whole die's registers, so the ports took another
reference than in the top's own timing, and a path that lies wholly in the
top timed differently in the two. The script now cuts the helper's register
list to the top's own registers, and the top's paths time the same flat and
alone.

Cause
=====

The partitions' registers sit deeper in the clock tree than the mean of the
top's own, so the die's mean came early by 14 to 26 ps. The table gives the
mean clock arrival that each session counted from, read from the helper's
register list in the flat session.

==========  ======  ==================  ================  ===========
Clock       Corner  Die's registers     Top's registers   Difference
==========  ======  ==================  ================  ===========
clk         SS      615.0 ps (39,833)   640.7 ps (2,209)  25.7 ps
clk         FF      379.6 ps            394.1 ps          14.4 ps
clk_ring    SS      503.0 ps (943)      508.3 ps (127)    5.3 ps
clk_ring    FF      316.2 ps            322.1 ps          5.9 ps
==========  ======  ==================  ================  ===========

Every input was therefore counted 14 ps early at FF, which cost hold, and
26 ps early at SS, which gave setup slack that it had not earned. The outputs
moved the other way. The reference registers themselves lay inside partitions::

    clk       u_partition5/g_bank[4].u_queue.g_entry[1].mask[40]$_DFF_P_/CLK    (SS)
    clk       u_partition4/u_bitmap_return.bitmap_valid$_DFF_P_/CLK             (FF)

On the present layouts the unchanged script reads +3.9 ps of hold at
learn_index[2] into the learn filter, the worst end of the die at FF. The
-7.3 ps of the last record was not seen on these layouts.

Change
======

Each time the SDC sources the helper, the script renames the helper's
register list and puts a filter in its place that drops every clock pin under
a partition instance. The helper then chooses its reference with its own rule
among the top's registers alone, at each corner of the session. The script
handles the list of the layout tool's branch of the helper and that of the
OpenROAD branch, and stops with an error when it finds neither. It also
notes the reference that each clock took, writes it into the report, and
stops when a clock has none or has one inside a partition::

    mode func   worst      6.3  across a boundary     35.6  (0 crossing ends miss, of the worst 400)
      clk        ports count from u_delete_queue.g_entry[5].mask[37]$_DFF_P_/CLK
      clk_ring   ports count from u_ring_node.u_counter_crossing.value_ring[4]$_SDFF_PP0_/CLK

Before any timing, every driver must carry parasitics, or the script fails.
A partition SPEF that lacks nets otherwise leaves them without wires, and
setup then passes on paths that are too fast (see the failing run below).

The pipe ports share the main clock's reference with the west ports in both
SDCs, so they move with it. Their crossing paths now time as the top's own
run times them against the partition's model.

Results
=======

The script ran on the present layouts, the top's ``8_final`` netlist and
SPEF and the partition's views (equal to its ``10_final`` netlist and SPEF),
one corner and mode a session with the environment of ``make
top-flat-timing``. The table gives the worst slack before and after the
change, in ps. No crossing end misses in any of the four runs.

======  =====  ============  ==========  ===========  ===========
Corner  Mode   Die, before   Die, after  Boundary,    Boundary,
                                         before       after
======  =====  ============  ==========  ===========  ===========
SS      func   14.6          14.6        21.5         48.1
SS      shift  5281.0        5307.6      5281.0       5307.6
FF      func   3.9           6.3         20.6         35.6
FF      shift  3.9           6.3         20.6         35.6
======  =====  ============  ==========  ===========  ===========

The worst paths after the change are listed below.

======  =====  =======  ==============================================================================
Corner  Mode   Slack    Path
======  =====  =======  ==============================================================================
SS      func   14.6     u_learn_fifo.entry_valid[1] to u_delete_queue.g_entry[0].mask[42]/D (top)
SS      func   48.1     u_partition2/u_delete_relay.del_index[11] to pipe2_del_index[11] (boundary)
SS      shift  5307.6   u_partition7/u_age_unit.age_after_pre[13] to scan_out[4] (boundary)
FF      func   6.3      u_delete_queue.g_entry[1].word[8] to u_delete_queue.entry_valid[1]/SI (top)
FF      func   35.6     pipe1_hit_index[53] to u_partition1/u_hit_ingress.lane_index[3][5]/D (boundary)
======  =====  =======  ==============================================================================

Both worst ends of the die are register paths in the top and equal the
flow's final timing of the layout (+14.6 ps setup, +6.3 ps hold). The worst
boundary end at FF shift is the same as in func.

Paths flat and alone
====================

For the comparison, the same top netlist and SPEF were also timed alone, with
the partitions as their timing models and the SDC read unchanged, in the
layout tool at one corner a session. That session takes its reference from
the same registers as the flat one (u_delete_queue.g_entry[5].mask[37] at
FF, u_ring_node.u_counter_crossing.snapshot[77] at SS). The table gives the
slack of paths wholly in the top, in ps, from the func SDC.

===================================================================  ======  =======  =======  =======  ======  ========
Path                                                                 Corner  Flat,    Flat,    Alone    Flow's  Sign-off
                                                                             before   after             final
===================================================================  ======  =======  =======  =======  ======  ========
learn_valid to u_learn_fifo.g_entry[2].u_gate.u_cell/ENA (setup)     SS      40.21    15.37    15.37    15.1    9.7
learn_index[0] to u_learn_fifo.g_entry[1].index[0]/D (setup)         SS      43.38    18.53    18.53    18.2    16.3
notify_ready to u_notify.notify_index[15]/D (setup)                  SS      47.51    22.67    22.67    --      --
u_notify.notify_index[13] to notify_index[13] (setup)                SS      39.47    45.52    45.52    --      --
ring_in_valid to u_ring_node.u_frame.word_data[11]/D (setup)         SS      2195.10  2188.42  2188.42  --      2203.7
learn_index[2] to u_learn_filter.accepted_index[2]/D (hold)          FF      3.94     18.90    18.90    --      --
notify_ready to u_notify.stage_index[0][14]/D (hold)                 FF      16.38    31.35    31.35    --      --
ring_in_data[2] to u_ring_node.u_frame.word_data[2]/D (hold)         FF      29.47    33.22    33.22    --      --
scan_in[9] to g_column[0].u_column.column_data[4]/SI (hold)          FF      19.91    34.87    34.87    --      --
===================================================================  ======  =======  =======  =======  ======  ========

Flat and alone now agree to 0.01 ps on every path of the top. The flow's
final timing reads the flow SDC, with the scan controls free and both corners
in one session, and lies within 0.4 ps. Sign-off's run of the same layout
reads its own extraction, whose clk mean at SS is 652.4 ps against 640.7 ps in
the layout's SPEF. With that extraction, the top alone in the layout tool
reads +12.0 ps on the gate-enable path and +7.15 ps for the worst hold at FF,
where sign-off reads +9.7 and +7.1 ps. At SS, sign-off's OpenROAD session
takes u_reset.init_count[7] as the clk reference, where the layout tool takes
u_delete_queue.entry_valid[10] on the same extraction. The remaining 2.3 ps
on the gate enable most likely comes from that choice, which was not traced
further.

Paths that cross a boundary differ only by the partition's model against its
netlist, as the next table shows in ps.

================================  ======  ========  ==========
Worst path                        Corner  Flat      Alone
================================  ======  ========  ==========
pipe*_hit inputs (hold)           FF      35.57     35.29
pipe*_del outputs (setup)         SS      48.05     46.40
pipe*_del outputs (hold)          FF      50.96     51.23
scan_out outputs (setup)          SS      96.35     94.47
scan_in inputs (setup)            SS      282.38    283.27
ring_out outputs (setup)          SS      2656.70   2656.27
================================  ======  ========  ==========

Failing input
=============

With the partition SPEF cut down to its first net, the script stops at both
corners with exit code 1::

    FAIL: 328640 drivers have no parasitics

Before the annotation check was added, the same input passed at SS (+3.5 ps
worst) and failed hold at FF, with 200 of the worst 400 crossing ends missing
and -42.5 ps worst.

Not checked
===========

- ``make top-flat-timing`` itself was not run, because make's content stamps
  would have rebuilt both levels from synthesis in the present tree. The
  script ran directly with the recipe's environment, and the recipe is
  unchanged.
- The OpenROAD branch of the filter ran in OpenSTA at FF func only (5.9
  minutes against 10 seconds). It passed, with the worst hold of the die at
  +6.26 ps and the clk reference at g_column[0].u_column.column_data[30].
  The top alone in OpenSTA was not a fair reference there, because without
  the layout database the helper counts the 16 clock pins of the partitions'
  timing models among the registers, and it read 0.5 ps (clk) to 3.1 ps
  (clk_ring) apart from the flat session.
- A session that reads several modes at once was not run. The recipe reads
  one mode a session.
- The identical FF results of func and shift were not looked into.
