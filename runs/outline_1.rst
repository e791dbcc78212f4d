==================================
 Partition outline at 52%, closure
==================================

The specification bounds the partition's die at 14,460 to 14,540 um2, so
that the base netlist sits at about 52% of the core less the macros and the
final drop lands near 56%. The partition of ``signoff_full_1`` had a die of
153.792 x 93.69 um (14,408.8 um2) and filled 53.3% of its core. These runs
grew the partition, moved the top to match, and closed both levels again.

1. Outline
==========

The partition keeps its width of 153.792 um, so each row adds 41.5 um2 to
the die. Two rows (14,491.8 um2) would leave the placed netlist of 4,504 um2
at 52.45%, three rows (14,533.3 um2) at 52.4%, and four rows leave the band.
The core is therefore 152.928 x 91.26 um (338 rows). The bank row is
snapped down from the core's top edge to the 2.16 um step of the macro
grid, and ``91.26 + 2.16 - 33.6 = 59.82`` snaps to the same 58.32 um as
before, so every macro, strap and spine pin stays where it was. Only the
outer edge and its pipe pins move up by 0.81 um.

At the top the south margin shrinks from 2.97 um to 2.16 um. The south row
(placed MX) then keeps its spine edge at 96.66 um, the spine stays at 96.66
to 127.98 um, and both spine edges stay 60 nm from their first free M4
track, as the router needed beside the spine pins. The north row keeps its
origin, and the die grows to 646.272 x 226.53 um (146,400 um2, limit
146,950). The feed points written by ``make top-feed-points`` are unchanged,
since the M7 straps and the chip's M8 pitch from the south edge did not
move.

2. First rebuild
================

The first rebuild (``partition_close_7``, ``top_route_15``) ran whole in
``make signoff-base``. The partition ended SIGNOFF PASS, the top SIGNOFF
OPEN on its ir row alone, and every own check passed except the partition's
port-register check::

    Port registers against the mean, limit 30 ps
    MISS clk       largest offset   37.0 ps
      u_bitmap_return.bitmap_data[0]$_DFF_P_                         +36.5
      u_bitmap_return.bitmap_data[11]$_DFF_P_                        +36.7

The bitmap return's output registers sit behind the cloned output gates.
The gates' own leaf buffers hung on one BUFx8 with ten loads and 52 fF, whose
edge reached 73 ps at their inputs, so each gate's branch came about 37 ps
after the clock's mean at the slow corner::

    10   52.2   73.3   60.0  626.3 v clkbuf_leaf_2_clk/Y (BUFx8_ASAP7_75t_L)
     3    7.9   23.0   63.4  689.8 v clkbuf_leaf_45_clk/Y (BUFx8_ASAP7_75t_L)
    11   12.2   32.5   39.1  728.9 v clone_2_u_bitmap_return_u_output_gate_u_cell/GCLK

The tree stage now upsizes each tree buffer whose sinks see more than 45 ps
on placement estimates at SS (``CTS_LEAF_SLEW_PS``, as the top already did
for its leaf drivers). One buffer took the next size, and the bitmap
registers came within 23.4 ps of the mean.

The top was then built again on the new partition views, and its
routed-database repair broke the slew limit. Sign-off's electrical check
failed::

    fail slew/func/SS: 5 pins over; worst rebuffer12073/A 0.4058 ns (at most 0.32)

The repair had found five ends 0.25 ps inside its 10 ps setup margin,
behind the delete queue's entry gates, and buffered 608 nets for them. Its
INVx1 pairs stood at the two ends of 100 um of spine (x = 373 and 273 um),
and the edge at the far inverter reached 440 ps once routed. Four runs of
the repair stage followed, each judged on the flow's final report.

=======================================================  ==================  =================
Repair stage                                             Buffers for setup   Worst slew (ps)
=======================================================  ==================  =================
design rules mended again after the timing repair        608                 331
as above, design repair 25% inside the limit             599                 392
setup margin 5 ps                                        427                 344
setup margin 0 ps                                        310                 332
margin 10 ps, no INVx1, INVxp33 or INVxp67 for setup     571                 none over
=======================================================  ==================  =================

New nets are judged on placement estimates during the repair, so neither a
wider design margin nor a smaller setup margin removed the weak inverters'
long nets. The last setting keeps the repair's 10 ps of setup and bars the
weakest inverters from it (``ECO_SETUP_DONT_USE``), and the design rules are
mended again after the timing repair.

3. Second rebuild
=================

The partition was rebuilt from its tree stage and the top from the new
partition views (``partition_close_8``, ``top_route_20`` after the repair runs of section 2). The figures below
compare the last whole run before the outline change with the two rebuilds.
Slack and electrical figures of the second rebuild come from
``signoff run --only slack,electrical,clocks``; the whole run of both levels
is in ``runs/signoff_full_2.rst``.

=================================  ===============  ===============  ===============
Figure                             signoff_full_1   first rebuild    second rebuild
=================================  ===============  ===============  ===============
partition die (um2)                14,408.8         14,533.3         14,533.3
partition utilization, placed      53.3%            52.4%            52.4%
partition setup at SS (ps)         +32.2            +68.7            +53.9
partition hold at FF (ps)          +11.8            +11.8            +12.3
partition port registers, SS (ps)  15.2             37.0 (miss)      23.4
top die (um2)                      145,876.5        146,400.0        146,400.0
top setup at SS (ps)               +9.7             +12.6            +3.4
top hold at FF (ps)                +7.1             +4.2             +3.0
top port registers, SS (ps)        26.9             28.0             26.7
top ir check, VDD / VSS            4.68% / 4.83%    4.67% / 4.82%    not run
flat timing, worst SS / FF (ps)    not comparable   +7.1 / +4.4      +6.4 / +5.4
=================================  ===============  ===============  ===============

4. The top's thinnest setup path
================================

The top's worst setup path at SS is from ``learn_valid`` to the enable of
the learn FIFO's entry gate ``u_learn_fifo.g_entry[3].u_gate.u_cell``, at
+12.6 ps in the first rebuild. The port's budget is 445 ps against the clock
mean of the top's registers (677.5 ps at SS), while the gate's own clock
pin hangs from the column 1 tap at 458.2 ps, 219.3 ps earlier. Of the 888.8
ps period, the gate's setup (46.7 ps) and the uncertainty (27 ps) leave
150.6 ps from the port to the gate's enable, and the path takes 138.2 ps.

The gates sit at x = 268 um in the spine, beside the FIFO, whose cells
centre at x = 365 um near the sequencer. The signal crosses 268 um of spine
through five repeaters and an inverter before the gate's AND. The wire to
the gate therefore takes most of what the budget leaves, and the final drop
adds about 4,400 cells to the sequencer and its reread lists in the middle
of the same spine.

The plan for the drop is to place the learn FIFO with its gates in a box at
the west end of the spine, within about 40 um of the learn ports, as the
column nodes have their boxes. The FIFO's read side then crosses the spine
toward the sequencer from its own registers, with a whole period. No frozen
RTL changes for it. If the drop's top does not close with the FIFO moved,
the gate's enable can be cloned per entry, which the RTL allows without a
change. This is a plan and has not been tried.

5. What was not checked
=======================

The second rebuild's own checks other than the clock, port-register and
flat timing checks were not run on it before the clean-checkout run of
``runs/signoff_full_2.rst``, which runs them all.

6. Findings of a reading of the landed design
=============================================

Seven findings on the landed base were worked with this closure. Each is
listed below with the place that holds its fix.

====  ============================================  ============================================
No.   Finding                                       Fix and record
====  ============================================  ============================================
1     an exception claimed a retiming of two        the arrays are packed vectors in the RTL
      one-bit arrays that nothing moved             (commit ad46d32); the entry is gone and the
                                                    rtl check passes on both levels
2     the top's ir row overstated what the          the row gives the 21 nodes and their
      command does                                  currents read from its own output
                                                    (``runs/top_ir_2.rst``, part A)
3     the own IR check spread the current evenly    each cell is drawn at its nearest crossing
                                                    from the partition's power run
                                                    (``runs/top_ir_2.rst``, part B)
4     flat timing explained its worst end away      the flat session takes the top's own port
                                                    reference (``runs/flat_timing_2.rst``)
5     the planned size was not corrected            Design Plan section 3.4, ``runs/size_1.rst``
6     the top's thinnest setup path                 section 4 above, and the drop's result in
                                                    ``runs/drop_layout_1.rst``
7     the partition's design file listed only its   ``designs/age_partition.json`` lists the
      functional constraints                        shift constraints too (commit 29cae99)
====  ============================================  ============================================
