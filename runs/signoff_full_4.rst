=====================================================
Full sign-off of both revisions, release 1.1
=====================================================

``make -j2 signoff`` was run in a fresh clone of commit e07948b, with an
empty build folder. It rebuilt both levels of the base and of the final
drop from the RTL to GDS, with the partitions' views, ran the whole
sign-off command on each of the four levels with ``--record``, and then
the project's own checks on each revision. The two revisions ran side by
side and took 62 minutes together (12:22 to 13:24), at the pinned thread
counts, with nothing else on the machine.

Commit e07948b differs from release 1.0 (3beda5b) only in the drop's top
bench (``runs/drop_verification_3.rst``). The DEF of every level came out
byte for byte as in ``runs/signoff_full_3.rst``, and so did every GDS once
the dates in its library and cell headers are set aside.

An earlier whole run of commit c855c6b was stopped. Its base top sign-off
was killed by the kernel's out-of-memory handler while a CI run and a
mutation run shared the machine, and the commit was replaced by e07948b
before the run ended, so none of its figures is used.

1. Verdicts and figures
=======================

The verdicts and main figures of the four runs are given below. The
figures were written to ``runs/signoff.csv``, where they equal those of
release 1.0, and excerpts of each run are in ``runs/signoff_full_4_*.txt``.

=========================  ==============  ==============  ==============  ==============
Figure                     age_partition   age_engine      age_partition   age_engine
                           base            base            _confirm        _confirm
=========================  ==============  ==============  ==============  ==============
Verdict                    PASS, 28        OPEN, 28        PASS, 29        OPEN, 29
                           passed          passed          passed          passed
Setup at SS (ps)           +53.9           +3.4            +43.5           +18.5
Hold (ps)                  +12.3           +3.0            +11.8           +2.4
Clock slew, worst (ps)     35.0            52.6            37.9            56.8
Power (mW)                 83.0            669.8           83.2            672.1
IR drop, sign-off          0.73%           4.81% (tool)    0.77%           4.82% (tool)
Router and DRC faults      0 / 0           0 / 0           0 / 0           0 / 0
Mutants, all / control     100% / 85%      100% / 100%     100% / 95%      86.7% / 95%
Lines / branches           100% / 100%     100% / 99.4%    100% / 100%     99.8% / 98.8%
Cells, synthesis           32,428          10,987          34,754          15,935
Frozen outline and pins    not applicable  not applicable  PASS            PASS
Bench                      12 runs pass    12 runs pass    12 runs pass    12 runs pass
=========================  ==============  ==============  ==============  ==============

The lock check passed in all four runs. Both tops are open only on their
ir rows, whose reasons start with ``tool:`` (``runs/top_ir_2.rst``). The
command of version 1.6d, run again on the release 1.0 layouts before this
run, read the same 4.65% and 4.81% on the base and 4.67% and 4.82% on the
drop. The drop's top now passes its mutation check, with 26 of 30 of the
all draw and 19 of 20 of the control draw. Every failing item of the four
runs stood in ``signoff/pending`` before the run.

The confirmed pass of the drop's bench is 1,280 cycles, at its limit
(``bench_confirm_pass_cycles``), and a pass in which no word waits is
1,024 cycles at both levels of both revisions.

2. The project's own checks
===========================

The own checks of the base all passed. Those of the drop passed but two,
both listed before the run. ``runs/signoff_full_4_summary.txt`` lists them.

=============================  ===========  ==============  ===================================
Check                          Base         Drop            Note
=============================  ===========  ==============  ===================================
four-state reset simulation    pass         pass
scan shift, partition and top  pass         pass
floorplan targets              pass         fail            drop at 59.9% against 56%
placement gates                pass         pass
port registers, partition      pass         pass            23.4 ps and 15.2 ps at SS
port registers, top            pass         pass            26.7 ps and 20.4 ps at SS
flat timing                    pass         pass            setup +6.4 and +21.1 ps at SS,
                                                            hold +5.4 and +6.1 ps at FF
flat timing on a cut SPEF      pass         pass            fails as it must
top IR check                   pass         pass            0.79% / 1.84% and 0.79% / 1.83%
ir sources of the tool         pass         pass
SLVT share                     pass         pass            base 11.8% / 26.8%, drop 7.8% /
                                                            24.8%
hand-off views                 pass         pass
floorplan against the base     n/a          pass            both levels
directed runs                  n/a          fail            test=confirm_late, 1,332 cycles
                                                            against 1,280; the other six pass
=============================  ===========  ==============  ===================================

``make signoff`` therefore ended with an error, as it must while any level
is short of SIGNOFF PASS or any own check fails.

3. What was not run
===================

The SRAMs' views are typical only, so the paths through them are
estimates at SS and FF. The sign-off command's ir check is replaced for
both tops by the project's own (``runs/top_ir_2.rst``).
