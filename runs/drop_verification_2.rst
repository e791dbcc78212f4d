=====================================
 Final drop, verification
=====================================

These runs completed the verification of the final drop that
``runs/drop_verification_1.rst`` left open: the top bench's reset runs, its
dependence on the start state, the directed runs of the Design Plan (section
12.10) and of the directed cases (``tests/cases/confirm_cases.rst``), and
the mutation and coverage checks. Each expected outcome of the benches is
taken from the specification, never from the RTL. Every change is in the
drop's patch.

1. Reset runs
=============

Three of the twelve top runs failed (main_reset, ring_reset and both_resets,
each from a random start). Each first divergence was traced to the bench,
not the RTL.

============  ======================================================  =================================
Run           First divergence and cause                              Specification
============  ======================================================  =================================
main_reset,   the design stops clearing once CONTROL.sweep_enable     Interface 8.6, step 3
both_resets   is 0, and the bench had cleared it while a learn to a
              word of the next 200 was still in flight, which the
              model never applied before that word's clearing
ring_reset    the model held every learn until its word's next        Interface 4.5 and 5.2
              clearing, so it took later FULL_AGE values and guessed
              a schedule that the design did not take
============  ======================================================  =================================

The model now applies a learn once its owner has certainly written it,
unless a reread of its row is open, and counts learns not yet applied in
its stop check. The bench stops the sweep only where no pass starts in the
next 200 words and waits for learns in flight before it changes FULL_AGE or
resets the ring. Every remaining guess of the model prints a counted
``open choice`` line. Seeds 1 to 5 of each reset run, each from a random
start, passed (15 of 15).

2. Start state
==============

The sign-off's gate-level simulation repeats every run from three random
start states. test=workload failed from all three with ``LAST_PASS 1025
after the first pass``. The bench's two clocks were set low by their own
processes at time 0, after the simulator had taken their previous value for
edge detection, so a clock that started high fell at time 0 and one extra
step of stimulus drew from the random stream. The clocks now start low in
their declarations, and the directed runs set their own state at the start
of each run. The first-pass check also assumed that no word waits in the
first pass, while learns start 200 edges before its end, so it now compares
LAST_PASS with the model's own length of that pass (Interface 8.6 adds one
cycle for each reread).

From no random start, from all ones and from two random seeds, all twelve
runs then passed with the same log in each of the four starts (48 runs).

3. Directed runs
================

The runs below stand beside the twelve runs of each level and run with the
simulator, one process each (``make confirm-directed``). The top runs read
the main domain's copies of CONTROL and CONFIRM_WINDOW, which the ports do
not show, through probes that are built only with ``CONFIRM_PROBES``; the
sign-off's build of the bench has none.

====================================  ===============================================  =============================
Run                                   Stimulus                                         Result
====================================  ===============================================  =============================
top test=confirm_late                 Design Plan 12.10: pass k+1 with words 0 to 191  fails as the plan expects:
                                      and the last 64 words of partition 0, then       1,332 and 1,324 cycles
                                      every word of partitions 0 and 4                 against 1,280 (listed miss)
top test=confirm_sweep_stop           the sweep stopped 9 to 15 cycles after the       passes, 16 passes
                                      clearing of word 1000, in 16 passes
top test=confirm_window               writes of 65 and 0x0080, and window changes      passes; writes refused, new
                                      while words wait                                 window taken 1.38 to 1.53 ring
                                                                                       cycles after its write
top test=confirm_cases                cases C1, C2, C3, C6 and C7, each stepped over   passes
                                      its range
top test=confirm_cases_queue          cases C4 and C5                                  passes
partition test=confirm_cases          cases R1 to R5                                   passes
partition test=confirm_r4_rule        next clearing 4, 5 and 6 cycles after the        passes after the checker fix
                                      reread                                           below
====================================  ===============================================  =============================

Each check of these runs was seen to fail on a copy of the RTL with the
seeded fault of its case (``tests/cases/confirm_cases.rst``, section 3):
the reread's merged word without the ingress register (C1) or without the
queued hits (C2), the reread issued without the queue reservation (C4),
slots reserved from the arrival of a mask (C5), the overflow flag applied
to clearing reads only (C7), rule c not waived while the sweep is stopped,
the window taken two ring cycles late, and for R1, R2, R3 and R5 the faults
of the cases file. R4's stream-order check failed on a stimulus with its
legal spacings moved to 4. Two checks were not seen to fail: C2's check
that the hit was still queued, and C7's count of HIT_DROPS.

The directed runs found two faults of the drop.

- The partition's port-rule checker did not check the word spacings of
  Interface 8.10 (the reread at least 9 cycles after the code 3 command of
  its word, and the next clearing at least 7 cycles after the reread), so
  test=confirm_r4_rule found no checker message at spacings 4 and 6. The
  checker now compares words, and the run's log shows a message in each of
  its three steps. A stimulus with the reread 8 cycles after its clearing
  raised the new 9-cycle message; at 9 it raised none. The checker drives
  no logic, and the partition's netlist was synthesized byte for byte as
  before.
- Interface 8.7 kept an entry at FULL for any drop of a hit to its row
  after the clearing read, while 6.6 has the reread see only a flag set
  during its C2. The design deletes the entry when the drop comes later.
  Section 8.7 now says so.

4. Mutants
==========

With every run passing, the sign-off's mutation check of the drop's top
caught 25 of the 30 mutants of its all draw (83.3% against 85%) and 17 of
the 20 of its control draw. The bench's test=confirm then learned an entry
of each of its directed words during that word's own clearing, which caught
survivor 93 (control, 18 of 20). With the start-state fix of section 2 as
well, the clean-checkout run (``runs/signoff_full_3.rst``) caught 24 of 30
(80%) and 18 of 20 (90%): the three reset-related runs lost a stray draw of
stimulus, and with it mutant 12. The survivors of that run are listed
below. After the release, the back-pressure run learned entry 48 of each
of words 300 to 999, so that every entry of the delete queue is written
with bit 48 set while notify is held low, which caught mutant 12: the
mutation check on that bench, in a copy of the sources with the drop's
patch of commit ``59c7bfb`` applied, caught 25 of 30 (83.3%) and
18 of 20 (90%; survivors 94 and 104). A case with all three late hits of
a reread from partition 5's pipe caught mutant 13 in the simulator, but not
in the sign-off's build of the bench, and was left out.

======  ============================================  ============================================
Number  Change                                        State
======  ============================================  ============================================
2       overflow_flags.sv:105, the flag seen during   open: needs a case in partition 5 with a
        a clearing of the same word, stuck at 0       drop during a clearing
12      delete_queue.sv:211, bit 48 of the second     caught after the release: the back-pressure
        entry's mask stuck at 0                       run learns entry 48
13      bitmap_return.sv:45, a lane's hits left out   open: needs hits in partition 5's ingress
        of the arriving word                          register at a reread
21      clock_gate.sv:13, scan enable stuck at 0 at   cannot change the ports: scan_en is 0 in
        one gate's SE pin                             functional mode and scan_out is 0 in the RTL
25      sweep_merge.sv:32, the second tracked valid   most likely cannot change the ports: a
        stuck at 1                                    partition reads merged_valid only at its own
                                                      command's stage 4, where it is 1; the port
                                                      checker sees it
26      column_node.sv:18, one bit of column 1's      open, not traced
        gate enable inverted
94      notify_interface.sv:150, the stage's last     cannot change the ports: the flag is read
        flag reset to 1                               only under its valid bit, which resets in
                                                      the same branch
104     sweep_sequencer.sv:338, last_reread without   open: needs two partitions due at one edge
        its reset                                     just after a main reset (Interface 8.6, rule
                                                      2)
======  ============================================  ============================================

The miss stands in ``signoff/pending``. No mutant was taken as equivalent.

5. Timing changes
==================

The RTL changes that closed the top's timing (``runs/drop_layout_2.rst``)
keep every command on the same edge. The twelve top runs printed the same
lines before and after each change, apart from paths and times, and
assertions compare every added register with the value it replaces in
every run.

6. What stays weak
==================

- The model cannot follow a word whose hold is genuinely open after a
  reset. It takes it as held and prints an open choice. The stimulus now
  avoids every such case seen, which is not shown for all seeds.
- C2's queue precondition and C7's HIT_DROPS count were never seen to fail.
- The top's directed checks of C4 and C5 read the delete queue's occupancy
  and the sweep bus through the probes, so they exist only in the probe
  build.
- test=confirm_sweep_stop lands the stop 9 to 15 cycles after the clearing
  of word 1000, not at each offset from 0 to 15.
- The mutation check of the drop's top misses its bar (section 4).
