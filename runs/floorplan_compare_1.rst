================================
Floorplan comparison of the base
================================

This run held each level's final layout of the base to its own frozen
floorplan, the floorplan after taps and supply grid less its unplaced
netlist, as the final drop will be held to it. The comparison reads both
DEF files and checks the die area, the rows, every pin, every placed or
fixed instance of the start and the VDD and VSS wiring. A start that
passes on the base holds nothing that the base's own later stages change.

Inputs
======

The frozen starts were written by ``make confirm-frozen`` from copies of
the present layouts, in a build folder of their own. The layouts were not
rebuilt. The files had these sums.

======================================  ==================
File                                    SHA-256, first 16
======================================  ==================
``age_partition/4_taps.odb``            ``94575126428bd5e4``
``age_partition/10_final.def``          ``1fc46f4be9abe3df``
``age_partition/frozen_start.def``      ``3347354d49ccdb31``
``age_engine/3_grid.odb``               ``2198ba499a5ed988``
``age_engine/8_final.def``              ``3789761d6e2b2d53``
``age_engine/frozen_start.def``         ``98c6e6f2e6cb5f5f``
======================================  ==================

The partition's start keeps 2,217 placed cells and leaves out 32,428
netlist cells. The top's keeps 1,866 and leaves out 10,986.

Base against its own start
==========================

``make partition-floorplan-compare`` and ``make top-floorplan-compare``
passed, in 1.9 s and 6.2 s. The table gives what each compared.

=========================  ==========================  ==========================
Item                       age_partition               age_engine
=========================  ==========================  ==========================
Die area (nm)              (0 0) (153792 94500)        (0 0) (646272 226530)
Rows                       962                         123
Pins                       391                         779
Instances in place         2,207 taps, 2 SRAMs,        1,858 taps,
                           8 register files            8 partitions
VDD shapes                 4,485                       8,181
VDD vias (types)           15,083 (13)                 26,667 (7)
VSS shapes                 4,521                       8,424
VSS vias (types)           15,080 (13)                 27,346 (7)
Supply shapes added        0                           0
=========================  ==========================  ==========================

The base's later stages add no supply shape and no supply via, so the
comparison holds the whole VDD and VSS wiring of the final layout to the
floorplan's, shapes added as well as shapes missing. Each via is checked
by type and count, at its place, and by its definition in the VIAS
section. A line of the report reads::

    ok    instances of fakeram7_64x256: 2 of 2 in place
    ok    VDD shapes: 4485 of 4485 present, 0 added
    ok    VDD vias via5_6_120_288_1_2_58_322: 1036, start 1036
    PASS

Refused layout
==============

``make partition-floorplan-compare-moved`` copies the partition's start,
moves its first SRAM one site (54 nm) to the east, removes its first VDD
strap on M5 and compares the copy, as the final layout, with the start.
The comparison failed as it must, with these lines::

    MISS  instances of fakeram7_64x256: 1 of 2 in place
            u_age_unit.g_macro\[0\].u_age_ram.u_macro: fakeram7_64x256 at (30672 2160) FN, start fakeram7_64x256 at (30618 2160) FN
    MISS  VDD shapes: 4484 of 4485 present, 0 added
            missing M5 width 120 (150002 24144) (150002 57248)
    FAIL

The strap's vias stand as statements of their own and stay in the copy,
so the via counts still agree. Only the shape is missed.

Not checked
===========

Blockages, tracks, the global routing grid and signal nets are not
compared. The drop's own comparison, of its final layouts against the
base's starts, could not run, because the drop has not been laid out.
