========================
 Top IR drop, first run
========================

The Odiham-AGE Integration Notes (section 7) budget the top's static IR
drop at 2.0% of the 0.7 V supply from the feed points to the partitions'
pins. The sign-off command's ir check puts each partition's whole current
at the middle of its M6 pin strips and reads 4.68% (VDD) and 4.83% (VSS),
which stays open as a limitation of that check. ``make top-ir-check`` runs
the project's own check, ``scripts/top_ir.py``, which draws each
partition's current along every crossing of its pin strips with the top's
M7 straps. Both nets are within the budget at about 0.8%.

Model
=====

Each supply net is a resistor network of its own. The M7 straps of the
top's final DEF are chains of resistors between nodes at every feed point
and at every crossing with an M6 strip of the same net. The M6 strips are
the partitions' supply pins from the abstract, placed with each instance's
orientation, and the top's own M6 stripes in the spine and the margins. At
each crossing the V6 array of the DEF joins the M7 node to an M6 node, with
its cuts counted from the via definition (4 by 7, or 4 by 6 where the
array is cut back at a strip end). A crossing without a V6 array joins
nothing and is counted in the report.

Each partition draws its power figure (83.4155 mW, 119.165 mA at 0.7 V)
evenly along its 21 pin strips of each net, so every M6 node takes the
current of the strip length it serves, up to halfway to its neighbours.
The top's own 5.6 mW is spread the same way over the length of the M7
straps in the spine. Feed points are ideal sources, at 0.7 V for VDD and
0 V for VSS, and must lie on an M7 strap of their net. The network is
solved by conjugate gradients, and the current delivered by the feed
points must balance the load. ``--self-test`` solves one strap fed at both
ends with one loaded via and compares it with the closed form, which the
make target runs first::

    self-test  drop 39.150822 mV  closed form 39.150822 mV  feed current 10.000000 mA of 10.000000 mA

Resistances
===========

Wire and via resistances are the kit's per-unit-length figures of the
``set_layer_rc`` lines in its ``setRC.tcl``, in kohm, at the minimum layer
width of the technology LEF (0.032 um). The extraction rules of the kit
give 11.8795 and 12.5095 ohm/um at the same width for M6 and M7, within
0.2% of these. The wide straps are scaled by width, as the table shows.

=====  ============  =============  ============  ===========  ===============
Layer  Min. width    Per um at min  Sheet         Strap width  Strap
=====  ============  =============  ============  ===========  ===============
M6     0.032 um      11.8619 ohm    0.3796 ohm    0.288 um     1.3180 ohm/um
M7     0.032 um      12.5311 ohm    0.4010 ohm    0.544 um     0.7371 ohm/um
V6     one cut       8.200 ohm                    28 cuts      0.2929 ohm
=====  ============  =============  ============  ===========  ===============

Results
=======

The check ran read-only on the current final DEF of the top and the
partition's views, with the 680 VDD and 608 VSS feed points of the top's
sign-off configuration. The worst drop at a partition pin node is given
below for each net.

=====  =======  ======  ======================  ============  ============
Net    Drop     Share   Location (um)           Partition     Sign-off ir
=====  =======  ======  ======================  ============  ============
VDD    5.41 mV  0.77%   (336.856, 15.356)       u_partition6  4.68%
VSS    5.52 mV  0.79%   (497.800, 200.260)      u_partition3  4.83%
=====  =======  ======  ======================  ============  ============

::

    VDD: 64 M7 straps, 346 M6 strips, 680 feed points, 6784 nodes, 9426 resistors, 96 solver steps
    VDD: drawn 961.320 mA, delivered by the feed points 961.320 mA
    VSS: V6 arrays of 24 cuts at 34 crossings, 28 cuts at 2976 crossings
    ok   ir_drop_VDD 5.414 mV 0.773 % of 0.700 V at (336.856, 15.356) um in u_partition6, limit 2.00 %
    ok   ir_drop_VSS 5.522 mV 0.789 % of 0.700 V at (497.800, 200.260) um in u_partition3, limit 2.00 %
    PASS top_ir

Most of the drop lies along the M7 straps, halfway between two feed
points of one strap (21.6 um, 15.9 ohm). The worst VDD drop falls to
0.17 mV when M7 is made ideal, to 4.26 mV when M6 is, and to 5.27 mV with
ideal vias. The worst node of every partition
is on its first or last strap, which serves the longest overhang of the pin
strips (9.8 um at the west end of partitions 2 and 6). Partitions 3 and 7
see the least VDD drop, because their first VDD strap lies 0.3 um inside
their pin strips' ends.

``make top-ir-check-sparse`` keeps one feed point in ten (68 for VDD, 61
for VSS), and the check must fail. It does, and names both nets::

    MISS ir_drop_VDD 100.679 mV 14.383 % of 0.700 V at (336.856, 23.996) um in u_partition6 > 2.00 %
    MISS ir_drop_VSS 157.337 mV 22.477 % of 0.700 V at (335.800, 33.020) um in u_partition6 > 2.00 %
    FAIL top_ir

Not modelled
============

The model ends at the partitions' M6 pins. The partition's own grid on M5
and below, and its own drop, which its sign-off run gives as 0.71%, are
left out, as is the top's grid below M6 in the spine. The feed points are
ideal, so the chip's M8 grid is not part of the figure. Current density in
the straps and vias is not checked. The partitions draw their average
power evenly along their strips, so local hot spots inside a partition are
not seen.
