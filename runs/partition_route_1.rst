==============================
Partition clock tree and route
==============================

These runs took the placed partition through clock trees, timing repair at
the SS and FF corners, global and detailed routing, fill, GDS and the
hand-off views, and then through a whole sign-off run. The SRAMs have
typical views only, so paths that touch them are estimates at every corner.

Clock trees
===========

The tree builder left the bank queues' entry clock gates near the root, so
the gates saw the clock 130 ps before the registers that drive their
enables. Those enable paths missed by up to 98 ps after the tree. With the
gates copied down to the leaves the miss fell to 8 ps before repair, and
the tree needed 181 buffers for clk instead of 599.

The SRAM clock pins come off the clock net before the tree is built and go
back on a tree net through one BUFx16f each. Tapped 40 to 80 ps late, 227
SRAM inputs missed hold before repair and repair added 1,349 hold buffers.
Aimed 40 ps ahead of the registers, the taps land 8 to 32 ps ahead, no SRAM
input misses hold, and the hold buffers are those of the port inputs and
the scan links (418 at the tree, 32 more at global route).

Routing
=======

Global routing ended without overflow in every run, with the tightest spot
at the pin edge of bank 4 (123% of what the detailed router fills with
ease). Detailed routing first left 348 faults, nearly all end-of-line and
corner spacing on M4 at the pin edge of bank 3::

    Corner Spacing  net:_04990_ net:VDD  (47.678, 58.800) M4
    [WARNING DRT-9910] 348 violations are left after 5 rounds

A bank's pins are 24 nm squares 24 nm from the ends of its own M4 supply
stripes, and bank 3 was the only bank with an M3 track through its pin
column. A 2 um halo at the pin sides made matters worse (1,153 faults),
since it crowded the centre channel. Moving banks off the M3 tracks left 35
faults, all at bank 4, which has an M5 track through its pins; moving banks
2 to 5 off both left none.

Sign-off
========

The first whole run found 29 ports that met logic directly, and could not
match the parasitics of the scan output buffers, whose names held the
port's brackets, so power and IR drop stopped. Every port now has a buffer,
and the buffers are named without brackets. The table lists each run.

=== ============================== ========== ======== ======== ==========
Run Change                         Router     Setup SS Hold FF  Sign-off
                                   faults     ps       ps       checks
=== ============================== ========== ======== ======== ==========
1   first route, 1 um halo         348        --       --       --
2   2 um halo at the pin sides     1,153      --       --       --
3   banks off the M3 tracks        35         --       --       --
4   banks off the M3 and M5 tracks 0          -8.1     +5.0     20 pass
5   port buffers, scan names       0          +29.7    -1.6     23 pass
=== ============================== ========== ======== ======== ==========

Run 5 is the committed flow. From the placed database to the views it takes
about 7 minutes on 8 threads, 6 of them in detailed routing, and the whole
sign-off run took 9 minutes. Its figures::

    setup_slack_func_SS_ns=0.0297   hold_slack_func_FF_ns=-0.00157
    clock_latency_ns=0.216          clock_skew_ns=0.0395   port_skew_ns=0.0280
    clock_slew_ps=40.6              router_violations=0    drc_violations=0
    power_mw=82.9                   ir_drop_pct=0.68       utilisation_pct=72.3

The project's clock script reads the mean insertion delay of clk as 218 ps
at SS and 125 ps at FF, and the farthest port register 29.7 ps from the
mean at SS, inside the 30 ps limit. ``runs/partition_route_1_signoff.txt``
holds the verdict lines of run 5, and ``runs/partition_route.png`` shows the
routed partition.

Open
====

Run 5 ends SIGNOFF FAIL, with each miss in ``signoff/pending``:

- crossings: the reset and configuration crossings have no ``[[crossing]]``
  entries yet.
- slew: four pins of the scan_en tree reach 353 ps against 320 ps at SS.
- hold: two merged_data inputs miss by 1.6 ps at FF. The port buffer that
  the repair chose is a delay cell (HB1xp67), which needs a named buffer
  cell instead.
- rtl: 516 registers of the age unit (age_after_pre) differ from the RTL in
  next state, while the routed netlist is proved equal to the synthesized
  one.
- record: the run was made without ``--record``.

The port registers sit 29.7 ps from the mean at SS, within 0.3 ps of the
limit, and hold on the SRAM inputs has no margin check of its own. The
partition was not timed inside the top.
