==========================
Cells of each unit
==========================

This run counted the cells and area of every RTL unit of both levels after
synthesis, after the first legal placement and in the final layout, to
correct the planned sizes. Areas are the kit's LEF sizes, which equal the
Liberty areas of the standard cells. The macros are counted apart and fill
is left out. The partition is at queue depth 4 in its 153.792 x 93.69 um outline.

Method
======

The partition is synthesized flat. Only its flops, clock gates and macros
keep their unit paths (4,843 of 32,220 cells), so ``scripts/unit_cells.py``
attributes each unnamed cell by connectivity. Each cell has a fan-in cone
and a fan-out cone that end at named cells, and the cell goes to the unit
that holds the largest share of the named cells of both cones. A rule that
counts named cells instead of shares gave 7,248 cells to the hit ingress,
whose 68 flops feed all eight queues, so it was not used. Cells that the
layout adds are sorted by their name prefix (taps, port, repair and hold
buffers, clock tree). The top is synthesized with every unit's border kept,
so all but 36 of its cells carry their unit's path.

The rule was tried on two netlists whose logic cells carry unit paths, by
attributing each such cell as if it had none.

==========================================  ===============  ==========
Netlist                                     Logic cells      Agree
==========================================  ===============  ==========
partition, every border kept, optimized     26,574           97.4%
across borders (a copy outside the flow)
top, as built                               8,540            80.8%
==========================================  ===============  ==========

Most misses at the partition are bank queue cells given to the hit ingress
(240) and the overflow flags (200). At the top, 1,229 learn filter cells
go to the delete queue, because the filter's logic clears bits inside the
queue's entries. No partition unit works on another unit's registers in
that way, so the partition figures below should hold to a few percent.

Results
=======

The excerpt below is from ``make size-report``, which writes
``build/size/unit_cells_age_partition.txt`` and
``build/size/unit_cells_age_engine.txt``::

    age_partition, synthesis (build/age_partition/synth.v)

    row                          cells  by name   flops  area (um2)
    bank queues                  15409     2416    2376      1788.4
    overflow flags                8755     1070    1070       927.4
    hit ingress                    621       68      68        57.7
    bitmap return                 1152       66      65       114.5
    age unit                      5326      902     897       624.6
    delete relay                    69       34      34        11.5
    sweep control                  105       25      25        12.7
    init                            45        8       8         4.9
    counters                       312       89      89        45.8
    ring node                      174       37      37        20.3
    partition registers             13        4       4         1.8
    counter snapshot               164      106     104        34.3
    configuration copy              35       12      12         5.2
    synchronizers                   21        6       6         2.8
    unattributed                     9        0       0         0.4
    total                        32210     4843    4795      3652.4
    flops, in the rows above      4795             4795      1399.3
    macros, not in total            10                       5359.4

    age_partition, placement (build/age_partition/6_3_place.def)

    taps and end caps             2186        0       0        63.7
    port buffers                   384        0       0        24.9
    repair buffers                5713        0       0       397.0
    scan output buffers              9        0       0         0.7
    total                        40387     4843    4795      4514.0
    flops, in the rows above      4795             4795      1755.1

    age_partition, final (build/age_partition/10_final.def)

    taps and end caps             2186        0       0        63.7
    clock tree                     655        0       0       141.8
    hold buffers                  1381        0       0        82.2
    port buffers                   384        0       0        25.8
    repair buffers                5691        0       0       410.7
    scan output buffers              8        0       0         0.6
    total                        42333     4843    4795      4768.1

    age_engine, synthesis (build/age_engine/synth.v)

    row                          cells  by name   flops  area (um2)
    sweep sequencer                498      493     106        58.5
    column nodes                   776      776     256       109.6
    merge                          114      114      20        14.1
    delete queue                  6424     6399    1360       839.9
    learn filter                  1574     1572     153       163.2
    learn FIFO                     229      229      77        32.8
    notify interface               380      380      55        40.4
    delete broadcast                52       52      17         7.7
    counters                       281      281      67        34.8
    ring node                      553      553     212        84.0
    reset and init                  56       54      13         6.8
    unattributed                     2        0       0         0.1
    total                        10939    10903    2336      1392.0

    age_engine, placement (build/age_engine/4_3_place.def)

    taps and end caps             1902        0       0        55.5
    port buffers                   764        0       0        59.4
    repair buffers                4280        0       0       371.3
    partition pin ties              15        0       0         0.7
    total                        17977    10792    2336      2071.7

    age_engine, final (build/age_engine/8_final.def)

    taps and end caps             1902        0       0        55.5
    clock tree                     702        0       0       111.3
    hold buffers                  2130        0       0       143.4
    port buffers                   757        0       0        57.5
    repair buffers                5308        0       0       467.5
    partition pin ties              15        0       0         0.7
    total                        22082    10334    2336      2479.1

The partition is 9,220 cells (40%) above the planned 23,000, and the
overflow flags alone hold 8,755 of them. Each of the 1,024 flags has its
share of a four-way set decode, a clear decode, the 1,024-way lookup and
the OR of all flags. Without them the partition would be 23,465 cells. The
bank queues (15,409) take about 7.5 cells for each of their 2,048 mask bits,
the flop included, for the merge of four hit lanes into four entries of 64
bits and the drain. The age unit (5,326)
holds the 256-bit read-modify-write of the sweep and the learns. The
scan flops add 355.8 um2 (4,795 flops), and placement adds 8,292 cells. The
final layout has 42,333 cells, of which 655 form the clock tree and 1,381
are hold buffers.

The top is 2,061 cells (16%) below the planned 13,000, and the delete queue
holds 6,424 of its cells. The drop's 2,000 cells would bring it to about
12,900.

Not checked
===========

The partition's netlist predates the last change to ``rtl/partition/age_unit.sv``
(packing of the learn queue's refresh flags). The same synthesis of the
current RTL gives 32,438 cells, 218 more, spread over every unit, and
3,646.8 um2 of cells. The layout figures will be taken again after the
partition is rebuilt in its taller outline. The kept-border netlist of the
rule check was made once by hand and is not rebuilt by ``make``. The
attribution of cells shared by two units is a choice of the rule, not a
property of the netlist.
