==========================================
Full sign-off from a clean checkout, run 1
==========================================

``make signoff`` was run in a fresh clone of commit 335b2e7, with an empty
build folder. It rebuilt both levels from the RTL to GDS, with the
partition's hand-off views, ran the whole sign-off command on each level
with ``--record``, and then the project's own checks. It took 40.3 minutes
at the pinned thread counts (8 for the partition's stages, 4 for the
top's). The final DEF of each level equalled, byte for byte, the one that
the working build had made, whose runs are recorded in
``runs/partition_close_1.rst`` and ``runs/top_route_2.rst``.

Results
=======

The verdicts and figures of both runs are given below. The figures were
written to ``runs/signoff.csv``, which is committed with this record.

=======================  ==========================  ==========================
Figure                   age_partition               age_engine
=======================  ==========================  ==========================
Verdict                  SIGNOFF PASS, 26 passed     SIGNOFF OPEN, 27 passed
Setup at SS              +32.2 ps                    +9.7 ps
Hold at FF               +11.8 ps                    +7.1 ps
Power                    83.4 mW                     673.5 mW (partitions 667.3)
IR drop, sign-off        0.71%                       4.83%, open (tool)
Router and DRC faults    0 / 0                       0 / 0
Mutants, all / control   100% / 85%                  100% / 100%
Lines / branches         100% / 100%                 100% / 99.4%
Cells, synthesis         32,210                      10,939
=======================  ==========================  ==========================

The lock check found no locked limits to compare beside the clone, which
lies outside the project's usual place, and is N/A in both runs. Its line
is left out of the excerpts. The runs in the working tree passed it
(``runs/partition_close_6_signoff.txt``). The top's one open item is its IR check,
which stands in ``signoff/pending`` with the reason ``tool:`` (see
``runs/top_route_2.rst``)::

    SIGNOFF PASS age_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN age_engine (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every one of the project's own checks passed (``runs/signoff_full_1_summary.txt``):
the four-state simulation, both scan shift simulations, the partition's
floorplan targets, both placement gates, both clock checks, flat timing,
the top's IR check and the SLVT share. ``make signoff`` itself ended with an
error, as it must while a level is not at SIGNOFF PASS.

The two uncovered branches of the top are the pass timer's saturation in
the sweep sequencer, which no run of the bench reaches. The partition's
three surviving control mutants are shown equivalent in
``tests/mutants.rst``.
