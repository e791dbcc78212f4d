.. ---------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ---------------------------------------------------------------------------

=========================
Odiham-AGE Design Review
=========================

1. Faults
=========

The plan was reviewed twice, before design work and again after it, by
reviewers who had only the requirements and the plan. A third review, of
the final drop's plan, was made by a reviewer who had no part in it and was
given only the requirements and the plan. Each fault below was shown with a
concrete failing case, and the plan was then fixed or the miss was stated
in it. The cases of the first review are DR-1 to DR-9, those of the second
R2-1 to R2-6 and those of the drop's review R3-1 to R3-15. M-1 was found by
model checking. Runs named ``test=...`` are runs of the top
testbench unless the partition testbench is named.

=====  ==========================================  ========  ==========================================  ==================================
Case   Failing case                                Severity  Fix, or reason for none                     Covered by
=====  ==========================================  ========  ==========================================  ==================================
DR-1   Learns ordered just before a sweep word     high      One read-modify-write open per age row.     age pipeline model, test=learn_sweep,
       of the same age row. The sweep reads                  From the sweep's read to its write-back,    partition test=learn_sweep
       first, so its write-back stores the old               learns of the row merge into it in stream
       age over the learn, and the late learn's              order, and an open learn hands over to
       write restores the age from before the                the sweep (Plan, section 5.1).
       sweep.
DR-2   The 13 um queue channels give four          high      Queues moved into three regions at their    first floorplan run, region
       queues 874 um2 against 840 um2 of their               banks' pins, halos counted in the width,    density after placement, the
       flops alone and 239 um2 of merge logic.               age macros side by side about an age        routed partition's pin access
       The macro row fills 140.94 of 141 um.                 channel (Plan, section 9.1).                and grid (routing, grid and
                                                                                                         macros checks of run
                                                                                                         partition_close_6)
DR-3   A delete waits for the notify port while    high      Every delete is checked against every       message model, test=notify_learn
       a learn of the same entry waits in the                accepted learn, the FIFO included, until
       learn FIFO. The filter looks only at the              it is loaded into the notify register. A
       delete queue, so a live entry is deleted              loaded delete is never withdrawn, and a
       in every pipe.                                        later learn is ordered after it.
DR-4   The macros are never initialized. After     high      Every macro is cleared after a main reset   four-state reset simulation
       a reset about 61,000 unlearned entries                while learn_ready is low and hits are       (make top-fourstate), test=sparse
       expire over 15 passes, and the first                  ignored. The pipes and the learn engine     and test=main_reset from random
       expiry masks are unknown.                             are flushed with the reset.                 contents, partition
                                                                                                         test=main_reset
DR-5   Full age is written so that the toggle      high      The ring answers errors while the main      test=main_reset, test=ring_reset,
       returns to 0. After a lone main reset                 domain is busy, and the configuration is    test=both_resets, test=ring,
       the main copy holds 15 while the ring                 copied to the main domain continuously,     partition test=main_reset,
       reads 6, and a ring access during the                 so both copies match after either reset     test=ring_reset, test=both_reset
       reset reads a stale snapshot.                         (Plan, section 7).
DR-6   Four hits a cycle to new rows of one bank   high      A drop is counted and sets an overflow      test=overload, partition
       overflow a queue of depth 8 in 3 cycles.              flag, and the next clearing read of the     test=overflow
       An entry at age 1 whose hits were all                 flagged row returns all ones.
       dropped is deleted while in use.
DR-7   Empty expiry masks take delete-queue        medium    Only non-zero masks enter the queue, and    test=sparse (pass_cycles),
       entries. With two expiries in every                   an entry is freed in the cycle of its       test=workload
       fourth word the reservation binds and a               last delete.
       pass takes about 1,280 cycles.
DR-8   The drop's waiting masks, held in the       medium    The owners hold the masks, the top keeps    test=confirm_aligned,
       16-entry delete queue, give at least                  word numbers and due cycles, and rereads    test=confirm_spread, drop
       1,664 cycles a pass, and at the spine                 may wait past their window (Plan,           testbench, not yet run
       need about 5,900 flops.                               section 12).
DR-9   A queue depth changed after the outline     medium    The depth is set from the first             first synthesis record in runs/
       is sized moves utilization by 4 points                synthesis, then the outline is sized. The
       a step, to 48% or 56%.                                advice to keep depth 8 was not taken,
                                                             because the specification names the
                                                             depth as the sizing parameter.
R2-1   The age macros were turned R90 and R270,    high      Macros only R0, R180, MX or MY. The         floorplan target script, first
       which a FinFET process does not allow.                floorplan is redrawn with the age macros    floorplan run
                                                             side by side.
R2-2   One overloaded row sets its bank's flag,    high      One flag per bank row, 1,024 in each        partition test=overflow,
       and a bank under steady overload keeps                partition.                                  test=overload (other rows of
       all its 128 words alive and never ages.                                                           the bank still expire)
R2-3   A read without clear misses hits still      high      Code 2 ORs the row's flag, its queued       partition test=reread
       queued or in the ingress register, so                 masks and its hits in the ingress
       confirmation deletes entries hit after                register into the word (Interface
       their sweep.                                          Specification, section 6.6).
R2-4   With a long window the owners' ten masks    medium    The window is limited to 64 cycles, and     test=confirm_aligned,
       cannot hold every waiting word and still              the store is sized for it plus the round    test=confirm_spread,
       finish a pass in 1,280 cycles.                        trip. The alignments of R3-1 exceeded       test=confirm_late
                                                             1,280 cycles under the issue rules of
                                                             release 1.1, and end within it under those
                                                             of release 1.2.
R2-5   The top's IR-drop limit leaves out the      medium    The sign-off command charges each           the top's own IR check (make
       power of the partitions.                              hardened partition at the top with its      top-ir-check), 0.77% with every
                                                             own run's power by default. No limit        partition's power; sign-off's ir
                                                             changes.                                    check stays open, as it puts
                                                                                                         each partition's current at the
                                                                                                         middle of its supply strips
R2-6   A partition cannot tell which words and     high      A sweep_owner port, and learn commands      every partition testbench run,
       learns it owns, because it has no                     only to their owner.                        test=learn_sweep
       identity input.
M-1    A learn accepted at the edge that loads     high      A learn accepted at or before the load      message model, cases N1 to N6,
       the same entry's delete into the notify               edge cancels the delete. At the load edge   test=notify_learn
       register is not matched. The learn                    the load is suppressed by a compare of
       engine sent the learn before it could                 the learn port's inputs with the delete
       see the delete, takes the delete as the               (Plan, section 5.3).
       later one and drops the entry, which the
       owner keeps live at full age.
R3-1   Pass k has an expiry in each of words 768   high      Issue rules that hold a word until its      test=confirm_late,
       to 1023, and pass k+1 in words 0 to 191               partition fills, its next clearing nears    test=confirm_aligned, edge model
       and the last 64 words of partition 0. Pass            or its pass ends, with a budget that        of the issue rules (make
       k+1 takes 1,335 cycles with 55 forced                 counts every edge without a clearing        pass-study)
       rereads, above the 1,280 of the target,               (Plan, section 12.5; Interface
       and no pass test held such an alignment.              Specification, section 8.6), from release
                                                             1.2. The pass then takes 1,280 cycles.
                                                             Under the rules of release 1.1 it took
                                                             1,335 cycles (1,332 measured), and
                                                             partition 0 would have needed 65 slots
                                                             before no reread was forced.
R3-2   The drop's cells fill about 61 to 63% of    high      None within the architecture, which holds   drop's synthesis and placement,
       the frozen core against the 56% of the                the masks in the owners. The estimate is    not yet run
       specification. The held masks alone place             stated as a known miss with its cause, and
       about 367 um2, more than the 310 um2 of               the outline does not move (Plan, section
       room.                                                 12.9).
R3-3   A reread may follow an owned clearing by    medium    Both sets of flags are listed in the        drop's synthesis, not yet run
       one edge, so both pipelines hold pre-op               reread pipeline, now 717 flops, and
       flags at once. The estimate left out the              counted in the estimate (Plan, sections
       reread's pre-op and bypass flags, 256                 12.4 and 12.9).
       flops.
R3-4   Word 1000 waits, and the sweep stops with   medium    Rule c is waived at every edge at which no  test=confirm_sweep_stop, drop
       n = 1016 on the same partition and age                clearing can be issued. Rule f still holds  testbench, not yet run
       macro. Rule c blocks the reread for as                the next clearing off the fifth edge
       long as the sweep is stopped, and the                 (Interface Specification, section 8.6).
       delete is never offered.
R3-5   At a round trip of 12, with words 0 to 127  medium    The waiver of R3-4. The drop is derived     test=confirm_spread, drop
       and the last 128 words of partitions 0 and            for the built round trip of 8, at which     testbench, not yet run
       4 expiring, rules a, c and f leave idle               this case takes 1,280 cycles.
       edges, and every pass takes 1,281 cycles.
R3-6   A spine register moves the owner's          medium    The rules, slot counts and figures are      no run, no spine register is built
       write-back to 9 cycles after its read.                derived for the built round trip of 8, and
       Spacings kept at 5 then collide on the                the round trip of 12 is dropped from the
       port, as a reread at X writes at X+11                 tables. A spine register needs them
       where a clearing at X+9 reads, and the                derived again from the read-to-write
       table's round trip of 12 used the spacings            distance before it is built (Plan, section
       derived for 8.                                        12.4).
R3-7   Rereads of one partition at X and X+6. The  medium    The check at E1 sees the slot FIFO after a  partition test=confirm_slot_free,
       first frees the oldest slot at X+7, the E1            free at the same edge (Plan, section 12.4,  drop testbench, not yet run
       of the second. A check of the slot as it              Interface Specification, section 8.5).
       was before that edge finds the first word,
       so the second word gets a zero mask and is
       never confirmed or deleted.
R3-8   The drop's second read-modify-write         medium    The message and pipeline models gain the    models of the drop (Plan, section
       pipeline, slot FIFO and code 2 and code 3             drop (Plan, section 14.4).                  14.4)
       messages are not model-checked, although
       R3-7 is the kind of same-edge case that
       the pipeline model finds.
R3-9   The delete delay is stated only for a       low       The ports give at least W + 8 cycles and    test=confirm_sweep_stop,
       round trip of 8, with no maximum at the               below 1,536 while passes end within 1,280   test=confirm_aligned
       ports, and the maximum in the plan held               cycles (Interface Specification, section
       only while the sweep ran.                             8.7). After R3-4 a stopped sweep adds
                                                             nothing.
R3-10  The plan left forced rereads out of the     low       Every reread counts. A forced reread is     test=confirm_late
       budget of 256 and the interface counted               issued even when the budget is spent, and
       them, so the RTL and the testbench could              a reread that is not forced waits. From
       follow different rules.                               release 1.2 the budget counts every edge
                                                             without a clearing, empty edges included
                                                             (R3-1).
R3-11  A write of 0x0080 to CONFIRM_WINDOW is      low       The whole 16-bit data word is checked, and  test=confirm_window, drop
       either refused as above 64 or sets the                0x0080 fails with the error bit (Interface  testbench, not yet run
       window to 0, because unused bits ignore               Specification, section 8.3).
       writes, which turns confirmation off.
R3-12  The window was promised to the main domain  low       The promise is three ring cycles, as for    test=confirm_window, drop
       within two ring cycles. The copy is made              the resets (Interface Specification,        testbench, not yet run
       every second ring cycle behind a toggle of            section 8.3).
       three main cycles, so a write just after a
       copy is used about 12.7 ns later.
R3-13  A reread paused its bank's drain at E2 and  low       A code 2 command pauses the drain at E2     test=confirm_spread (HIT_DROPS),
       E3. With every word of partition 0                    only, because it has no clear write, and    drop testbench, not yet run
       expiring, bank 0 drains on 5 of every 9               bank 0 drains on 6 of every 9 edges. A
       edges, and at depth 4 more hits are                   read still never meets a write of its row.
       dropped, each keeping a word alive for a
       sweep.
R3-14  The base area was given as 4,452 um2 at     low       One baseline, 4,504 um2 of cells and taps   floorplan check of run
       52.5% and as 4,514 um2 at 53.3%, which                in 13,956 um2 less 5,359 um2 of macros,     partition_close_7, drop's
       moves the drop's room to 56% between 231              52.4% (Plan, section 9.1), from which the   placement not yet run
       and 310 um2.                                          drop's estimate is derived.
R3-15  The top adds about 2,680 cells against the  low       Stated as a known deviation from the        drop's top synthesis, not yet run
       specification's 2,000, 34% above, and its             estimate (Plan, section 12.9). The spine's
       synthesis would reach about 13,619 cells              rows are 10.6% full and have room.
       against 13,000.
=====  ==========================================  ========  ==========================================  ==================================

2. Coverage of the drop's cases
===============================

The drop's testbenches were run after the table above was written
(``runs/drop_verification_1.rst`` and ``runs/drop_verification_2.rst``),
and its layout was built (``runs/drop_layout_1.rst`` and
``runs/drop_layout_2.rst``). The issue rules of R3-1 were changed in
release 1.2 (``runs/pass_study_1.rst``, ``runs/signoff_full_5.rst``). The
state of the cases named in the column "Covered by" is given below.

==========================================  ==================================================
Named case                                  State
==========================================  ==================================================
test=confirm_aligned                        run as top test=confirm, 1,280 cycles, passes
test=confirm_spread                         run as top test=sparse, 1,280 cycles, passes from
                                            every start state
partition test=confirm_slot_free            runs and passes; not seen to fail on a bad RTL
test=confirm_late                           written as a directed run; 1,280 cycles in both
                                            alignments, passes (1,332 and 1,324 under the
                                            rules of release 1.1, R3-1)
test=confirm_sweep_stop                     written as a directed run, passes
test=confirm_window                         written as a directed run, passes; writes of 65
                                            and 0x0080 are refused
cases C1 to C7 and R1 to R5                 written as directed runs, pass; R4 found the port
                                            checker without the word spacings of Interface
                                            8.10, which it now checks
drop's synthesis and placement              done: partition 33,023 cells and 57.6% placed in
                                            release 1.3 (34,764 and 59.9% in release 1.2;
                                            R3-2, R3-14), top 16,580 cells (R3-15; 16,623 in
                                            release 1.2, 15,935 under the rules of release 1.1)
==========================================  ==================================================
