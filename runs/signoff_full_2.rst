=====================================================
Full sign-off of both revisions from a clean checkout
=====================================================

``make -j2 signoff`` was run in a fresh clone of commit 5f790a8, with an
empty build folder. It rebuilt both levels of the base and of the final
drop from the RTL to GDS, with the partitions' views, ran the whole
sign-off command on each of the four levels with ``--record``, and then
the project's own checks on each revision. The two revisions ran side by
side and took 78.6 minutes together (4,715 s), at the pinned thread counts,
while a CI run shared the machine for its first 30 minutes.

1. Verdicts and figures
=======================

The verdicts and main figures of the four runs are given below. The
figures were written to ``runs/signoff.csv``, which is committed with this
record, and excerpts of each run are in ``runs/signoff_full_2_*.txt``.

=========================  ==============  ==============  ==============  ==============
Figure                     age_partition   age_engine      age_partition   age_engine
                           base            base            _confirm        _confirm
=========================  ==============  ==============  ==============  ==============
Verdict                    PASS, 28        OPEN, 28        PASS, 29        FAIL, 23
                           passed          passed          passed          passed
Setup at SS (ps)           +53.9           +3.4            +48.1           -89.5
Hold (ps)                  +12.3           +3.0            +11.8           -4.7
Power (mW)                 83.0            669.8           83.2            672.1
IR drop, sign-off          0.73%           4.81% (tool)    0.77%           4.82% (tool)
Router and DRC faults      0 / 0           0 / 0           0 / 0           0 / 0
Mutants, all / control     100% / 85%      100% / 100%     100% / 95%      not measured
Lines / branches           100% / 100%     100% / 99.4%    100% / 100%     not measured
Cells, synthesis           32,428          10,987          34,754          14,844
Frozen outline and pins    not applicable  not applicable  PASS            PASS
Bench                      12 runs pass    12 runs pass    12 runs pass    9 of 12 pass
=========================  ==============  ==============  ==============  ==============

The lock check passed in all four runs. The base's top is open only on its
ir row, whose reason starts with ``tool:`` (``runs/top_ir_2.rst``). The
drop's top failed on its clocks check, which was not listed before the run
and is now::

    fail port_skew/func/SS/clk: 0.056619 ns (at most 0.04444), u_learn_fifo.g_entry[0].index[1]$_DFF_P_/CLK at 0.8316, mean 0.775; 6 of 173 port registers over
    fail slew/func/TT: 61.78 ps (at most 60), u_delete_queue.g_entry[1].mask[34]$_DFF_P_/CLK; 6 of 3718 pins over

Its other open items, all listed in ``signoff/pending`` before the run, are
setup and hold (``runs/drop_layout_1.rst``), the three reset runs of its
bench and the checks that need every run to pass (gatesim, mutants,
coverage; ``runs/drop_verification_1.rst``), and the ir row of the tool.
With the clocks row added after the run, every failing check of the drop's
top stands in ``signoff/pending``; the run itself ended SIGNOFF FAIL.

2. The project's own checks
===========================

The own checks of the base all passed but one, and those of the drop
failed in four places. ``runs/signoff_full_2_summary.txt`` lists them.

=============================  ===========  ==============  ===================================
Check                          Base         Drop            Note
=============================  ===========  ==============  ===================================
four-state reset simulation    pass         pass
scan shift, partition and top  pass         pass
floorplan targets              pass         fail            drop at 59.9% against 56%
placement gates                pass         pass
port registers, partition      pass         pass            23.4 ps and 15.2 ps at SS
port registers, top            pass         fail            26.7 ps; drop 61.1 ps against 30
flat timing                    pass         fail            base +6.4 / +5.4 ps; drop stopped
                                                            on one driver without parasitics
top IR check                   fail, then   fail, then      configuration fault, see below
                               pass         pass
ir sources of the tool         pass         pass
SLVT share                     pass         pass            base 11.8% / 26.8%, drop 7.8% /
                                                            23.1%
hand-off views                 pass         pass
floorplan against the base     n/a          pass            both levels
=============================  ===========  ==============  ===================================

The top's own IR check failed on both revisions without reaching the
layout::

    FAIL top_ir: [power] sources missing in signoff/age_engine.toml

The feed points had moved to the shared settings
(``signoff/age_engine.common.toml``) when the two revisions came to share
them, and the drop's copy of the sources held no ``signoff/`` folder. The
check also read the partition's power from ``runs/signoff.csv``, where the
drop's runs stand under their own names. Commits 895a632, 0cea53e, 81d8c46
and 96d76c3 fixed the three faults, and the check was run again on the
same layouts of this build, with no layout rebuilt: the base reads 0.77%
(VDD) and 0.79% (VSS) with the current spread along the strips and 1.81%
and 1.84% with each cell at its crossing, the drop 0.77%, 0.79%, 1.83% and
1.80%, all against 2.0%. Those reruns are not part of one whole
``make signoff`` of a single commit.

3. What the run leaves open
===========================

The base revision is signed off at the partition, and open at the top only
on the tool's ir row. The drop's partition is signed off, and its floorplan
target check fails on its utilization. The drop's top is not signed off: it
misses setup, hold and two clock targets, three of its bench runs fail on
faults of the bench's reference model, and its flat timing did not run.
Each item stands in ``signoff/pending`` with its figure and cause.

4. Base revision again, in one run
==================================

``make signoff-base`` was run once more from a clean checkout of commit
0b2ad54, which holds the IR check's fixes, to show the base's level runs and
own checks in one run (45.3 minutes, 2,716 s, with a CI run beside it for 23
minutes). Both final DEFs equal, byte for byte, those of the run above. The
partition ended SIGNOFF PASS (setup +53.9 ps, hold +12.3 ps), the top
SIGNOFF OPEN on its ir row alone (setup +3.4 ps, hold +3.0 ps), and all 14
own checks passed, the top's IR check and the hand-off views included
(``runs/signoff_full_2_base_rerun.txt``). The drop was not run again.
