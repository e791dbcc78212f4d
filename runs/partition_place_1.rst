==============================
Partition global placement
==============================

These runs took the partition at queue depth 4 from its floorplan to
timing-driven global placement, repair of slew and load, and legal
placement, at the SS corner with scan flops, clock gates, 5% derates, 10% on
the SRAMs and 27 ps of setup uncertainty. Clocks are ideal and wires are
estimated from placement, so every figure is an estimate, and the SRAMs have
typical views only.

Cause
=====

With the bitmap and sweep pins in front of the west region, the bitmap
return register settled there, and the code-2 path crossed the partition
twice: from the sweep word in the west to the queues of banks 6 and 7 at the
east edge, and back with their row masks::

    u_sweep_control.read_word[3]$_DFF_P_/QN      58.8  (26.5, 55.9)
    load_slew10470/Y                            568.2  (151.4, 59.4)
    u_bitmap_return.bitmap_data[50]$_DFF_P_/D   910.0  (41.0, 56.7)   -111.0 slack

Sizing the outline to 52% then let the age unit outgrow its 14 um channel.
Its logic spread round both age macros, and the read path of the macro
select ran from the west region to the east one::

    u_age_unit.read_macro_q$_DFF_P_/QN           49.0  (34.1, 35.9)
    u_age_unit.age_after_pre[53]$_DFF_P_/D      889.0  (120.8, 5.7)   -79.9 slack

Fix
===

The bitmap and sweep pins moved to the middle of the inner edge, with the
age unit's ports to either side, so the return register sits midway between
the banks. The age channel was widened from 14 to 26 um, about 1,100 um2 of
rows for the age unit's 256-bit paths, and the west and east regions
narrowed to match. Region densities are now even::

    region   cells_um2 free_um2 density
    west        1076.1   1816.1   59.3%
    centre      1355.9   2418.6   56.1%
    age          669.9   1117.4   59.9%
    east        1002.4   1822.8   55.0%

The table lists each run. Runs 1 to 3 used the first RTL, and run 4 the
current RTL in the outline of run 3.

=== ================== ========= ====== ======== ======= ====================================
Run Core (um)          Util.     WNS ps TNS ps   Hold ps Change
=== ================== ========= ====== ======== ======= ====================================
1   161.568 x 95.04    57.6%     -111.0 -1867.9  -10.2   first arrangement
2   161.568 x 95.04    57.6%     -30.5  -39.5    -8.1    bitmap and sweep pins to the middle
3   166.752 x 98.28    52.3%     -85.7  -1355.6  -7.7    outline at 52%; drop counter path
4   166.752 x 98.28    40.2%     25.3   0        -9.1    current RTL (fewer cells)
5   152.928 x 90.45    53.0%     -79.9  -1135.1  -11.0   outline at 52% for the current RTL
6   152.928 x 90.45    52.5%     -53.2  -150.6   -9.7    age channel 26 um
=== ================== ========= ====== ======== ======= ====================================

Run 6 is the flow as committed and rebuilds from a clean checkout in under
a minute (synthesis 10 s, placement 22 s). Its layout check passes, the
placed netlist is proved equal to the RTL, and a global route that is not
kept reaches all 2,722 macro pins with no overflow and 36% of the tracks
used.

Open
====

Run 6 misses the placement target of -44 ps by 9 ps. The only failing paths
are the code-2 bitmap return (read_word to bitmap_data, 6 ends). This path
compares the swept row with the entries of all eight queues and gathers
their masks in one cycle, across the partition. A trial timing repair on the
placed database reached +63.7 ps, so the miss is within what repair after the
clock tree does, but a copy of the swept row in each queue would take the
outbound wire off the path. The router notes that 15.5% of the die is above
the detailed router's capacity, the tightest spot beside banks 4 and 5, which
detailed routing must confirm. Hold (-9.7 ps on ideal clocks) is not yet
repaired, and the fast corner was not run.
