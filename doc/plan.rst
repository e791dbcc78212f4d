.. ---------------------------------------------------------------------------
.. plan.rst
.. Specification, floorplan and clocking of the aging engine
.. ---------------------------------------------------------------------------

=================
Odiham-AGE Plan
=================

1. Design
=========

Odiham-AGE is the MAC-table aging engine of an eight-pipe switch ASIC, built
in ASAP7 for 1.125 GHz as two hardened levels. Each pipe reports hits on
16-bit entry indices. A sweeper visits every 64-entry word of the 64K-entry
table once a pass, sets hit entries back to full age, decrements the others
and turns entries that reach zero into deletes. The deletes go to all pipes
and to the learn engine, whose learns and refreshes are applied in order with
the sweep. A pass takes 1,024 cycles when deletes do not back up.

The two levels are listed below. Their names, and the names of the clocks,
modes, resets and port prefixes, are fixed, because the sign-off limits use
them.

=============  =============  ==================================  =============  =========================================
Level          Module         Instances                           Planned cells  Macros
=============  =============  ==================================  =============  =========================================
partition      age_partition  8, ``u_partition0`` to                23,000         8 fakeregfile_128x64, 2 fakeram7_64x256
                              ``u_partition7``
top            age_engine     1                                   13,000 own     the 8 partitions
=============  =============  ==================================  =============  =========================================

The ports, registers, latencies and the outcome of each collision are
specified in the Odiham-AGE Interface Specification, which this plan does
not repeat. This plan gives the design behind them, the floorplan, the
clocking and the budgets.

2. Entry mapping
================

The fields of an entry index are given in section 1.2 of the Interface
Specification. Partition p holds the hit bitmap of pipe p for the whole
table, one bit per entry, in eight banks of 128 rows of 64 bits. It also owns
the ages of the 8,192 entries whose bank field is p, as 64 fields of 4 bits
in each row of two 64 x 256 macros. One bitmap row and one age row each hold
exactly one sweep word.

Because the sweeper issues words in order, bank b of each partition is read
once every 8 cycles, each partition owns one word in 8, and each age macro is
read and written once every 16 cycles. These rates set the access schedule
of section 6.

3. Units
========

3.1 Partition
-------------

The partition contains the units listed below.

=================  ===========================================================
Unit               Function
=================  ===========================================================
hit ingress        registers the four hit lanes at the pipe edge and routes
                   each hit to the queue of its bank
bank queue (x8)    HIT_QUEUE_DEPTH (4) entries of a 7-bit row and a 64-bit mask,
                   merging hits to a queued row, with a drop counter and
                   128 overflow flags, one per row
bitmap bank (x8)   ``bitmap_ram`` around fakeregfile_128x64, with masked set
                   writes from the queue and the sweep read and clear
bitmap return      bank select, overflow and queue merge for the two read
                   codes, and the output register toward the spine
age unit           two ``age_ram`` around fakeram7_64x256, the sweep's
                   read-modify-write, the learn queue and the learns'
                   read-modify-writes, bypasses, and the expiry mask
delete relay       two registers from the spine edge to the pipe edge
ring node          partition registers, counter snapshots and the
                   configuration copy
reset and init     synchronizers of both domains, and the clearing of every
                   macro after a main reset
=================  ===========================================================

HIT_QUEUE_DEPTH was planned at 8 and is accepted from 4 to 12. It is set
once, after the first synthesis, to bring the partition nearest 23,000 cells.
The first synthesis gave 46,093 cells at depth 8 and 32,186 at depth 4, each
step of depth costing about 3,500 cells, so the depth is 4. The partition is
still about 40% above its planned size, so its outline is sized from the
netlist at depth 4 rather than from the estimate of the plan. The workload's drop
count at that depth is recorded with the synthesis run.

3.2 Top
-------

The top contains the units listed below, besides the eight partitions.

=================  ===========================================================
Unit               Function
=================  ===========================================================
sweep sequencer    the ordering point, which issues one word a cycle, merges
                   learns and refreshes into the command stream, keeps the
                   partitions' credits and measures the pass
column node (x4)   spine register under each column, holding the OR of the
                   north and south partitions' bitmap words
merge              OR of the four column registers, driven to every partition
delete queue       16 entries of word and 64-bit mask, emptied one delete a
                   cycle by find-first-set
learn filter       cancels deletes of entries learned after their sweep
learn and notify   learn FIFO of 4 entries and the notify register
broadcast          delete register that drives every partition's delete input
ring node          top registers, counter snapshots and configuration copy
reset and init     synchronizers of both domains and the INIT_CYCLES wait
=================  ===========================================================

3.3 Wrappers
------------

SRAMs, clock gates and synchronizers stand behind the wrappers listed below.
The project has its own behavioral models of both macros, because the kit
ships none that match their pins. Both models start at X.

============  ===============================  ==========================================
Wrapper       Contents                         Note
============  ===============================  ==========================================
bitmap_ram    fakeregfile_128x64               1 read and 1 masked write port
age_ram       fakeram7_64x256                  1 port, full 256-bit write
clock_gate    ICGx1_ASAP7_75t_R                test enable driven by scan_en
sync_cell     two flops                        no reset, also used for the resets
============  ===============================  ==========================================

4. Sweep pipeline
=================

4.1 Stages
----------

The sweep of word w takes the stages listed below. Edge En starts cycle Cn,
as in section 1.1 of the Interface Specification.

=====  ======================================  ==========================================  ==========================================
Edge   Top                                     Every partition                             Owner
=====  ======================================  ==========================================  ==========================================
E0     sequencer registers w and drives it
E1                                             registers the command                       registers the age address
E2                                             reads row w[9:3] of bank w[2:0]             reads row w[9:4] of age macro w[3]
E3                                             registers the bitmap word, clears the row   registers the age word
E4     column node c registers the OR of
       partitions c and c+4
C4     merge ORs the four column registers
E5                                                                                         registers the merged word
E6                                                                                         registers the new age word and expiry mask
E7                                                                                         writes the age word back, registers
                                                                                           expiry_valid and expiry_mask
E8     sequencer registers the expiry mask
E9     a non-zero mask enters the delete
       queue
E10    first delete loaded into the notify
       register
=====  ======================================  ==========================================  ==========================================

4.2 Round trip
--------------

The round trip from issue at E0 to the expiry mask at E8 is 8 cycles and may
not exceed 12. A spine register may be added on a path that placed timing
cannot close, up to that bound. Each such register moves the merged word and
the expiry mask by one edge at the partition's ports, so the Interface
Specification and the window of the learn filter (section 5.3) move with it.

4.3 Issue and delete back-pressure
----------------------------------

The sequencer issues a word only while the free entries of the delete queue are
at least the words in flight plus one. At most 8 words are in flight, and
each can need one entry, so the queue never overflows. Only non-zero masks
take an entry, and an entry is freed in the cycle of its last delete, so a
pass with sparse expiries is not slowed. When one word in four holds two
expiries, the head of the queue spends two cycles on each of those words, which
the 16 entries absorb, and the pass stays at 1,024 cycles.

5. Ordering
===========

5.1 Command stream
------------------

Sweep words and learns are ordered at the sequencer. A learn or refresh
dispatched in the same cycle as a word is ordered after it. Each partition
receives the stream with the same latency and keeps its order. The rules
below hold in each partition and at the top, and their outcomes at the
ports are given in section 6 of the Interface Specification.

1. The owner keeps at most one read-modify-write open on an age row. From the
   sweep's read at E2 to its write-back at E7, every learn and refresh of
   that row is merged into the write-back in stream order and makes no access
   of its own.
2. A learn or refresh of that row that is ordered before the word, but whose
   own write has not been captured by E1, is applied ahead of the sweep
   update. This covers a command still in the learn queue and one that has
   been read but not written, whose pending write is cancelled.
3. A learn or refresh registered at E1 to E6 is applied after the sweep
   update. The one registered at E6 reaches the write data through a bypass.
   No learn starts a read of a row that is open.
4. A learn or refresh of any other row reads at an edge t that the sweep does
   not use and writes at t+2 or later. Two read-modify-writes of one row never
   overlap.
5. A hit and a clear of the same bitmap row never lose the hit. The hit lands
   either before the read or in the clear write, or it stays queued and lands
   after the clear.

Learn and refresh commute, so any sequence of them on one field reduces to
nothing, a refresh or a learn. The pre-ops, the post-ops and the E6 bypass
therefore each hold two flags per field, 128 per age word. Rule 3's guard
does not act, because a learn of the swept row that is queued at E1 becomes a
pre-op and one registered at E1 to E6 a post-op, so it stands as an
assertion rather than as logic. A learn whose read starts at E1 is decided
from registered state and cannot see the sweep, so its read is wasted and it
becomes a pre-op with its write cancelled. The E6 bypass is required by the
specification rather than for correctness, because queuing that learn for a
read after the write-back gives the same ages.

5.2 Learn credits
-----------------

Each partition holds learns in a queue of 4 entries. The sequencer starts
with 4 credits per partition after a main reset and spends one per
dispatched command. A partition owes a credit when a command leaves its
queue: at its read, at its merge into a sweep as a pre-op at E1, or at its
registration as a post-op from E1 to E6. Up to four credits can fall due at
one edge, so the partition counts the credits it owes and returns them as
one pulse per cycle. A burst
of learns to one partition is therefore held back at learn_ready, and the
commands behind it wait, so learns are applied in the order they were
accepted.

5.3 Learn filter
----------------

A delete of entry e that comes from word w is cancelled when a learn of e is
accepted at or before the edge that would load the delete into the notify
register, and is dispatched at or after the issue of w. The filter works in
four places:

1. the arriving expiry mask is masked with the learns still in the learn
   FIFO,
2. it is masked with the learns dispatched in the last 8 cycles, which
   reach from the issue of w to the arrival of its mask,
3. each accepted learn clears its bit in each delete-queue entry and every
   stage up to the notify register, including the entry that the arriving
   mask is written to at the same edge,
4. a learn accepted at the edge that would load its entry's delete into the
   notify register suppresses that load, by a compare of the learn port's
   inputs with the delete about to be loaded.

The window of the second place must cover exactly the dispatch edges from
the issue of w to the edge before its mask arrives. One edge short loses a
learn dispatched with the word. One edge long cancels a real expiry when
FULL_AGE is 1, because a learn dispatched just before the word is applied
ahead of the sweep. The window is therefore derived from the same parameter
as the round trip and grows with any spine register added to it.

The fourth place puts a 16-bit compare behind the learn port's 445 ps input
budget in front of the notify register's load enable. Without it, a learn
accepted at the load edge is not matched. The learn engine sent that learn
before it could see the delete, so it would take the delete as the later of
the two and drop an entry that the owner keeps live.

A refresh cancels nothing, because it finds an age of 0.

5.4 Reservation
---------------

A word is in flight from its issue until its expiry mask is written into the
delete queue, so an arrival register in front of the queue counts as in
flight. The reservation of section 4.3 needs its extra entry, because
without it the queue overflows when all words in flight return a mask. A
queue entry that the filter has emptied keeps its place until it reaches the
head, where it is dropped in one cycle without a load.

6. Memories
===========

6.1 Access schedule
-------------------

The macros of each partition are used as listed below.

==================  ======================  =============================================
Macro               Ports                   Use per cycle
==================  ======================  =============================================
fakeregfile_128x64  1 read, 1 masked write  read: the sweep, once in 8 cycles.
                                            write: queue drains, and the clear once in 8
fakeram7_64x256     1 read or write         sweep read at E2 and write at E7, once in
                                            16 cycles, learns on the other edges
==================  ======================  =============================================

The write port of a bank drains one queue entry per cycle, lowest entry
first, except at the read edge E2 and the clear edge E3 of its sweep. The
pause keeps the row compare off the path to the write pins. A bank thus
drains up to 6 entries in 8 cycles, while four hits a cycle spread
over eight banks bring half a hit per bank per cycle before merging. Four
hits a cycle to new rows of one bank fill a queue of depth 4 in one or two
cycles, which is the overflow case of section 6.5 of the Interface
Specification.

Each age macro gives 14 of every 16 edges to learns. A learn takes two
accesses, so one macro sustains a learn every 2.3 cycles, and the credits
keep a burst within the queue.

6.2 Initialization
------------------

After a main reset each partition writes 0 to row 0 to 127 of each bank and
to row 0 to 63 of both age macros, all macros in parallel, in 128 cycles. The
age macros are done after 64 of them. Hits are ignored until the clearing
ends, so the table is empty and no expiry can come from an old value, and
the X contents of the models do not reach an output.

6.3 Timing views
----------------

Both macros have only typical timing views. Their cells take a 10% derate,
twice that of the standard cells, and each figure that rests on them is
marked as an estimate.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are listed below.

==========  ========================  ============  ==========================
Clock       Period                    Relation      Domain
==========  ========================  ============  ==========================
clk         888.9 ps (1.125 GHz),     main          everything but the ring
            888.8 ps in constraints
clk_ring    5.0 ns (200 MHz)          asynchronous  ring nodes and their
                                                    registers
==========  ========================  ============  ==========================

The configuration (CONTROL, FULL_AGE) is held in the ring domain and copied
to the main domain every second ring cycle, as held data qualified by a
synchronized toggle. The held data is stable for two ring cycles, far longer
than the three main cycles that the toggle takes to cross. Counters cross
the other way as snapshots taken on a synchronized request and acknowledged
by a synchronized toggle, one loop after another without pause. The main
domain's busy state crosses into the ring domain through a ``sync_cell``.
Each crossing is bounded in the constraints to one main clock period.

7.2 Resets
----------

Each level has one ``sync_cell`` per reset, in the reset's own clock domain.
ASAP7's scan flops have no asynchronous reset, so all logic resets
synchronously from the output of the synchronizer, and a reset acts only while
its clock runs. In shift mode the synchronized resets are held inactive.

A main reset clears all registers of the main domain and starts the
clearing of the macros. The ring registers keep their values, and the main
domain's copy of the configuration is taken again from the ring within three
ring cycles. A ring reset returns the ring registers to their defaults and
empties the ring nodes, and the main domain takes the defaults within three
ring cycles while it keeps running. The snapshot crossing needs nothing from
either reset. After a reset on one side, the two toggles differ at most once,
which starts one more loop. Section 5 of the Interface Specification gives
the behaviour at the ports.

7.3 Minimum reset lengths
-------------------------

A reset must be seen by each register at two edges in a row. At the first
edge the asserted reset opens each clock gate, whose latch passes the enable
in the low phase before the next edge. At the second edge the registers
behind the gates take their reset values. The output pulse of the synchronizer
has the length of the input pulse, less one edge at each end where the input
changes inside the first stage's setup or hold window. The arithmetic for
both resets is shown below.

================================  ===========  ==================
Term                              clk edges    clk_ring edges
================================  ===========  ==================
edges the reset must cover        2            2
edge lost where the input falls   1            1
edge lost where the input rises   1            1
minimum low time                  4 cycles     4 cycles
                                  (3.6 ns)     (20 ns)
================================  ===========  ==================

The pipelines need no extra time, because each pipeline register resets at
once and none has to drain. No handshake between the clocks needs the other
clock during the reset, so neither reset has to last for cycles of the other
clock.

7.4 Initialization length
-------------------------

The top waits INIT_CYCLES = 136 cycles after its own release R before
learn_ready rises, and issues word 0 at R+137. A partition's release can
follow the top's by one edge, and its last clearing write is then captured at
R+129. Word 0 reads its bank at R+139 and the first learn reaches a partition
at R+139, ten edges after the last clearing write, so the first sweep and
the first learn always find cleared macros.

7.5 Modes
---------

The modes are listed below.

=====  =======  =========  ===============================================
Mode   scan_en  test_mode  Clocks
=====  =======  =========  ===============================================
func   0        0          clk 888.8 ps, clk_ring 5.0 ns
shift  1        1          both at 10 ns
=====  =======  =========  ===============================================

8. Scan
=======

Each flop is a scan flop, and each clock gate is a ``clock_gate`` whose
test enable is scan_en. Each chain stays in one clock domain, and none ends
on the first stage of a synchronizer. Chains are stitched by location after
the first global placement, so scan_out is 0 in the RTL. The chains of each
level are listed below.

=========  ======  ========  ====================================================
Level      Chain   Clock     Contents
=========  ======  ========  ====================================================
partition  0 to 7  clk       the partition's main-domain flops, in eight chains
                             of equal length
partition  8       clk_ring  the ring node and its registers
top        k, 0-7  clk       chain k of P0 to P7 in turn
top        8       clk_ring  chain 8 of every partition, then the top's 126 ring
                             flops
top        9       clk       the top's own 2,208 clk flops
=========  ======  ========  ====================================================

At depth 4 a partition holds 4,722 flops, of which the bank queues take
2,304 (8 banks, 4 entries, 72 bits) and the overflow flags 1,024. A main
chain then holds about 580 flops, and a top chain of eight partition chains
about 4,700, which shifts in 47 us at 100 MHz. The top's own clk flops are
shorter than that as one chain, so they form chain 9 and leave chains 0 to 7
to the partitions.

9. Floorplan
============

9.1 Partition
-------------

Utilization is standard-cell area, taps included and fill excluded, over core
area less macro area. The ten macros are listed below.

==================  =====  ===============  ==========  =================
Macro               Count  Size (um)        Area (um2)  Pins
==================  =====  ===============  ==========  =================
fakeregfile_128x64  8      8.36 x 33.6      2,247       left edge, M4
fakeram7_64x256     2      33.25 x 46.8     3,112       left edge, M4
total                                       5,359
==================  =====  ===============  ==========  =================

The process is FinFET, so each macro is placed R0, R180, MX or MY, and none
is turned. A macro whose pins must face east is placed MY.

The outline is sized from the placed netlist at depth 4. The area arithmetic
is shown below.

======================================================  ==========
Item                                                    Area (um2)
======================================================  ==========
cells after synthesis, flops included                   3,431
swap of 4,722 flops to scan flops, 0.073 um2 each       345
taps and end caps                                       71
buffers added by placement and repair                   605
placed cells and taps, as measured                      4,452
macros                                                  5,359
core needed at 52% (5,359 + 4,452 / 0.52)               13,921
core chosen, 152.928 x 90.45 (2,832 sites, 335 rows)    13,832
======================================================  ==========

The core is 1.69:1, and the placed design fills 52.5% of it. The macros take
39% of the core. A strip of 0.432 um keeps the rails off each die edge, and
the pins of the long edges sit outside the core, in strips of 2.16 um on the
inner edge and 1.08 um on the outer edge, clear of the M5 straps. The die is
153.792 x 93.69 um, 89 steps of the top's 1.728 um grid wide. The final
drop's 8% more cells brings the placed design to about 57%, slightly above
the specification's 56%.

The arrangement follows the data flow. The two age macros sit side by side at
the middle of the inner edge, the west one MY and the east one R0, so that
their pins face an age channel of 26 um, which holds the age unit. Banks 2 to
5 form a row along the outer edge above them, with banks 3 (MY) and 4 (R0)
facing a centre channel of 58 um. Banks 0 and 1 are stacked at the west end
(MY) and banks 6 and 7 at the east end (R0). Each bank's pins face the region
that holds its queue, and a street of about 8 um between the age macros and
the bank row joins all regions. Each macro has a halo of 1 um, and each origin
lies on the site grid in x and on a 2.16 um grid in y, where the rows meet the
M4 tracks of the macro pins. A bank whose pin column a vertical M3 or M5 track
crosses is moved west one site at a time until none does, because vias on such
a track break the end-of-line spacing to the bank's M4 supply stripes. Banks 2
to 5 move by one to four sites. The regions and their density after the first
placement are listed below.

=============  ======================================  ==================
Region         Contents                                Density placed
=============  ======================================  ==================
west           queues 0 to 2                           59.3%
centre         queues 3 and 4, hit ingress, bitmap     56.1%
               return, delete relay
age channel    age unit                                59.9%
east           queues 5 to 7                           55.0%
=============  ======================================  ==================

The pipe pins (85) sit on the outer edge over the centre channel. The spine
pins (304) sit on the inner edge on M5, whose vertical tracks have a 48 nm
pitch, from west to east in three groups: ring, scan chains 8 and 0 to 3,
merged and learn pins before the west region, sweep, clock, main reset and
bitmap pins at the mouth of the age channel, and expiry, delete, scan chains
4 to 7, scan_en and test_mode before the east region. The middle group holds
81 pins on about 24 um, one pin every six tracks, and 146 pins, one every
three tracks, once the merged pins join it (section 11.3).

9.2 Top
-------

The top holds two rows of four partitions with the spine between them. The
north row P0 to P3 is placed R0 from west to east. The south row P4 to P7 is
placed MX, so that P(k) and P(k+4) share a column and both spine edges face
the spine. Partitions stand on multiples of 1.728 um in x, the common
multiple of the site and of the M3, M5 and M7 pitches, so that their pins stay
on the top's tracks. Columns start every 160.704 um, which leaves plain
channels of 6.9 um that hold no rows. The spine is 30.24 um (112 rows) tall,
and with margins of about 4 um the die is 646.272 x 225.72 um.

The height of the spine is set by routing. At its busiest cut, between column 1
and the middle, about 550 signals cross: two column words toward the merge,
the merged word back, the expiry masks of the four western partitions, about
60 command, delete and credit wires and about 40 wires of the west ports.
The spine offers about 1,000 tracks on M4 and M6 after the M6 straps, so the
cut is about half full. After the first placement the top's own logic is
18,762 cells, of which about 7,000 are repair buffers and 772 port buffers,
and fills 10.6% of the rows of the spine.

The column nodes sit in the spine in 30 um boxes under the bitmap pins of
their columns. The sequencer, merge, delete queue, learn filter, notify
register and delete broadcast register sit in a 100 um box at the middle of
the spine, because the notify register and the filter load from the delete
queue in the same cycle. Their west ports have budgets of 445 ps, which
cover the 320 um to the middle. The top's ring node and the reset
synchronizers sit at the west end. Each pipe port stands on the die
edge straight above or below the partition pin that it feeds, and gets a
port buffer in a band of 2.97 um along the edge.

The pins of the top are counted below.

=====  ===============================================  ====
Edge   Ports                                            Pins
=====  ===============================================  ====
north  pipes 0 to 3, 85 each                            340
south  pipes 4 to 7, 85 each                            340
west   clocks, resets, learn, notify, ring, scan        97
=====  ===============================================  ====

9.3 Frozen outline
------------------

The RTL of the base revision is frozen at commit c562967, the last change
to ``rtl/``. Later changes need a reason from a report, a review or a failing
test, and the final drop is built inside the outline below, with the pins,
macro placements and power grid unchanged. Utilization is that of section
9.1, measured after placement of the base netlist.

==============  ======================  ======================  ===========
Level           Die (um)                Core (um)               Utilization
==============  ======================  ======================  ===========
age_partition   153.792 x 93.69         152.928 x 90.45         52.5%
age_engine      646.272 x 225.72        646.272 x 225.72        not used
==============  ======================  ======================  ===========

The top has no rows outside the spine and its channels, so its size follows
from the partitions, the 30.24 um spine and the margins of section 9.2 and
not from a utilization.

10. Power
=========

Partitions route on M1 to M6, with supply straps on M5 and M6 and supply pins
on M6. A grid of M5 straps over the macros' horizontal M4 supply stripes
joins each macro. The top routes on M1 to M7 and joins each partition from
M7 straps. The chip's M8 grid drops onto the top's M7 straps at the feed
points given in the Odiham-AGE Integration Notes.

The IR-drop limit of 3% per rail is shared between the levels, because their
drops add. A partition may drop 1.0% from its M6 pins to its cells, and the
top 2.0% from its feed points to the partitions' pins. For the analysis every
fakeregfile_128x64 draws 1.5 mW and each fakeram7_64x256 2.5 mW, which is
17 mW of macros in each partition. The standard cells' power comes from the
workload run's activity. At the top each partition counts with the power of
its own run.

11. Timing budgets
==================

11.1 Clock budget
-----------------

At the slow corner the period of 888.8 ps less 27 ps of setup uncertainty and
a 5% late derate (44 ps) leaves about 815 ps for clock to output, logic, wire
and setup. Placed timing must be within 5% of the period (-44 ps) before the
first full pass of the flow.

11.2 Spine wires
----------------

Wire delay is estimated from the extraction settings of the kit and the slow
Liberty. M5 has 19.3 ohm and 0.172 fF per um, and M6 11.9 ohm and 0.176 fF
per um. A strong buffer (BUFx12f) every 150 to 200 um gives about 51 ps per
100 um on M5 and 45 ps on M6. With the 5% derate and some detour, the budgets
take 55 ps per 100 um.

The spine paths are listed below with their longest wire, taken from the
column positions of section 9.2 and the pin groups of section 9.1. The die's
middle lies at x = 323 um, and a partition's west pin group, age channel
mouth and east pin group lie about 20, 77 and 135 um from its west edge. Each
path runs from a register at one level to a register at the other.

==========================  =========  ===================================================
Path                        Wire (um)  Route
==========================  =========  ===================================================
sweep commands              260        middle to the age channel mouth of P0
learn commands, credits     315        middle to and from the west group of P0
expiry masks                320        east group of P3 to the middle
delete broadcast            320        middle to the east group of P3
bitmap word                 35         age channel mouth to its column node
merged word                 560        column node 3 to the middle, then to the west
                                       group of P0
==========================  =========  ===================================================

11.3 Partition port budgets
---------------------------

The time used outside the partition is the top register's clock to output
(55 ps), the wire at 55 ps per 100 um, an OR of four where the path has one
(40 ps), 20 ps for fan-out and 30 ps for skew between the levels. For
outputs it is the wire, the top register's setup (25 ps) and the skew. The
budgets below give that time a margin and are written as shares of 888.8 ps.

==================================  ====  ============  ===========  ============
Ports                               Dir   Outside (ps)  Budget (ps)  Share
==================================  ====  ============  ===========  ============
hit_valid, hit_index                in    pipe          320          36%
del_valid, del_index                out   pipe          355          40%
sweep_* inputs                      in    248           355          40%
learn_* inputs                      in    278           355          40%
delete_valid, delete_index          in    281           355          40%
merged_valid, merged_data           in    420           444          50%
bitmap_valid, bitmap_data           out   74            355          40%
expiry_*, learn_credit              out   231           355          40%
ring_*, scan chain 8                both  ring          2,000        40% of 5 ns
scan chains 0 to 7                  both  idle          355          40%
==================================  ====  ============  ===========  ============

The merged word crosses from the eastern column to the western partition and
is the only spine path that needs half the period. Its budget holds only if
the merged pins sit at the mouth of the age channel, where the age unit takes
them, which makes the longest wire 500 um and the outside time 420 ps. In
the west pin group they add 60 um and need 453 ps, which is over the budget.
The first layout of the partition still has the merged pins in the west
group and a budget of 355 ps on them, so the top's timing against the
partition's views decides whether the pins move and the budget rises. The partition keeps at least 390 ps for
its own side of the merged path and more for every other one, which holds a
register at the pin and its wire.

The pipe ports keep the specification's budgets, because they pass straight
through the top. The top's port buffers take 15 to 25 ps of them, which the
partition keeps as slack.

12. Final RTL drop
==================

The drop adds delete confirmation and is rebuilt inside the frozen
outline, pins, macro placements and power grid, against the same targets.
An expired entry is then deleted only if no pipe has hit it within a window
set on the ring (64 cycles at reset, 64 at most). The base reserves the
following for it.

* The sweep code carries a read without clear (code 2), which the base
  partition already performs, including the hits still queued or in the
  ingress register. The owner pairs a merged word with the code it
  registered at E1, so a reread needs no new port.
* The learn kind has a spare code (2).
* The owner holds the waiting expiry masks. The store is sized for the
  window's maximum of 64 cycles plus a round trip of up to 12. A partition
  owns at most one word in 8, so it holds 10 masks, which fit in the drop's
  8% of cells. A reread that waits past its window holds back the words
  that would need more. The top keeps only word numbers and due cycles,
  within its 2,000 cells.
* The partition is sized at 52% for the drop's 8%.

Rereads take sweep slots. A pass must end within 1,280 cycles when at most a
quarter of words hold expiries, which allows 256 rereads in the pass. This
must hold also when the expiring words lie at the end of one pass and the
start of the next, so rereads may wait past their window.

13. Changes from the second review
==================================

The second review of the plan changed the design as listed below. The
reasons are kept in the Odiham-AGE Design Review.

1. The age macros are no longer turned, because FinFET macros may only be
   placed R0, R180, MX or MY. The partition floorplan is redrawn.
2. The overflow flag is kept per bank row (1,024 per partition) instead of
   per bank. A drop then keeps only its own word alive for one sweep.
3. The read without clear also returns the row's flag, its queued hits and
   its hits in the ingress register.
4. The confirmation window of the drop gets a maximum of 64 cycles, and the
   mask store is sized for it.
5. The IR drop of the partitions at the top is taken from their own runs,
   which is the sign-off command's default. This is to be confirmed in the
   top's IR report.
6. The partition receives sweep_owner, and learn commands go only to their
   owner.

14. Model checking
==================

14.1 Models
-----------

The ordering protocol and the owner's age pipeline are checked in Murphi by
``make model``, one clock edge per rule, before the age unit's RTL is relied
on. The message model covers sweep words, merged words, expiries, the delete
queue, the notify port, learns and refreshes, and takes any message that a
state does not expect as an error. It checks that no live entry is deleted,
that a loaded delete is never withdrawn, that the delete queue never
overflows and that the protocol cannot deadlock while notify_ready stalls.
The pipeline model follows the owner cycle by cycle with the single-port
macro, the learn queue, the credits and only the stalls and bypasses of
section 5.1. It checks that at most one read-modify-write is open on a row,
that no two accesses meet on the port, and that each row ends with the ages
that the stream order gives. The runs are listed below.

=============  ======  =========  ========
Model          Result  States     Time
=============  ======  =========  ========
message order  pass    313,831    70 s
age pipeline   pass    977,832    32 s
=============  ======  =========  ========

Each model was also run with a fault seeded on purpose, and all faults were
caught. The message model caught a filter without its first or second place,
a window one edge short or long, a learn at the arrival edge left unmatched,
a reservation without its extra entry, a filter that also cleared the notify
register, and the filter as first written, which left a learn at the load
edge unmatched. The pipeline model caught an open learn not handed to the
sweep, the E6 learn dropped, a learn write left on E2 or E7, and a learn
registered at E1 taken as a pre-op.

14.2 Findings
-------------

The first wording of the filter cancelled a delete only for a learn accepted
before the load edge. The message model found the learn accepted at the load
edge itself, which the learn engine takes as earlier than the delete, and
the fourth place of section 5.3 was added for it. The models also fixed the
window of the second place to the round trip, the reach of the filter to the
arriving mask, the count of the arrival register as in flight, the owed
credit counter of section 5.2 and the two flags per field of section 5.1.
They showed that rule 3's guard and the E6 bypass are not needed for
correctness. Each counterexample is kept as a directed case for the
testbenches (cases N1 to N6 for delete and learn order, A1 to A5 for the
merge of learns into the sweep).

The models took these decisions, which the design follows. The owner's
expiry is masked by the first two places as it arrives, and a fully
cancelled queue entry is dropped at the head in one cycle. The learn engine
treats a learn as making its entry live, and a notify transfer as removing
it unless a learn of that entry was accepted while notify presented it. The
owner's port gives the sweep read at E2 and write at E7 first place, then a due
learn write, then a new learn read, with one learn read-modify-write open per
macro. A credit falls due when a command leaves the learn queue.

14.3 What the models leave out
------------------------------

The message model runs with a round trip and window of 3 edges instead of 8,
a delete queue of 2 entries instead of 16, a learn FIFO and owner credits of
2 instead of 4, FULL_AGE of 1 and one tracked word of 2 entries. All other
words carry an empty mask or one untracked delete. Larger runs also passed
but take longer than five minutes and are not part of ``make model``:
FULL_AGE 2 (473,523 states, 117 s), round trip and window 4 (1,336,856
states, 346 s), and learn FIFO and credits 3 (1,244,433 states, 327 s). The
owner's pipeline is reduced in it to its stream-order result, which the
pipeline model proves. It has no learns to other partitions, one hit flag
per entry and sweep, no CONTROL stall beyond a cycle without issue, and no
reset, initialization, ring or pipes. The tracked word may be issued again
as soon as its expiry is back, which only adds behaviour.

The pipeline model has one macro, one tracked row of 2 fields, ages 0 to 3
and FULL_AGE 3 (FULL_AGE 1 and 2 also pass, with 244,708 and 550,343
states). Other rows are kept only for their use of the port, sweeps of the
macro are at least 16 edges apart, and the merged word is one hit flag per
field chosen at E1. It has no bitmap side, initialization, reset, second
macro or final-drop features.
