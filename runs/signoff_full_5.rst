=====================================================
Full sign-off of both revisions, release 1.2
=====================================================

``make -j2 signoff`` was run in a fresh clone of commit 7c6655d, with an
empty build folder. It rebuilt both levels of the base and of the final
drop from the RTL to GDS, with the partitions' views, ran the whole
sign-off command (version 1.6d) on each of the four levels with
``--record``, and then the project's own checks on each revision. The two
revisions ran side by side and took 70.5 minutes together (21:25 to
22:36), at the pinned thread counts, with nothing else on the machine.

Commit 7c6655d differs from release 1.1 (e07948b) in the drop's reread
issue rules: the drop's patch carries the sequencer and reread lists of
version 3 of ``runs/pass_study_1.rst`` with the top bench's model and
tests brought to them, and ``confirm-directed`` left ``signoff/pending``.
The DEF of the base partition, the base top and the drop's partition came
out byte for byte as in ``runs/signoff_full_4.rst``. The drop's top was
laid out again, and its DEF came out byte for byte as in a build of the
same tree made before the commit (``make signoff-confirm`` in the working
build, 20:33 to 21:25), whose sign-off gave the same verdicts and figures.

1. Verdicts and figures
=======================

The verdicts and main figures of the four runs are given below. The
figures were written to ``runs/signoff.csv``, and excerpts of each run are
in ``runs/signoff_full_5_*.txt``.

=========================  ==============  ==============  ==============  ==============
Figure                     age_partition   age_engine      age_partition   age_engine
                           base            base            _confirm        _confirm
=========================  ==============  ==============  ==============  ==============
Verdict                    PASS, 28        OPEN, 28        PASS, 29        OPEN, 29
                           passed          passed          passed          passed
Setup at SS (ps)           +53.9           +3.4            +43.5           +10.1
Hold (ps)                  +12.3           +3.0            +11.8           +4.7
Power (mW)                 83.0            669.8           83.2            672.0
IR drop, sign-off          0.73%           4.81% (tool)    0.77%           4.82% (tool)
Router and DRC faults      0 / 0           0 / 0           0 / 0           0 / 0
Mutants, all / control     100% / 85%      100% / 100%     100% / 95%      86.7% / 95%
Lines / branches           100% / 100%     100% / 99.4%    100% / 100%     99.6% / 98.8%
Cells, synthesis           32,428          10,987          34,754          16,623
Frozen outline and pins    not applicable  not applicable  PASS            PASS
Bench                      12 runs pass    12 runs pass    12 runs pass    12 runs pass
=========================  ==============  ==============  ==============  ==============

The lock check passed in all four runs. Both tops are open only on their
ir rows, whose reasons start with ``tool:`` (``runs/top_ir_2.rst``). Run
again here, the command read 4.65% and 4.81% on the base and 4.67% and
4.82% on the drop, as in release 1.1. Every failing item of the four runs
stood in ``signoff/pending`` before the run.

The drop's top's worst setup path at SS now runs from the delete queue's
expiry word into a reread list (+10.1 ps, against +18.5 ps in release 1.1),
and its worst hold at FF is +4.7 ps (+2.4 ps). Its bench's passes were
1,280 cycles for the confirmed pass of the worst alignment
(``bench_confirm_pass_cycles``), 1,280 for the spread run (1,264 in
release 1.1), 1,124 for the workload (1,102) and 1,024 for a pass in which
no word waits. The mutation check caught 26 of 30 and 19 of 20, with the
five survivors of release 1.1 (``runs/drop_verification_3.rst``). The
bench leaves 5 of 1,285 lines and 6 of 495 branches uncovered. Two are new
in this release: rule f's hold after a reread of the next word of the sweep
(``rtl/top/sweep_sequencer.sv``), which no sign-off run reaches, and the
reread list's case for a reread and a clearing at one edge
(``rtl/top/reread_list.sv``), which cannot occur because the sequencer
issues one command per edge.

2. The project's own checks
===========================

The own checks of the base all passed. Those of the drop passed but one,
listed before the run. ``runs/signoff_full_5_summary.txt`` lists them.

=============================  ===========  ==============  ===================================
Check                          Base         Drop            Note
=============================  ===========  ==============  ===================================
four-state reset simulation    pass         pass
scan shift, partition and top  pass         pass
floorplan targets              pass         fail            drop at 59.9% against 56%
placement gates                pass         pass
port registers, partition      pass         pass            23.4 ps and 15.2 ps at SS
port registers, top            pass         pass            26.7 ps and 14.9 ps at SS
flat timing                    pass         pass            setup +6.4 and +2.2 ps at SS,
                                                            hold +5.4 and +5.6 ps at FF
flat timing on a cut SPEF      pass         pass            fails as it must
top IR check                   pass         pass            0.79% / 1.84% and 0.79% / 1.83%
ir sources of the tool         pass         pass
SLVT share                     pass         pass            base 11.8% / 26.8%, drop 7.8% /
                                                            21.8%
hand-off views                 pass         pass
floorplan against the base     n/a          pass            both levels
directed runs                  n/a          pass            seven runs; test=confirm_late
                                                            1,280 cycles in both alignments
=============================  ===========  ==============  ===================================

``make signoff`` therefore ended with an error, as it must while any level
is short of SIGNOFF PASS or any own check fails.

The drop's flat timing across the hierarchy has +2.2 ps of setup at SS,
against +21.1 ps in release 1.1, where the sign-off's own timing of the top
against the partition's views gives +10.1 ps. Both pass, and both margins
are thin.

``runs/signoff_full_5_drop_top.png`` shows the routed top of the drop of
this run, drawn by ``make confirm-top-route-picture`` in the working build,
whose DEF equals this run's.

3. What was not run
===================

The SRAMs' views are typical only, so the paths through them are
estimates at SS and FF. The sign-off command's ir check is replaced for
both tops by the project's own (``runs/top_ir_2.rst``). The continuous
integration run of the commit is given in the README.
