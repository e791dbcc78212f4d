=====================================
 Final drop, reread issue rules
=====================================

With the issue rules of release 1.1, passes in which the expiring words lie
at the end of one pass and at the start of the next, in one or two
partitions, take up to 1,335 cycles against the 1,280 of the specification
(Design Plan, section 12.5; test=confirm_late measures 1,332 and 1,324).
This run models the rules edge by edge, derives a second set that meets
the bound in every modelled case, and tries that set in the RTL, the top
testbench and the drop's top layout. The release is unchanged. The second
set is not built, for the reasons of section 4.

1. Edge model
=============

``model/pass/reread_issue.py`` (make pass-study) follows the sequencer of
the Interface Specification, section 8.6, one issue edge at a time: slots,
lists, due edges, rules a to f, the forced reread and the round robin, with
the window at 64, a round trip of 8, notify_ready high, room in the delete
queue and the sweep enabled. A word's expiring entries are fixed by the
pass in which it is cleared, as the testbench aligns them.

Under the release's rules (``--rules due``) it reproduces the figures of
the Plan's section 12.5, which were worked by hand: 1,216, 1,280 and 1,088
cycles for the worst alignment, 1,335 cycles with 55 forced rereads,
1,328 with 48, 1,325 with 46 (45 in pass k+1 and one in pass k+2), and the
longest waits of 909 and 948 cycles.

The model's edges were compared with the RTL of the sequencer alone, in a
unit simulation that drives its mask arrivals from the model's rows. The
first comparison found two faults of the model, both fixed before any
figure below was taken: an edge without a command counted as a command on
word 0 for rule b, and an arriving mask was seen at E8 where the top
registers at E9 whether it is zero. With both fixed, the release's RTL
issues the same command as the model at every edge of rows 6, 8 and 11 of
the table.

2. Second set of rules
======================

The second set (Plan, section 12.5) counts every edge without a clearing in
the budget, rereads a word early only when its partition's slots are all
reserved, when it is one of the next nine words of the sweep or, within the
budget, when 8 words of its partition wait, and at word 0 gives the rest of
the budget to the waiting words before the pass ends. Its figures from the
model (``--rules early``) are those of the Plan's table. Every row ends
within 1,280 cycles with no forced reread.

Chains of two to seven passes were drawn from 254 distributions of at most
256 expiring words each (``--chains 48``, seeds 0 to 47, 150 chains each).

=====================  ==========================  =========  ================
Rules                  Chains with a pass above    Longest    Longest wait,
                       1,280 cycles                pass       clearing to
                                                   (cycles)   reread (cycles)
=====================  ==========================  =========  ================
release 1.1            3,118 of 7,200              1,341      948
second set             0 of 7,200                  1,280      1,372
=====================  ==========================  =========  ================

A larger draw of the second set (``--chains 200``, seeds 0 to 199, 30,000
chains) left 2 chains with a pass above 1,280 cycles, the longest 1,283
cycles (seed 184, passes of 1,267, 1,280, 1,280 and 1,283 cycles), and a
longest wait of 1,428 cycles.

An earlier draft of the second set, explored with a different draw of
distributions before the model was written for the project, left 3 of
7,200 chains above 1,280 cycles, up to 1,285, in runs of five or more passes
of 256 expiring words each. That draft saw an arriving word at E8, so its
figures are not those of the rules as stated. The misses are of the kind
the Plan's section 12.5 describes: in such runs the bound has no margin, and
an empty edge raises the carry by one.

3. Trial in the RTL, the testbench and the layout
=================================================

The second set was written into the drop's sweep sequencer and reread
lists, in three versions. The second moves each partition's candidate logic
into its reread list, out of the box that the flow keeps at the middle of
the spine, and the equivalence checker found the two versions' top
netlists equal register by register with scan_en at 0. The RTL is kept as
``runs/pass_study_1_rtl.patch``, applied on top of the drop's patch, and
version 3 as ``runs/pass_study_1_rtl3.patch``.

The release's RTL was compared under the release's rules on rows 6, 8 and
11, and every version under the second set on rows 0, 1, 3, 5, 6, 7, 8 and
11, version 3 against its own model (below). No edge differed from the
model in any of them.

=============================================  ==========  ==========  ==========  ==========
Figure                                         Release     Version 1   Version 2   Version 3
                                               1.1
=============================================  ==========  ==========  ==========  ==========
top cells after synthesis                      15,943      16,668      16,652      16,631
sequencer's own cells, in the middle box       1,503       1,769       1,515       1,535
setup slack at slow after detailed routing     +22.1 ps    -63.8 ps    -71.0 ps    -14.5 ps
(layout flow's own timing)
after the first repair on the routed database  +21.1 ps    -9.3 ps     -7.6 ps     +6.6 ps
after the second repair                        +21.1 ps    9 shorts    -8.5 ps     +4.1 ps
hold slack at fast after the second repair     +6.1 ps     (none)      +8.5 ps     +5.6 ps
=============================================  ==========  ==========  ==========  ==========

The second repair of version 1 left 9 routing shorts in a few gcells of
the middle of the spine, on nets of the sequencer's own logic, and
extraction refused the layout. Version 2 routed without faults. Its worst paths in the layout flow's final
timing at the slow corner are the learn port's input learn_valid into the
learn FIFO's ready register (-15.5 ps, through a chain of repair buffers
and a hold buffer) and the delete queue's registered arrival flag into the
sequencer's sweep_word (-8.5 ps, 25 cells, with the capture clock 92 ps
earlier than the launch clock). The second is the arriving word that the
new rules read at E9 in the list lengths and the end-of-pass test. The
learn port's paths lost about 40 ps against release 1.1, where the same
kind of path (learn_index[13] into notify_valid) had +29.8 ps. The clock
latency to which the port's input delay is referred rose from 682.9 to
745.4 ps. The capture clocks of the two end registers were 611.7 ps
(notify_valid, release 1.1) and 660.2 ps (the learn FIFO's ready register),
and both layouts carry a hold buffer on the input (55.5 and 39.8 ps). The
learn FIFO's clock was not compared between the two layouts.

Version 3 takes the arriving mask's flag out of the new conditions: a word
arriving at E8 counts in its list's length and as waiting only from the
second edge after E8, read from the list registers. The model gives the
same pass lengths and forced rereads for this as for version 2, and waits
that differ by one cycle in two rows. Version 3 matched its model edge for
edge on the eight rows in the unit simulation, and its top (laid out from
``runs/pass_study_1_rtl3.patch``) closed in the layout flow's own timing.
The sign-off command's timing group on that layout (``signoff run
signoff/age_engine_confirm.toml --only timing -j 4``, 26 minutes,
excerpts in ``runs/pass_study_1_timing.txt``) passed all eight of its
checks (parasitics, electrical, slack, corners, clocks, constrained,
exceptions and sdc), with the worst slacks below, and ended SIGNOFF
PARTIAL because the other groups were left out.

========  ============  ===========
Corner    Setup slack   Hold slack
========  ============  ===========
slow      +10.1 ps      +18.6 ps
typical   +121.0 ps     +11.8 ps
fast      +176.9 ps     +4.7 ps
========  ============  ===========

The worst setup path at the slow corner runs from the delete queue's
expiry word into a reread list's count. The groups lock, size, structure,
placement, crossings, equiv, frozen, design, grid, macros, rtl and routing
passed on the same layout (``--only`` with those groups). Its lvs check
first failed against a GDS left from release 1.1, because only the routed
database had been rebuilt, and passed (7 of 7) once the GDS was streamed
again. drc passed (3 of 3). The power group failed to run: it drives the
release's bench on the final netlist for its activity, and that bench's
model follows the release's rules, so its workload run stopped at the first
reread that the rules place differently. Excerpts of these runs are in
``runs/pass_study_1_timing.txt``.

The reference model was then brought to version 3's arrival edge
(``runs/pass_study_1_bench3.patch``, after the bench patch below). With
version 3, the twelve sign-off runs (16 of 16 items) and the five directed
runs passed, with the FIGURE lines of version 1 below, and the mutation
check caught 26 of 30 and 19 of 20, with the survivors of release 1.1.

The top testbench's reference model was brought to the second set from
its statement, and the tests that waited for a word's reread at its due
edge were changed to wait for the reread that the rules give. The bench
changes are kept as ``runs/pass_study_1_bench.patch``, applied after the
RTL patch. With version 1 of the RTL, which the equivalence checker found
equal to version 2, all twelve runs of the sign-off's bench and the five
directed runs of the drop passed in the simulator of the sign-off's bench.

==============================  ============  ============
Figure                          Release 1.1   Second set
==============================  ============  ============
confirm_late_pass_cycles        1,332         1,280
(both alignments)               and 1,324     and 1,280
confirm_pass_cycles             1,280         1,280
spread_pass_cycles              1,264         1,280
workload_pass_cycles            1,102         1,124
pass_cycles                     1,024         1,024
mutants caught, all draw        26 of 30      26 of 30
mutants caught, control draw    19 of 20      19 of 20
==============================  ============  ============

The first mutation check (``signoff run signoff/age_engine_confirm.toml
--only bench,mutants -j 4``) caught 25 of the 30 mutants of the all draw,
below the bar of 85%. Survivor 0, the reset value of bit 0 of partition
7's initialization row, was new: the release's random traffic had exposed
it, and with waiting words now reread at the end of a pass it no longer
did. test=main_reset now learns an entry of each of words 0 to 15 before
every main reset, and a hand-applied copy of that mutant fails it. The
second check caught 26 of 30 and 19 of 20, with the survivors of release
1.1. The directed cases of the drop now all confirm their words at the end
of a pass, so mid-pass early rereads are checked only by the sign-off runs
and by the comparison with the model.

4. Why the second set is not in the release
===========================================

The second set meets the bound of 1,280 cycles in every alignment that the
testbench measures and in every row of the model's table. With version 3 of
its RTL, its bench passes every run and the mutation check, and the drop's
top passes every sign-off group that was run on it except power, which could
not run with the release's bench. Bench, coverage, mutants, gatesim and ir
were not run by the sign-off on that layout, and the bench and mutants
passed in runs of their own. It is not in the release because the rest was
not yet done: the drop's patch, the Interface Specification's section 8.6
and the Plan's figures, the whole sign-off of the drop's top in one run, and
the full rebuild and sign-off of both revisions from a clean checkout. The
rules of release 1.1 and its sign-off stand.

5. Into the drop
================

The second set, with version 3 of its RTL and the bench and model changes
of ``runs/pass_study_1_bench.patch`` and ``runs/pass_study_1_bench3.patch``,
became the drop's patch (``eco/confirm/confirm.patch``) in release 1.2. The
Interface Specification's section 8.6 and the Plan's sections 12.3, 12.5
and 12.6 now state it. The edge model (``model/pass/reread_issue.py``) was
brought to version 3's arrival edge, which it had modelled one edge early
for the list lengths and the end-of-pass test. Its table under the second
set changed only in two waits, 1,091 cycles for the random row (1,092
before) and 322 for the quarters (321). Its chains gave the figures below.

=====================  ==========================  =========  ================
Draw of the second     Chains with a pass above    Longest    Longest wait,
set, version 3         1,280 cycles                pass       clearing to
                                                   (cycles)   reread (cycles)
=====================  ==========================  =========  ================
seeds 0 to 47          0 of 7,200                  1,280      1,372
seeds 0 to 199         2 of 30,000                 1,282      1,428
=====================  ==========================  =========  ================

The longest pass of the larger draw came from seed 65, in a chain of passes
of 1,280, 1,280, 1,273, 1,280, 1,280 and 1,282 cycles. Both draws took 2
and 15 minutes on 8 processes. The drop's layout and sign-off with the
patch are recorded in ``runs/signoff_full_5.rst``.
