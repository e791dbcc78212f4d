.. ---------------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the aging engine into the chip
.. ---------------------------------------------------------------------------

==============================
Odiham-AGE Integration Notes
==============================

1. Block
========

``age_engine`` is a hardened block of 646.272 x 226.53 um that holds eight
hardened ``age_partition`` blocks and the spine between them. It routes on M1
to M7 and leaves M8 and above to the chip. The pipe ports lie on the north
edge (pipes 0 to 3) and the south edge (pipes 4 to 7), each straight above or
below the partition that serves the pipe. The learn engine, the register
ring, the clocks, the resets and scan enter on the west edge. Its ports and
their behaviour are specified in the Odiham-AGE Interface Specification.

The block is delivered in two revisions, listed below. Both are built in one
outline and one pin plan, with a partition die of 153.792 x 94.5 um
(Odiham-AGE Design Plan, sections 9.1 to 9.3). The differences between them
are given in section 9.

===========  ================================================================
Revision     Design
===========  ================================================================
base         the frozen RTL, which deletes an expiring entry at once
final drop   the base with delete confirmation, built from a patched copy of
             the sources (Design Plan, section 12)
===========  ================================================================

2. Views
========

2.1 Folders
-----------

Every view is built by make from a clean checkout and is not committed.
``make handoff`` collects the views of the base, and ``make confirm-handoff``
builds the final drop in ``build/confirm/`` and collects its views there.
The folders are listed below.

===========  ===============  ============================================
Revision     Level            Folder
===========  ===============  ============================================
base         age_partition    ``build/handoff/age_partition/``
base         age_engine       ``build/handoff/age_engine/``
final drop   age_partition    ``build/confirm/handoff/age_partition/``
final drop   age_engine       ``build/confirm/handoff/age_engine/``
===========  ===============  ============================================

The top of each revision is built on the partition views of the same
revision, and its routed netlist instantiates that partition. The views of
the two revisions must therefore not be mixed.

2.2 Files
---------

Each folder holds the files listed below, where ``<level>`` is the folder's
name. The corners slow, typical and fast are SS, TT and FF of the kit.

==============================  =============================================
File                            Contents
==============================  =============================================
``<level>.gds``                 final layout, with the partitions merged in
                                at the top
``<level>.lef``                 abstract with pins, supply pins and
                                blockages
``<level>_<corner>.lib``        timing model of one corner (slow, typical or
                                fast), written in its own session from
                                constraints without driving cells. The top's
                                model uses the partition's model of the same
                                corner
``<level>.v``                   routed Verilog netlist, taps and fill removed
``<level>.spef``                extracted parasitics, one set, since the kit
                                has one RC corner
``func.sdc``, ``shift.sdc``     constraints of each mode, read on the routed
                                layout and written self-contained, with the
                                port budgets as numbers and the inputs'
                                driving cells
``MANIFEST.txt``                every other file with its size in bytes and
                                its SHA-256 sum
==============================  =============================================

``make handoff-check`` checks the base's folders, and
``make confirm-handoff-check`` those of the final drop. Every model must parse,
carry the level's ports and have arcs that grow from the fast corner to the
slow one. The abstract must have the routed die and every port, and the
netlist the level's module. Each SDC must read back on the routed layout
without a warning and give the worst setup and hold slack of the session
that wrote it.

2.3 SRAM views
--------------

The SRAM macros (fakeregfile_128x64 and fakeram7_64x256) have typical
timing views only and are timed with a 10% derate (Design Plan, section
6.3). In both revisions every path through them is therefore an estimate,
and so are the slow and fast Liberty of every level that contains them,
which are the partition and the top. The kit has no layout for the macros,
so they stand as empty cells in the GDS of both levels.

3. Reset and flush
==================

3.1 Base
--------

A main reset (rst_n) empties the aging table. After it, all ages are 0, every
bitmap is clear and no learn from before the reset is kept. The pipes' own
MAC tables and the learn engine's table must therefore be flushed with
each main reset, or the pipes would hold entries that the engine does not
age or delete. rst_n must stay low for at least 4 cycles of ``clk``, and
rst_ring_n for at least 4 cycles of ``clk_ring``, with both clocks running.

The engine is ready when learn_ready first rises, 136 cycles after its
synchronized reset is released. The pipes must not report hits before then.
A ring reset alone (rst_ring_n) returns the configuration to its defaults and
does not disturb aging. The effect of each reset is given in section 5 of the
Interface Specification.

3.2 Final drop
--------------

The rules of section 3.1 hold for the final drop, with the minimum reset
lengths and the ready time unchanged. A main reset also discards every word
that waits for confirmation, with its held mask, and offers no delete for
it. The flush of the pipes' tables and the learn engine's table with each
main reset covers these entries, because the table that held them is
emptied. A main reset alone keeps CONFIRM_WINDOW, and clears HELD, KEPT and
REREADS with the other counters.

A ring reset alone returns CONFIRM_WINDOW to 64 and does not interrupt
aging. Words that wait keep their due edges, and masks that arrive once the
main domain holds 64 are due 64 cycles after they arrive. HELD, KEPT and
REREADS are kept.
Software that uses another window must write it again after each ring
reset, with the rest of the configuration. The outcome of each reset is
given in section 8.9 of the Interface Specification.

4. Port timing
==============

The port budgets at the top are those of the specification. They are
counted from the mean clock arrival at the block's registers and hold for
both revisions, which are built from the same constraints. They are listed
below.

=================================  ========  ===========  ============  =================
Ports                              Clock     Input (ps)   Output (ps)   Reason
=================================  ========  ===========  ============  =================
pipe<k>_hit_valid, _index          clk       320                        pipes adjoin
pipe<k>_del_valid, _index          clk                    355           pipes adjoin
learn_*, notify_*                  clk       445          445           learn engine
                                                                        farther off
ring_in_*, ring_out_*              clk_ring  2,000        2,000         ring at 200 MHz
scan_in, scan_out                  own       4,000        4,000         shift mode only
=================================  ========  ===========  ============  =================

Inputs are taken as driven by a BUFx4_ASAP7_75t_R. The pipe outputs drive
4 fF and the west outputs 10 fF. Each pipe port has its own buffer at the
die edge. ``clk`` has a period of 888.8 ps (1.125 GHz), ``clk_ring`` 5.0 ns,
and the two are asynchronous. In func mode ``clk`` must run faster than four
times ``clk_ring``, because the main domain loads the configuration up to
four ``clk`` edges after the ring domain sends it, and the ring domain holds
each send for one ``clk_ring`` cycle (Design Plan, section 7.1). At
888.8 ps and 5.0 ns the margin is about 1.4 ns. In shift mode both run at
10 ns.

5. Deletes
==========

A delete is offered once on the notify port and reaches each pipe two
cycles after its transfer. This section gives the base, and section 9.4
gives what the final drop changes. The latencies that the chip sees in the
base are listed below.

===============================================  ===================================
Event                                            Latency
===============================================  ===================================
word issued to its first delete on notify        10 cycles at the least
notify transfer to pipe<k>_del_valid             registered 2 edges later, sampled
                                                 by the pipe at the third
learn accepted to its owner partition            2 cycles at the least
full pass of the table                           1,024 cycles without back-pressure
===============================================  ===================================

Deletes come out in sweep order, at most one per cycle. notify_ready may be
held low for any time. The delete queue then fills, and the sweep waits for
it, so no delete is lost and aging slows down.

With FULL_AGE at 2 or more, a delete of an entry that the learn engine has
learned again is cancelled when the learn is accepted at or before the edge
that would load the delete into the notify register. A delete that notify
already presents when the learn is accepted comes before that learn, and the
learn engine must apply the two in that order (Interface Specification,
section 6.2). The pipes still receive such a delete after its transfer, so
the learn engine writes the learned entry into the pipes' tables only after
the delete has reached them, three edges after the transfer, or writes it
again then. Otherwise a pipe drops an entry that the engine keeps live.

6. Register ring
================

The ring enters and leaves on the west edge, and passes the top node and
then the partitions in the order P0, P1, P2, P3, P7, P6, P5, P4. A request
names its node by a hop count from 0 (top) to 8 (P4). Responses come out in
the order of their requests, 17 ``clk_ring`` cycles after the request went
in. Frames, registers and error rules are given in section 4 of the Interface
Specification.

As an example, a write of 10 to FULL_AGE of P2 (hop 3, address 0x01) is sent
as the header 0x4301 followed by the data word 0x000A. It returns as the
response header 0xC001 with the data word 0x000A. A write of 0, or an access
to any register but STATUS during a main reset and the initialization after
it, returns the error bit set and changes nothing.

The configuration, CONFIRM_WINDOW included in the final drop, is written
after each ring reset. A main reset leaves it in place. Counters are 16-bit
and wrap. DELETES can wrap in 65,536 cycles (58 us), so software that needs
exact totals reads it at least that often. The registers that the final
drop adds are listed in section 9.3.

7. Supply
=========

The top's supply pins are its M7 straps, 0.544 um wide, with VDD and VSS
pairs every 10.8 um across the whole die. They run over the partitions and
carry each partition's M6 supply pins. The chip's M8 grid drops onto these
straps where its straps cross them, and these crossings are the top's feed
points. The same supply plan holds for both revisions.

The IR-drop limit of 3% per rail is shared between the levels as listed
below (Design Plan, section 10).

===============  ===============================  ===============  =====
Level            From                             To               Share
===============  ===============================  ===============  =====
age_partition    its M6 supply pins               its cells        1.0%
age_engine       its feed points                  the partitions'  2.0%
                                                  M6 pins
===============  ===============================  ===============  =====

The top's share assumes that the chip's M8 straps of each supply lie at
most 21.6 um apart over the block, with a feed point at every crossing with
a top M7 strap of the same net.

For the analysis each fakeregfile_128x64 draws 1.5 mW and each
fakeram7_64x256 2.5 mW, and the standard cells draw the power of the
workload run (Design Plan, section 10). A partition then draws 27.1 mW
(27.7 mW in the final drop) and the top 222.5 mW (228.3 mW) in run
signoff_full_7. The sign-off command's ir check of that run gives the drops
listed below.

===============  ============  ===============  ===============  =====
Level            Net           Base             Final drop       Share
===============  ============  ===============  ===============  =====
age_partition    VDD / VSS     0.65% / 0.73%    0.61% / 0.64%    1.0%
age_engine       VDD / VSS     1.52% / 1.57%    1.55% / 1.60%    2.0%
===============  ============  ===============  ===============  =====

The command draws each partition's current at the middles of the
partition's M6 strips, not at their crossings with the top's straps, so
its top figures lie on the high side. ``make top-ir-check`` is the
project's IR check of the top. It reads the drop from the feed points to
the partitions' M6 pins on the routed top, once with each partition's
current spread along its strips and once with each cell drawn at its
nearest crossing. Its figures in the same sign-off are listed below
against the limit of 2.0%.

=====  ============  ============  ============  ============
Net    Base, strips  Base, cells   Drop, strips  Drop, cells
=====  ============  ============  ============  ============
VDD    0.251%        0.415%        0.257%        0.438%
VSS    0.256%        0.530%        0.262%        0.451%
=====  ============  ============  ============  ============

With one feed point in ten the check fails, as it must, and reads 4.68%
(VDD) with the current along the strips.

8. Scan
=======

The chains of each level are listed below. They are the same in both
revisions.

===============  =======  ========  =============================================
Level            Chain    Clock     Contents
===============  =======  ========  =============================================
age_partition    0 to 7   clk       main-domain flops, in eight chains
age_partition    8        clk_ring  the ring node and its registers
age_engine       0 to 7   clk       chain k of P0 to P7 in turn
age_engine       8        clk_ring  chain 8 of every partition, then the top's
                                    ring flops
age_engine       9        clk       the top's own ``clk`` flops
===============  =======  ========  =============================================

In the base a top chain of eight partition chains holds about 4,700 flops.
The final drop adds flops to both levels, so its chain lengths can differ
from the base's and are read from its routed netlists. Shift with
test_mode and scan_en high and both clocks at 10 ns. test_mode holds the
synchronized resets inactive, so the resets do not disturb the shift.

9. Final drop
=============

9.1 Ports and views
-------------------

The final drop adds no port to either level and keeps the names, widths,
clocks and budgets of section 4. Its abstracts have the outline and pins of
the base. Its timing models, netlists and parasitics are written from its
own layouts, so its timing views differ from the base's and are taken from
its folders (section 2.1). Its behaviour at the ports differs as given
in this section and in section 8 of the Interface Specification.

From release 1.3 the drop's partition is rebuilt for area with the same
function (its overflow flags proved equal to the base's, and its own
placement settings), so its timing views differ from release 1.2's. A top
takes the views of the partition that it was closed with: the drop's top
of release 1.3 was closed again on them, with 2.8 ps of setup and 4.5 ps of
hold left in sign-off, and any rebuild of either level rebuilds and closes
both (``make confirm-top-final``).

9.2 Confirmation
----------------

While CONFIRM_WINDOW is not 0, an entry that a sweep finds expiring is set
to age 0 but not deleted. Its word waits at least for the window, and
mostly until its partition fills or its pass ends, and is then reread from
all eight partitions (Interface Specification, section 8.6). An entry that was hit in the meantime is set to
FULL and kept, one that was learned again is kept as it is, and the others
are deleted (Interface Specification, section 8.1). A refresh of a waiting
entry finds age 0 and does nothing, so a learn engine that refreshes an
entry during its window does not keep it. Only a hit or a learn does. The
edges up to which a hit or a learn still counts are given in section 8.7 of
the Interface Specification.

A window of 0 turns confirmation off, and the drop then behaves as the base.
Words that already wait when 0 is written are still reread, before their
next clearing at the latest, and deleted or kept. A new window applies to masks that arrive after
the main domain takes it, within three ``clk_ring`` cycles of the write, and
moves no due edge that a word already has (Interface Specification, section
8.9).

9.3 Registers
-------------

The registers that the drop adds to the ring are listed below. Their
contents, reset values and error rules are given in section 8.3 of the
Interface Specification.

=========  =======  ==============  ====  ===============================================
Node       Address  Name            Type  Use
=========  =======  ==============  ====  ===============================================
top        0x07     CONFIRM_WINDOW  rw    window in ``clk`` cycles, 0 to 64, 64 after a
                                          ring reset
top        0x08     REREADS         ro    rereads issued
partition  0x05     HELD            ro    entries held for confirmation
partition  0x06     KEPT            ro    held entries kept by a hit or a learn
=========  =======  ==============  ====  ===============================================

A write of CONFIRM_WINDOW above 64 returns the error bit and changes
nothing. In the drop EXPIRED counts only the bits of code 1 and code 2
masks, which go to the delete queue, so its sum over the partitions still
equals DELETES plus CANCELS once no delete is left in the top. With
confirmation on since the main reset, HELD equals EXPIRED plus KEPT in each
partition once no word waits. The new counters are 16-bit and wrap, as in
section 6.

9.4 Deletes
-----------

Deletes of held entries are offered in the order of the rereads that
confirm them and in ascending order of e[5:0] within a word, which is no
longer the sweep order. The learn filter and the order rule of section 5
hold for them with the reread in place of the sweep. The delete figures of
the two revisions are compared below, with W the window in ``clk`` cycles.

=====================================  ==================  ======================================
Figure                                 Base                Final drop
=====================================  ==================  ======================================
first delete of a word loaded into     E10 of its sweep    E(W + 18) of its clearing for a held
notify, at the earliest                                    entry
added delay of a delete, least         none                W + 8 cycles, 72 at W = 64
added delay of a delete, most while    none                below 1,536 cycles, about one pass for
every pass ends within 1,280 cycles                        most words
pass length without back-pressure      1,024 cycles        1,024 cycles plus one for each edge
                                                           without a clearing, within 1,280 in
                                                           every measured alignment and in all
                                                           but 2 of 30,000 modelled chains
=====================================  ==================  ======================================

The drop holds a word until its partition fills, its next clearing nears or
its pass ends, so a held entry's delete comes about one pass after its
clearing rather than about the window after it. The most holds while every
pass ends within 1,280 cycles. The Design Plan's model of the issue rules
(section 12.5) gives waits of up to 1,322 cycles in its table and up to
1,428 cycles in its chains of passes. Back-pressure at the notify port adds to every
figure, as in the base. Stopping the sweep adds nothing, because a waiting
word is then reread at its due edge. The figures are derived in section
12.6 of the Design Plan, and the pass lengths in section 12.5. Release 1.1
issued a due reread ahead of the clearing; its delete delay was about the
window for most words, and some alignments made its passes longer than
1,280 cycles (up to 1,332 measured in test=confirm_late).

9.5 Partition sweep port
------------------------

The drop's partition takes sweep code 3, a clearing read whose expiries it
holds, and an owned code 2 command confirms its oldest waiting word. The top
issues every clearing with code 3 while the window is not 0 and with code 1
while it is 0. The base partition takes code 3 as a broken port rule and
ignores it, which is a further reason to keep each top with the partitions
of its revision. The port rules of the drop's partition are given in
section 8.10 of the Interface Specification.
