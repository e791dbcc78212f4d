=========================================
IR drop at the specified macro power
=========================================

The requirements take each fakeregfile_128x64 as 1.5 mW and each
fakeram7_64x256 as 2.5 mW for the IR analysis, 17 mW in each partition
(Design Plan, section 10). The sign-off limits add these figures to each
instance, on top of what its Liberty view gives. The kit's views of both
macros carry internal power of their own, 1.345 pJ on each edge of each
clock pin and more on the other pins, and 128.9 uW of leakage. The power
runs of release 1.3 therefore charged the ten macros of a partition
72.92 mW, each partition drew 83.0 mW (base) and 83.6 mW (drop), and the
tops 669.8 mW and 675.5 mW. The tops' ir checks read 4.81% and 4.85%
against 2.0% and stood in ``signoff/pending`` as faults of the command.
The specified case had not been analysed at either level.

1. Change
=========

``scripts/macro_power_view.py`` writes copies of the two views without any
internal_power group and with cell leakage 0, and checks that every other
line is the kit's, in order (commit 289356d). ``make macro-power-views``
builds them into the build folder. The partitions' sign-off settings read
them as the typical view of each macro, the corner of the power and IR
runs. The slow and fast corners keep the kit's views, and the typical
arcs are the kit's line for line, so timing is unchanged. The script's
self-test fails on a view with no internal_power group, with an open group
and with no leakage line, and on a written line that the kit's view does
not hold.

2. Results
==========

The figures below come from the whole sign-off of commit cc4b542
(``runs/signoff_full_7.rst``). The tops' drops are those of their first
whole runs, whose power and ir checks passed; the same figures came again
in the runs of commit 4537c22 that the record names.

==================================  ==========  ==========  ==========  ==========
Figure                              Base        Base top    Drop        Drop top
                                    partition               partition
==================================  ==========  ==========  ==========  ==========
Power, release 1.3 (mW)             83.0        669.8       83.6        675.5
Power, now (mW)                     27.05       222.46      27.69       228.25
Of it, the ten macros (mW)          17.01       n/a         17.01       n/a
Sign-off ir, VDD / VSS              0.73%       1.52/1.57%  0.64%       1.55/1.60%
Limit                               1.0%        2.0%        1.0%        2.0%
==================================  ==========  ==========  ==========  ==========

Each macro draws its figure and 0.2 to 1.7 uW of switching on the nets that it
drives, which the power run charges to the driver. A partition's own drop
did not move with its power: its worst node lies among the standard cells,
and the macros sit on the M5 grid over their own supply stripes, where the
drop is about 0.4 mV. At the top the drop fell with the current, from
4.81% to 1.57% (base, VSS), close to the ratio of the powers, so the
command's node model, which draws each partition's current at the middles
of its M6 strips (``runs/top_ir_2.rst``), reads inside the limit at the
specified power. Its rows leave ``signoff/pending``.

The project's own check of the top (``make top-ir-check``) reads the
partition's power list of the same run. The table gives its figures
against 2.0%.

=====  ====================  =================  ====================  =================
Net    Base, along strips    Base, placed       Drop, along strips    Drop, placed
=====  ====================  =================  ====================  =================
VDD    0.251%                0.415%             0.257%                0.438%
VSS    0.256%                0.530%             0.262%                0.451%
=====  ====================  =================  ====================  =================

::

    top         6.0472 mW (runs/signoff.csv, 222.4622 mW less the partitions)
    ok   ir_drop_VSS_placed 3.712 mV 0.530 % of 0.700 V at (541.000, 7.100) um in u_partition7, limit 2.00 %
    PASS top_ir

``make top-ir-check-sparse`` still fails, as it must, with one feed point
in ten: 4.68% (VDD) along the strips and 9.33% (VSS) placed.
``make top-ir-sources`` found the command's sources of each partition at
38.646 mA, the partition's power at 0.7 V, within 0.005%.

3. Not checked
==============

The macros' power is the specification's figure, not a measured one, and
their current is still placed as section 3 of ``runs/top_ir_2.rst`` says.
A top run whose partition report is not from a whole run draws the
partitions at 0 W: a power and ir run of the base's top against a
partition run of only those two checks read 6.05 mW and 0.55%, and was
not taken. Current density is not judged.
