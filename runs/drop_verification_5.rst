=====================================================
Final drop, checkers on legal input
=====================================================

Two of the drop's embedded checkers stopped a simulation on input that the
Interface Specification allows. Each now has a directed run of the drop's
top bench that failed on the RTL of commit 99ea663 and passes on cc4b542.
Both mends touch assertions only.

1. Window lowered while words wait
==================================

test=confirm_window_lowered (seed 33) sets FULL_AGE 1 and keeps the window
at 64 with notify_ready high and no hits. Four edges after each clearing of
a word of one partition (4 for this seed) it learns a new entry of that
word, so every word of the partition expires at its clearing and waits for
its reread. In the second pass, once three words wait, CONFIRM_WINDOW is
written to 1 on the ring. The run checks that its start was reached (7
words waited, the newest due 62 edges after the window took effect at edge
2715), every delete against the reference model to the edge, and the pass
of the write and the three after it against the model and 1,280 cycles.

On 99ea663 the reread list of the partition fired at the next arrival of
its mask, six times in all::

    ERROR: rtl/top/reread_list.sv:309: a word due at once was not marked due
    (u_sequencer.g_list[4].u_list, 2417.880 ns, edge 2720)

The list was right and the checker wrong. becomes_due names the oldest
pending word of the list whenever there is one, and the arriving word only
otherwise. A word that arrives due at once (window 0 or 1) behind a pending
word becomes due one edge after it (Interface Specification, section 8.6),
so it is rightly not marked due at its arrival. The assertion now allows
for a pending word (candidate_valid).

2. Shift mode while words wait
==============================

test=confirm_shift_resume (seed 34) learns 64 random entries until five
words wait, then holds scan_en and test_mode high with both clocks at 10 ns
for 312 cycles, with scan_in 0, no learn, hit or ring word, and nothing
compared. scan_en and test_mode then fall with both resets, each held for
its minimum length, and the reference model is reset. A checked run of 64
new entries follows, 8 of them hit and kept. No entry learned before the
shift may be deleted after it.

On 99ea663 the lists' checker fired from the second edge in shift mode, in
six lists and 1,506 times::

    ERROR: rtl/top/reread_list.sv:321: oldest word register differs from the oldest entry
    (u_sequencer.g_list[0].u_list, 587.056 ns)

Every checker was armed by the first reset and held off only while reset_n
was low. In shift mode test_mode holds the synchronized resets inactive and
scan_en opens every clock gate, so the registers behind the gates load
their D inputs on every edge while the checkers still compare them. Every
checker so armed is now held off from the first edge with scan_en high until
the next reset: delete_queue, notify_interface, learn_fifo, sweep_sequencer
and the partition's port checker in both revisions, and reread_list,
held_store and age_unit in the drop. The base's bench is locked and its
checkers did not fire on this input, so the base has no run of its own.

3. Results
==========

The table gives the directed runs of ``make confirm-directed`` before and
after the mend (the project's simulator).

=============================  ===============  ===============
Run                            99ea663          cc4b542
=============================  ===============  ===============
confirm_window_lowered (33)    fail, 6 errors   pass
confirm_shift_resume (34)      fail, 1,506      pass
the eight other runs           pass             pass
=============================  ===============  ===============

Seeds 41 to 43 of both runs failed the same way before the mend. After it,
seeds 41 to 45 of the window run and 42 to 46 of the shift run passed, and
so did the shift run with the resets applied four cycles before the shift
ends (+reset_in_shift). The simulator runs on after $error and exits 1, so
the runs fail on the exit code. The drop's top bench lints clean in
Verilator, and the sign-off command's design and bench groups on the drop's
top passed with it (16 of 16 bench items).

Synthesis of both levels of both revisions gives netlists equal byte for
byte before and after the mend (the tops synthesized without the
partition's view for this compare), so no layout was redone for it.

4. What stays weak
==================

The window run sees the rule "one edge after the word before it" only
through its effect on the ports. A partition's rereads are at least six
edges apart, so a due edge that is wrong by a few edges changes no port
event: with the rule taken out of the reference model, or with each word
due 8 edges after its arrival instead of 1, the run still passed, while
ignoring the lowered window failed it on delete timing. Only a write of 1
is run, not of 0, and one partition a seed.

The shift run compares nothing during the shift or on the two or three
edges before the synchronized resets act, and does not look at scan_out. A
mend that held the checkers off only while test_mode is high would fail it
on those edges, which a copy so changed showed. A copy of the mended RTL
without the reset of the held store's read pointer and count failed the
run on missing deletes, so the checked run after the resets catches a
reset fault there.

No run fails without the hold in the base's checkers or in the partition's
port checker: the base's bench is locked, and the shift run above fired in
the drop's reread lists only. Their hold is the same two lines as in the
lists, and reads the same scan_en.
