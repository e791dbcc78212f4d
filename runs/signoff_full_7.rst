=====================================================
 Full sign-off of both revisions, release 1.4
=====================================================

``make -j2 signoff`` was run on commit cc4b542 in a checkout whose working
tree was clean, on a new build machine with an empty build folder at the
start of the day. Earlier the same day that folder had been filled by the
layout targets of both revisions, from the same netlists, which the content
stamps of every stage check: synthesis of the changed RTL gave netlists
equal byte for byte, so no stage after it was redone. The run took 119
minutes (19:11 to 21:10) at the pinned thread counts, beside a run of the
drop top's function groups for its first four minutes and the tops' second
runs for its last 17.

Commit cc4b542 differs from release 1.3 (9dbae15) as the README's section 3
gives: the memory views of the power and IR runs without the kit's own
macro power (``runs/top_ir_3.rst``), the checkers' hold in shift mode and
the reread list's due check (``runs/drop_verification_5.rst``), and the
documents.

1. First runs
=============

Both partitions passed whole. In both tops the timing audit (one timer
run behind the clocks, sdc, constrained and exceptions checks) had not
ended after the default 60 minutes, and those four checks failed as
errors::

    ERROR clocks       0 of 1 items passed, 4051 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL age_engine (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions

Every other check of both tops passed, the ir check included. In release
1.3 the same audit ended after about 38 minutes. The runs on this machine
were slower throughout (the base partition took 1,420 s against 529 s),
and the load stood at about twice the 15 cores while the two tops'
mutation checks ran beside the audits. Commit 4537c22 sets patience = 2 in
both top configurations, which doubles every time-out and changes no
check, and each top was run whole again with the Makefile's command line,
side by side, on the same build.

2. Verdicts and figures
=======================

The figures were written to ``runs/signoff.csv``, and excerpts of each run
are in ``runs/signoff_full_7_*.txt`` (the tops' from their second runs).

=========================  ==============  ==============  ==============  ==============
Figure                     age_partition   age_engine      age_partition   age_engine
                           base            base            _confirm        _confirm
=========================  ==============  ==============  ==============  ==============
Verdict                    PASS, 28        PASS, 29        PASS, 29        PASS, 30
                           passed          passed          passed          passed
Setup at SS (ps)           +53.9           +3.4            +57.1           +2.8
Hold (ps)                  +12.3           +3.0            +12.7           +4.5
Power (mW)                 27.05           222.46          27.69           228.25
IR drop, sign-off          0.73%           1.57%           0.64%           1.60%
Router and DRC faults      0 / 0           0 / 0           0 / 0           0 / 0
Port registers (ps), own   23.4            26.7            21.3            17.9
Clock slew at TT (ps)      35.0            52.6            39.4            59.7
Cells, synthesis           32,428          10,987          33,023          16,572
Mutants caught, all /      30/30, 17/20    30/30, 20/20    29/30, 19/20    28/30, 20/20
control
Lines / branches covered   99.7% / 99.5%   99.8% / 99.1%   99.7% / 99.6%   99.5% / 98.6%
Pass cycles (bench)        1,024           1,024           1,078           1,024; confirm
                                                                           1,280
=========================  ==============  ==============  ==============  ==============

Setup, hold, cell area and wire length are release 1.3's to the last digit
that ``runs/signoff.csv`` holds, and the drop top's overview and spine
pictures came out byte for byte as the committed ones, so the layouts are
release 1.3's. Only the power figures moved. The coverage fell at every
level (from 100% / 100% in the partitions and 100% / 99.4% in the base
top): the partition's port checker now holds its arming at 0 while scan_en
is high, and no run of the sign-off's benches raises scan_en, so that
branch is the one new item of each ``coverage/uncovered.txt``.

3. Own checks
=============

Every own check passed on both revisions but the drop's
``confirm-partition-check``, which is listed in ``signoff/pending``::

    MISS utilization            57.6% (cells and taps 4950 um2, core 13956 um2, macros 5359 um2)

The own IR check read 0.251% (VDD) and 0.256% (VSS) on the base's top
with the partitions' current spread along their strips and 0.415% and
0.530% with each cell drawn at its nearest crossing, and 0.257%, 0.262%,
0.438% and 0.451% on the drop's, against 2.0%. The flat timing across the
hierarchy read +6.4 ps of setup and +5.4 ps of hold on the base and +5.9 ps
and +6.0 ps on the drop. ``drop-module-equiv`` proved the overflow flags
equal to the base's, the floorplan comparisons found the drop's outline,
pins, macros, taps and grid as the base's, and the ten directed runs
passed, test=confirm_late at 1,280 cycles and test=confirm_forced_near
with 43 forced rereads among them. ``top-ir-sources`` ran in the make run
on the first top runs, and again by hand on the base top's second run,
passing both times; the drop top's likewise.

The drop's top leaves 7 of 1,291 lines and 7 of 491 branches uncovered,
the port checker's branch for scan_en and the six of release 1.3 (at
``age_unit.sv:220`` and ``221``, ``reread_list.sv:242``,
``sweep_sequencer.sv:267``, ``530`` and ``531``). Its mutants 2 and 32 of
the all draw and the drop partition's mutant 21 survive, as in release
1.3, and stand in ``signoff/pending``. The drop top's clock slew at TT
stays at 59.7 ps against 60 ps.

4. What was not checked
=======================

The SRAMs' views are typical only, with the 10% derate, as before.
