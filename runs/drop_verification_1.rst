===================================
 Final drop, testbenches and models
===================================

The drop's testbenches and reference models were written from the Design
Plan (section 12) and the Interface Specification (section 8), apart from
the drop's RTL, and run on the RTL of ``eco/confirm/confirm.patch``. Both
benches keep the base's runs with confirmation on, except runs about the
base's behaviour, which write a window of 0 before any entry is live.

1. Partition bench
==================

The partition bench drives the drop's sweep port by its rules: clearings
hold their masks (code 3), an owned reread comes only for the oldest
waiting word after its window, rereads of one partition are at least 6
cycles apart, and no two owned commands meet one age macro 5 cycles apart.
The bench reserves slots as the top does. Every run ends when no word
waits and checks HELD = EXPIRED + KEPT. Its 12 runs all pass
(``signoff run signoff/age_partition_confirm.toml --only bench``: 16 of 16
items).

=====================================  ============================================
Run                                    Drop cases
=====================================  ============================================
sweep, learn_sweep, reread, overflow,  the base's runs, with held masks and rereads
ring, main_reset, ring_reset,
both_reset, workload
confirm_hit_learn                      a hit at each edge from E-6 to E5 of the
                                       reread, with other rows loading the queue
                                       (kept up to E2, deleted from E3); a learn
                                       or refresh at E-19 and E-7 to E9
confirm_slot_free                      two rereads of one partition exactly 6
                                       cycles apart, and all 10 slots filled and
                                       emptied
confirm_resets                         8 words waiting through a main reset, twice
                                       with a reread in flight; words waiting
                                       through a ring reset, half of them hit
=====================================  ============================================

The bench may hold twelve runs at most, so the hit and learn runs, and the
two reset runs, are paired. Each check of a hit in the window was seen to
fail on a bench fault seeded for the purpose (the merged bits of code 2
dropped), and the counter identity on an extra code 1 clearing. A held
store that a main reset does not empty failed three runs, through the
RTL's own overflow assertion. A slot free suppressed at the same edge as the
next reread left ``confirm_slot_free`` passing, so that check is not shown
to catch a fault. The partition's ``pass_cycles`` figure now includes the
bench's own rereads (1,078) and no longer means a pass in which no word
waits.

2. Top bench
============

The top's reference model issues every command edge by edge by the rules
of Interface Specification 8.6 (forced and due rereads, round robin, budget
of 256, rules a to f, reserved slots, due edges), holds and confirms the
masks, applies the learn filter to reread deletes, and counts HELD, KEPT,
EXPIRED, REREADS, LAST_PASS and PASSES. Nine of its 12 runs pass
(``signoff run signoff/age_engine_confirm.toml --only bench``: 13 of 16
items). The figures are listed below.

=============================  ======  ==================
Figure                         Value   Limit
=============================  ======  ==================
pass_cycles                    1,024   1,024 (no word waits)
confirm_pass_cycles            1,280   1,280
spread_pass_cycles             1,264   1,280
workload_pass_cycles           1,102   none
=============================  ======  ==================

The three reset runs fail::

    main_reset:  ERROR cycle 4149: delete of 0xac63 from sweep 792 (issue 4139) not loaded at edge 4149
    ring_reset:  ERROR cycle 3690: delete of 0x4723 loaded at edge 3690, before issue 3682 + 10
    both_resets: ERROR cycle 7605: 1 expected deletes never came out

A probe of the commands that the design issued, compared with the model,
traced each to the model. In ``ring_reset`` the model marked four words as
possibly holding an expiry (an entry learned while FULL_AGE was being
written) and scheduled their rereads; the design took the other allowed
outcome (Interface Specification 8.8), held nothing, and the model's
schedule fell two edges behind. In ``main_reset`` and ``both_resets`` the
bench stopped the sweep (CONTROL = 0) while a learn in flight would still
have expired in the next clearing, which the design correctly never issued
(8.6, the clearing needs sweep_enable at 1); the model went on clearing and
expected the deletes. No RTL assertion fired in these runs. The failing
runs stay in the bench and stand in ``signoff/pending``. With other seeds
of the four random-start runs (1 to 16), 43 of 64 failed; they were not
classified, and seed 14 fired the notify interface's assertion "notify
withdrawn or changed before its transfer" at 2 ns, before the first reset,
which was not examined.

A window one cycle short in the model failed ``test=confirm`` at cycle 977.
The other new checks of the top bench were not seen to fail on a bad input.

The runs that the plan names in section 12.10 are not all present under
those names: the aligned and spread measures stand in ``test=confirm`` and
``test=sparse``, and ``confirm_late``, ``confirm_sweep_stop``,
``confirm_window`` (the write of 0x0080) and the directed cases C1 to C7 of
``tests/cases/confirm_cases.rst`` are not written. The known miss of the
pass bound for late expiring words concentrated in one or two partitions
(Design Plan 12.5) is therefore not measured by a bench.

3. Models
=========

The two Murphi models of the drop (Design Plan 14.4) pass, and each seeded
fault is caught. They leave out the sequencer's priority order, budget,
round robin and rules a to c, window changes, resets and counters.
