=====================================================
 Full sign-off of both revisions, release 1.3
=====================================================

``make -j2 signoff`` was run in a fresh clone of commit 9dbae15, with an
empty build folder. It rebuilt both levels of the base and of the final
drop from the RTL to GDS, with the partitions' views, ran the whole
sign-off command (version 1.6d) on each of the four levels with
``--record``, and then the project's own checks on each revision. The two
revisions ran side by side and took 98.1 minutes together (06:04 to
07:42), at the pinned thread counts, with nothing else on the machine.

Commit 9dbae15 differs from release 1.2 (7c6655d) in the final drop's
partition, rebuilt for area (``runs/area_recovery_1.rst``): its overflow
flags are decoded once per source, register for register equal to the
base's, and its placement keeps none of the placer's early repairs and
repairs setup once on the placement. The drop's top was closed again on
the new partition's views (``runs/drop_layout_3.rst``). The drop's patch
is split into ``eco/confirm/rtl.patch`` and ``eco/confirm/bench.patch``;
the bench's part is release 1.2's with the directed run of commit 1239f69.

The DEF of the base partition (``10_final.def`` and ``6_3_place.def``) and
of the base top (``8_final.def``) came out byte for byte as in release 1.2
(``runs/signoff_full_5.rst``). The GDS files differ, as the stream writer
dates them. The drop's two DEFs came out byte for byte as in the working
build from which ``runs/drop_layout_3.rst`` took its last run.

1. Verdicts and figures
=======================

The figures were written to ``runs/signoff.csv``, and excerpts of each run
are in ``runs/signoff_full_6_*.txt``.

=========================  ==============  ==============  ==============  ==============
Figure                     age_partition   age_engine      age_partition   age_engine
                           base            base            _confirm        _confirm
=========================  ==============  ==============  ==============  ==============
Verdict                    PASS, 28        OPEN, 28        PASS, 29        OPEN, 29
                           passed          passed          passed          passed
Setup at SS (ps)           +53.9           +3.4            +57.1           +2.8
Hold (ps)                  +12.3           +3.0            +12.7           +4.5
Power (mW)                 83.0            669.8           83.6            675.5
IR drop, sign-off          0.73%           4.81% (tool)    0.64%           4.85% (tool)
Router and DRC faults      0 / 0           0 / 0           0 / 0           0 / 0
Port registers (ps)        22.7            14.2            20.7            18.3
Clock slew at TT (ps)      35.0            52.6            39.4            59.7
Cells, synthesis           32,428          10,987          33,023          16,572
Cell area (um2)            4,615.3         2,373.2         5,247.2         3,482.8
Mutants caught, all /      30/30, 17/20    30/30, 20/20    29/30, 19/20    28/30, 20/20
control
Lines / branches covered   100% / 100%     100% / 99.4%    100% / 100%     99.6% / 98.8%
Pass cycles (bench)        1,024           1,024           1,078           1,024; confirm
                                                                           1,280
=========================  ==============  ==============  ==============  ==============

Both tops are open only on the ir check, whose rows in ``signoff/pending``
start with ``tool:``. With fresh partition reports the check again drew each
partition's current at one node of each M6 strip and read 4.65% and 4.81%
on the base, 4.69% and 4.85% on the drop. (A lone run of that check on the
base earlier in the day, against a partition report whose layout inputs had
changed since, drew no current in the partitions and passed at 0.50% and
0.55%; it was not taken as a pass.)

The drop's top bench passed 12 of 12 runs; test=confirm_aligned read
1,280 cycles (``FIGURE confirm_pass_cycles``) and test=confirm_spread
1,280. Of the mutants, the drop's partition leaves mutant 21 of the all
draw and the drop's top mutants 2 and 32, each listed in
``signoff/pending``: the draws follow the RTL, which the area recovery
changed, and the benches are held. The drop partition's control survivor,
108 at ``config_crossing.sv:54``, is the same change as the base's
equivalent mutant 100 (``tests/mutants.rst``). The drop's top leaves 5 of
1,289 lines uncovered (lines 242 to 244 of ``reread_list.sv``, line 267 of
``sweep_sequencer.sv`` and one more) and 6 of 490 branches (at
``age_unit.sv:220`` and ``221``, ``reread_list.sv:242``,
``sweep_sequencer.sv:267`` and two more), against 5 of 1,285 and 6 of 495
in release 1.2.

2. Own checks
=============

Every own check passed on both revisions but the drop's
``confirm-partition-check``, which is listed in ``signoff/pending``::

    MISS utilization            57.6% (cells and taps 4950 um2, core 13956 um2, macros 5359 um2)

On the drop: the flat timing across the hierarchy read +6.0 ps of setup
(+24.9 ps across a partition's boundary) and +5.9 ps of hold; the port
registers of the top lay within 17.9 ps of the mean; the SLVT share was
17.8% in the partition and 25.4% in the top; the own IR check read 0.78%
(VDD) and 0.79% (VSS) with the partitions' current spread along their
strips and 1.83% and 1.80% with each cell drawn at its nearest crossing,
against 2.0%; ``drop-module-equiv`` proved the overflow flags equal to the
base's; the floorplan comparisons found the outline, pins, macros, taps
and grid of both levels as the base's; and the eight directed runs passed,
with test=confirm_late at 1,280 and 1,280 cycles (1,024 rereads) and
test=confirm_forced_near with its 43 forced rereads of the next word.

3. What was not checked
=======================

The SRAMs' views are typical only, with the 10% derate, as before. The
base's own checks and figures are those of release 1.2, whose layouts they
judge byte for byte.
