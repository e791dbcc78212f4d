=====================================================
Final drop, forced reread of the next word
=====================================================

The sign-off's coverage of the drop's top in release 1.2
(``runs/signoff_full_5.rst``) left rule f's hold of a clearing after a
reread of the same word unreached. Under the issue rules of the Interface
Specification (section 8.6) a waiting word is reread early once it is one
of the words n to n + 8, so the sweep seldom reaches a word that still
waits, and step 1 then rereads it only as a forced reread.

1. Case
=======

test=confirm_forced_near, a directed run of the top bench written from the
specification, reaches it from the ports. The window is 8 and FULL_AGE 1.
One entry of each word of partitions 0 to 3 below 96 and two entries of
each of 12 words of partitions 4 to 7 expire at their clearings in pass 1.
notify_ready is held low from the start of that pass, so the rereads of
the first words fill the delete queue and rule e then allows no reread,
while the clearings of code 3 go on. The words still waiting at word 0
wait into pass 2, where the sweep stops at each of them. One edge of
notify_ready high frees one queue entry, the word is reread by step 1, and
rule f holds its clearing. One entry of each of the 12 words is hit 40
cycles after its clearing and must be kept.

Besides the bench's comparison of every command with its model, the run
checks the count of forced rereads against the words that waited into pass
2, that each of the 12 words is among them, that every clearing of a word
comes at least 7 cycles after its reread (Interface Specification, section
8.10), that the 60 entries not hit are each deleted once and the 12 hit
ones never, and that HELD equals EXPIRED plus KEPT in every partition once
no word waits.

=========================================  ===========================================
Figure                                     Value
=========================================  ===========================================
forced rereads of the next word            43 (``FIGURE confirm_forced_near_rereads``)
cycles from reread to clearing             7 for each of the 43
entries kept, KEPT over the partitions     12
=========================================  ===========================================

With an expected count of 44 given on the command line the run printed
``43 forced rereads of the next word, expected 44`` and ``BENCH FAIL 1
errors in confirm_forced_near``, so the count check fails on a wrong
input. A changed model was not tried.

2. Runs
=======

In the simulator of the sign-off's bench, test=confirm_forced_near (seed
24) and the five other directed runs of the drop's top passed, with
test=confirm_late at 1,280 cycles. ``make confirm-directed`` then ran the
eight directed runs of the drop in the project's simulator, all passing
(42 s). The sign-off command's bench, coverage and mutants groups on the
drop's top (``signoff run signoff/age_engine_confirm.toml --only
bench,coverage,mutants -j 4``, 17 minutes) passed its three groups: the
twelve runs (16 of 16 items, with the FIGURE lines of release 1.2), lines
99.6% and branches 98.8% as before, and 26 of 30 and 19 of 20 mutants, so
the added run changes none of the sign-off's figures.

3. What stays weak
==================

The case is a directed run, so the sign-off's coverage, which counts its
twelve runs only, still lists the branch of rule f as not covered. The
expected count of 43 comes from the bench's model of which words wait; the
12 named words, the spacing, the kept entries and the counters are checked
apart from the model. One seed was run.
