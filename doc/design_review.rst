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
reviewers who had only the requirements and the plan. Each fault below was
shown with a concrete failing case, and the plan was then fixed. The cases
of the first review are DR-1 to DR-9, those of the second R2-1 to R2-6. M-1
was found by model checking. Runs named ``test=...`` are runs of the top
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
DR-8   The drop's waiting masks, held in the       medium    The owners hold the masks, the top keeps    drop testbench runs, not yet
       16-entry delete queue, give at least                  word numbers and due cycles, and rereads    written (drop not built)
       1,664 cycles a pass, and at the spine                 may wait past their window (Plan,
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
R2-4   With a long window the owners' ten masks    medium    The window is limited to 64 cycles, and     drop testbench runs (drop not
       cannot hold every waiting word and still              the store is sized for it plus the round    built)
       finish a pass in 1,280 cycles.                        trip.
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
=====  ==========================================  ========  ==========================================  ==================================
