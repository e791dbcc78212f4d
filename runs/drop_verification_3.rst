=====================================
 Final drop, top bench mutants
=====================================

The mutation check of the drop's top missed its bar in release 1.0 (24 of
30 of the all draw, then 25 of 30 after commit ``59c7bfb``, against 85%;
``runs/drop_verification_2.rst``, section 4). Three cases were added to
test=confirm of the drop's top bench. Each expected outcome is taken from
the specification, and the RTL did not change. Every change is in the
drop's patch (commits ``c855c6b``, ``e07948b`` and ``3d6d76f``).

1. Ingress lanes at a reread
============================

The sign-off applies each mutant to a synthesized netlist of the RTL, in
which the loop over the four ingress lanes of ``bitmap_return`` is
unrolled. Survivor 13 sticks the match of lane 1 only, in partition 5. The
bench's directed hits fill lanes from lane 3 down, so the E2 hit of every
late-hit reread stood in lane 3 and the mutant was never exercised. A
trace of the reread of word 740 showed the hit in lane 3 alone. The earlier
case that caught it in the simulator had hit all lanes of partition 5 by
a different random stream.

Each late-hit word now also learns entries 6 to 8, and at E2 of its reread
one pipe hits entries 6, 7, 8 and 2 in lanes 0 to 3, forced lane by lane.
The ten words spread these hits over all eight pipes. Random hits keep off
the directed words until their rereads are checked, so each outcome no
longer depends on the simulator's random stream (Interface Specification,
section 6.6).

2. Learns into an open row, reread order after a reset
======================================================

With the new random stream, control mutant 93 survived: partition 6's
owner no longer matched a queued learn with the row that its sweep holds
open (Design Plan, section 5.1, rule 1). The old stream had met it by
chance, and the open_learn hooks of the confirm run reached partition 6
only once, at E6, where the mutant makes no difference. A case now learns
entry 5 of fourteen words owned by partition 6, spaced 40 words apart with
no other traffic, so that the owner samples the learn at each of E1 to E7
of the word's clearing on both age macros.

Control mutant 104 leaves the round robin's last partition without its
reset. A case leaves the last reread at partition 3, applies a main reset,
and then makes words of partitions 5 and 1 due at the same edge with two
window values, so that partition 1 must go first (Interface Specification,
section 8.6). A guard fails the run if the reference model does not see
both due at that edge.

After release 1.1 the open-row case was widened to every partition
(commit ``3d6d76f``). It learns into 14 groups of eight consecutive
words, one word a partition, 40 words apart, so that every owner samples
the learn at each of E1 to E7 of a clearing on both age macros in one
pass. The case checks in the model that each learn was taken at its
planned offset from its word's clearing. With the match forced to 0 in
one partition at a time, test=confirm failed for each of the eight, first
on the RTL's own assertion of an open-row entry and, with assertions made
non-fatal, on 120 missing or extra deletes.

3. Results
==========

Each case was first run against a scratch copy of the RTL with the mutation
applied by hand to the one instance, built with the sign-off's own bench
command. The real RTL passed the twelve runs, and the mutant failed
test=confirm. The sign-off's check (``--only bench,mutants``) then gave the
figures below.

==========================  ============  ============  ===========
Bench                       All draw      Control draw  Bench items
==========================  ============  ============  ===========
release 1.0 (3beda5b)       24 of 30      18 of 20      16 of 16
commit 59c7bfb              25 of 30      18 of 20      16 of 16
lanes case (c855c6b)        26 of 30      17 of 20      16 of 16
both cases (e07948b)        26 of 30      19 of 20      16 of 16
open rows (3d6d76f)         26 of 30      19 of 20      16 of 16
==========================  ============  ============  ===========

The twelve runs printed the same FIGURE lines as before (confirm_pass_cycles
1,280, pass_cycles 1,024, workload_pass_cycles 1,102, spread_pass_cycles
1,264) and took 10.6 s of wall time together at e07948b and 12.0 s at
3d6d76f. The whole sign-off of release 1.1 (``runs/signoff_full_4.rst``)
repeats the figures of the row of e07948b.

The survivors of the all draw and the control draw are listed below. None
of them was taken as equivalent by the sign-off.

======  ============================================  ============================================
Number  Change                                        Reason it survives
======  ============================================  ============================================
2       overflow_flags.sv:105, partition 5, the       cannot change the ports: it differs only when
        flag seen during a clearing of the same       a valid command follows the clearing of the
        word, stuck at 0                              same word on the next edge, which the
                                                      sequencer never issues (Design Plan, section
                                                      12.4: a reread follows its clearing by at
                                                      least 9 cycles)
21      clock_gate.sv:13, scan enable stuck at 0 at   cannot change the ports: scan_en is 0 in
        one gate's SE pin                             functional mode
25      sweep_merge.sv:32, the second tracked valid   most likely cannot change the ports: a
        stuck at 1                                    partition reads merged_valid only at its own
                                                      command's stage 4, where it is 1
26      column_node.sv:18, partition 5's valid        cannot change the ports: every partition
        inverted in column 1's gate enable            takes each command at the same edge from one
                                                      reset, so the two valid bits of a column are
                                                      always equal and the gate only opens more
                                                      often
94      notify_interface.sv:150, the stage's last     cannot change the ports: the flag is read
        flag reset to 1 (control)                     only under its valid bit, which resets in
                                                      the same branch
======  ============================================  ============================================

4. What stays weak
==================

- The open-row case learns entry 5 only, and learns into the open row of
  a reread have no deterministic case. The edge at which the owner samples
  each learn is inferred from the edge at which the model takes it, not
  read from the owner's stage register. Only learns sampled at E1 to E4
  can show the mutant, since one queued at E5 to E7 gives the same ages.
- Lane 3 of the ingress register is checked at a reread only for pipes 1
  and 5, where the old E2 hit of entry 2 also stands.
- Pipe 5's lanes are checked by one word of the confirm run.
- The reset case rests on the window change landing inside a span of 52
  edges between the two arrivals. The guard turns any drift into a failure.
- The reasons for survivors 2 and 26 were found by reading the RTL and the
  plan, not by a proof.
