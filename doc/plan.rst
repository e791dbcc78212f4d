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

3.4 Size
--------

The partition's cells at HIT_QUEUE_DEPTH 4 are counted by unit below,
after synthesis and then as the layout adds to them. Synthesis flattens the
partition, so a logic cell is counted with the unit that holds most of the
registers of its fan-in and fan-out cones. The estimate gave only the
total.

=====================  =======  ========  ==========  ==============================================
Unit                   Planned  Measured  Area (um2)  Cause
=====================  =======  ========  ==========  ==============================================
hit ingress                     621       57.7        lane registers and routing to the banks
bank queues (x8)                15,409    1,788.4     2,048 mask bits, each with the merge of four
                                                      lanes and the drain
overflow flags                  8,755     927.4       1,024 flags, per row since the second review,
                                                      with set and clear decodes, the 1,024-way
                                                      lookup and the OR of all flags
bitmap return                   1,152     114.5       bank select and queue merge of 64-bit words
age unit                        5,326     624.6       256-bit age datapath, 128 pre-op and 128
                                                      post-op flags, the E6 bypass, learn queue
delete relay                    69        11.5
sweep control                   105       12.7        command registers
ring node                       386       61.6        ring node, registers, snapshot and
                                                      configuration copy
counters                        312       45.8
reset and init                  66        7.7         init and the three synchronizers
tie cells                       9         0.4         scan_out, 0 in the RTL
synthesis, macros out  23,000   32,210    3,652.4     overflow flags, 40% above the estimate
scan flops                      4,795     +355.8      swapped in place, counted above
taps and end caps               2,186     63.7
port buffers                    384       24.9
repair buffers                  5,713     397.0       slew, load and setup repair
scan output buffers             9         0.7
first placement                 40,387    4,514.0
clock tree                      655       141.8       buffers and clock gate clones
hold buffers                    1,381     82.2
final layout                    42,333    4,768.1
=====================  =======  ========  ==========  ==============================================

The top's own cells are counted by unit below. Synthesis keeps the border
of every unit of the top, so each cell carries the name of its unit.

=====================  =======  ========  ==========  ==============================================
Unit                   Planned  Measured  Area (um2)  Cause
=====================  =======  ========  ==========  ==============================================
sweep sequencer                 498       58.5
column nodes (x4)               776       109.6       64-bit column registers
merge                           114       14.1
delete queue                    6,424     839.9       16 entries of word and 64-bit mask (1,360
                                                      flops), find-first-set
learn filter                    1,574     163.2       history of 8 dispatched learns and its masks
learn and notify                609       73.2        learn FIFO and notify register
broadcast                       52        7.7
ring node                       553       84.0        ring registers and counter snapshot
counters                        281       34.8
reset and init                  56        6.8
tie cells                       2         0.1
synthesis              13,000   10,939    1,392.0     16% below the estimate, with kept borders
taps and end caps               1,902     55.5
port buffers                    764       59.4
repair buffers                  4,280     371.3
partition pin ties              15        0.7
first placement                 17,977    2,071.7
clock tree                      702       111.3
hold buffers                    2,130     143.4
final layout                    22,082    2,479.1
=====================  =======  ========  ==========  ==============================================

The partition ends 40% above its estimate, because the estimate did not
hold per-row overflow flags. Without their 8,755 cells the partition is
23,465 cells, within 2% of it. The depth stays at 4, since each step adds
about 3,500 cells, and the outline is sized from the placed netlist as
section 9.1 shows. Repair resizes, merges and removes some cells of the
units, so the layout rows of either table do not add up exactly. The
tables were taken on the base before the partition grew to its outline of
section 9.1, whose placement holds 4,504 um2. The top is 2,061 cells below
its estimate. The final drop adds about 4,950 cells to it after synthesis
(15,935 against 10,987), well above the 2,000 that the specification
expected, as section 12.9 records. About 1,100 of them are the registers of
the issue choice (section 12.5) and the learn FIFO's entries loaded by
enable, which closed the drop's timing.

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
take an entry, and an entry is freed in the cycle in which its last delete
is loaded into the notify register (section 5.4), so a pass with sparse
expiries is not slowed. When one word in four holds two expiries, the head
of the queue spends two cycles on each of those words, which the 16 entries
absorb, and the pass stays at 1,024 cycles.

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

A word is in flight from its issue at E0 until the sequencer registers its
expiry mask at E8. From E8 to E9 the mask stands in an arrival register in
front of the queue, and takes an entry when it is not 0 as it arrives,
before the learn filter cancels bits of it. From E9 it keeps an entry only
when the filter leaves it non-zero. The reservation of section 4.3 needs its
extra entry, because without it the queue overflows when all words in flight
return a mask.

An entry is freed in the cycle in which its last delete is loaded into the
notify register. The queue hands its deletes on in order to two staging
registers in front of the notify register whenever the second of them is
empty, which keeps the late notify_ready off the queue's control. An entry
whose deletes not yet handed on are all cancelled by the filter is freed in
that cycle or the next, even while its handed-on deletes still wait, and so
is an entry whose last handed-on delete a learn cancels. An entry that the
filter empties behind the head keeps its place until every delete ahead of
it has been handed on, and is then dropped at the head without a load, one
such entry a cycle.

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

The configuration (CONTROL, FULL_AGE) is held in the ring domain and sent
to the main domain again in every ring cycle, as held data qualified by a
toggle that flips with each send and is synchronized on ``clk``. The main
side loads the held data at the third ``clk`` edge after the toggle changes,
behind the two synchronizer stages and the edge detector, or at the fourth
when the change comes too late for the first stage. The held data is
therefore stable long enough only while four ``clk`` periods are shorter
than one ``clk_ring`` period. That leaves about 1.4 ns of margin at 888.9 ps
and 5 ns, and none below 800 MHz, so ``clk`` must run faster than four
times ``clk_ring``. Counters cross the other way as snapshots taken on a
synchronized request and acknowledged by a synchronized toggle, one loop
after another without pause. The main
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
the first global placement. In the RTL, scan_out[8:0] of both levels is 0
and scan_out[9] of the top follows scan_in[9]. The chains of each level are
listed below.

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
cells after synthesis, flops included                   3,647
swap of 4,795 flops to scan flops, 0.075 um2 each       362
taps and end caps                                       64
port and repair buffers, and sizing by placement        431
placed cells and taps, as measured                      4,504
macros                                                  5,359
core needed at 52% (5,359 + 4,504 / 0.52)               14,021
core chosen, 152.928 x 91.26 (2,832 sites, 338 rows)    13,956
======================================================  ==========

The specification bounds the die at 14,460 to 14,540 um2, which puts the
base between about 51.7% and 52.2% at the 4,452 um2 first measured. The
netlist has since grown to 4,504 um2, so the core is made as tall as the
band allows. The core is 1.68:1, and the placed design fills 52.4% of it
(the floorplan check of run ``partition_close_7``). The macros take 38% of
the core. A strip of 0.432 um keeps the rails off each die edge, and the
pins of the long edges sit outside the core, in strips of 2.16 um on the
inner edge and 1.08 um on the outer edge, clear of the M5 straps. The die is
153.792 x 94.5 um (14,533 um2), 89 steps of the top's 1.728 um grid wide.
The bank row is snapped down from the core's top edge to the 2.16 um step,
so the three rows added to the first outline of 335 rows lie above it and
every macro, strap and spine pin kept its place. The final drop's cells
are estimated in section 12.9.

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
channels of 6.9 um that hold no rows. The spine is 31.32 um (116 rows) tall.
A south margin of 2.16 um puts both spine edges 60 nm from their first free
M4 track. The north margin is 4.05 um, and the die is 646.272 x 226.53 um
(146,400 um2).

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
port buffer in the band of the margin along the edge.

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

The RTL of the base revision is frozen at commit ad46d32, the last change
to ``rtl/``, which packed two one-bit arrays of the age unit into vectors
so that the sign-off command pairs their registers by name. Later changes need a reason from a report, a review or a failing
test, and the final drop is built inside the outline below, with the pins,
macro placements and power grid unchanged. Utilization is that of section
9.1, measured after placement of the base netlist.

==============  ======================  ======================  ===========
Level           Die (um)                Core (um)               Utilization
==============  ======================  ======================  ===========
age_partition   153.792 x 94.5          152.928 x 91.26         52.4%
age_engine      646.272 x 226.53        646.272 x 226.53        not used
==============  ======================  ======================  ===========

The top has no rows outside the spine and its channels, so its size follows
from the partitions, the 31.32 um spine and the margins of section 9.2 and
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
17 mW of macros in each partition. The kit's views of both macros carry
internal power and leakage of their own, so the power and IR runs read
copies of their typical views without it, and each macro draws exactly its
figure. The standard cells' power comes from the workload run's activity.
At the top each partition counts with the power of its own run.

The power and the static drops so analysed in run signoff_full_7 are
listed below.

===============  =========  =============  ================  =====
Level            Power      Of it, macros  Drop, VDD / VSS   Share
===============  =========  =============  ================  =====
age_partition    27.1 mW    17.0 mW        0.65% / 0.73%     1.0%
age_engine       222.5 mW   136.1 mW       1.52% / 1.57%     2.0%
===============  =========  =============  ================  =====

In the final drop a partition draws 27.7 mW and drops 0.61% (VDD) and
0.64% (VSS), and the top draws 228.3 mW and drops 1.55% and 1.60%.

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

The drop adds delete confirmation. It is rebuilt inside the frozen outline,
pins, macro placements and power grid, against the same targets, and it adds
no port. An entry that expires is no longer deleted at once. Its word waits
for the confirmation window, is then read again from all eight partitions
without clearing, and each expired entry that was hit in the meantime is set
back to FULL instead of deleted. The ports, registers and cycle rules of the
drop are specified in section 8 of the Interface Specification. This section
gives the design behind them, the sizes and the pass arithmetic.

The base reserves the read without clear (sweep code 2), which returns the
row with its queued and ingress hits and its overflow flag, and the owner's
pairing of a merged word with the code that it registered at E1. The drop
also takes sweep code 3, which the base leaves reserved, as a clearing read
whose expiries are held. The spare learn kind is not needed and stays spare.

12.1 Operation
--------------

With confirmation on, every sweep word is issued as a code 3 command. The
owner updates the ages exactly as for code 1, so an expiring entry goes from
1 to 0, but it keeps the non-zero expiry mask in a held slot instead of
turning it into deletes. The mask still returns at E7, and the top enters the
word in its reread list with a due edge. From that edge on, the sequencer may
issue the word again as a code 2 command, a reread. The owner confirms the
held mask against the merged word in an age read-modify-write of its own.
Held entries that were hit are written back at FULL. Held entries that are
still at age 0 and were not hit form the reread's expiry mask, which takes
the base path through the learn filter, the delete queue and the notify port.
With the window at 0 the sequencer issues code 1, and the engine behaves as
the base revision.

The commands of the drop are listed below.

====  ======================  ======================  ===========================================
Code  Command                 Issued for              Work at the owner
====  ======================  ======================  ===========================================
1     read and clear          sweep, window 0         sweep update, mask to the delete queue
2     read without clear      reread                  confirmation of the held mask
3     read, clear and hold    sweep, window 1 to 64   sweep update, mask held and sent to the top
====  ======================  ======================  ===========================================

A code 2 command reads bank v[2:0] of every partition at E2 and writes
nothing into it. Its bank therefore pauses the drain of its queue at E2
only, and drains at E3, where a clearing would write its clear. A read
still never meets a write of the same row. With every word of partition 0
expiring, bank 0 drains on 6 of every 9 edges, against 6 of every 8 in the
base.

12.2 Confirmation window
------------------------

The window is the top register CONFIRM_WINDOW at address 0x07, which is free
in the top's node. It holds 64 after a ring reset and accepts 0 to 64. The
whole 16-bit data word of a write is checked, and a value above 64 (0x0080
included) is refused with the error bit and changes nothing, like a write of
0 to FULL_AGE. A value of 0 turns confirmation off, and a pass in which no
word waits then takes 1,024 cycles (FIGURE pass_cycles). The register is
kept in the ring domain and copied to the main domain by a third
``config_crossing`` of 7 bits, as CONTROL is. The value is sent again in
every ring cycle behind a toggle, and the main side loads it at most four
``clk`` edges after the toggle changes (section 7.1), so a new value reaches
the main domain within three ring cycles of the write.

Only the sequencer uses the value. It chooses code 3 or code 1 for each
clearing from the value held at the clearing's issue edge, and it sets the
due edge of a word from the value held when the word's mask arrives. A
partition learns the mode from the code of each command, so no partition
holds a copy of the register, and a change reaches every level at a word
boundary.

12.3 Held masks
---------------

Each partition keeps the masks of its waiting words in HELD_SLOTS = 10
slots, used as a FIFO in arrival order. A slot holds the items listed below.

=====  ====  ================================================================
Item   Bits  Use
=====  ====  ================================================================
valid  1     slot in use
row    7     word bits w[9:3], which give age macro w[3] and age row w[9:4]
mask   64    expiry mask of the code 3 command
=====  ====  ================================================================

The store is 720 flops. A slot is written at E7 of a code 3 command whose
mask is non-zero and is freed at E7 of the reread of that word. The top
rereads the words of a partition in the order in which their masks arrived,
so a reread always finds its word in the oldest slot, and the owner checks
the row against sweep_word.

The top keeps a count of reserved slots for each partition, 0 to 10. The
count rises at the issue of each code 3 command of the partition. It falls
at the arrival (E8) of a zero mask of such a command, so the issue at E9 no
longer counts it, and at the issue of a reread of the partition. A code 3
command is issued only while the count of its partition is below 10. The
owner writes a slot seven edges after the count rose and frees one seven
edges after it fell, so a clearing issued after a reread writes its slot
after the reread has freed one. The store therefore cannot overflow, and the
owner asserts that it never does.

The count is sized from the time that a word holds its place in it, from the
issue of its clearing to the issue of its reread. That is at least the round
trip plus the window, 8 + 64 = 72 cycles. A partition owns at most one word
in 8 issue edges, so a partition whose every word expires needs 9 slots if
its rereads leave at their due edges. The issue rules of section 12.5 keep
words waiting until 8 of them are listed or all 10 slots are reserved, so
such a partition runs with 9 or 10 slots reserved.

12.4 Confirmation at the owner
------------------------------

The owner runs a reread through a second read-modify-write pipeline beside
the sweep's, with its own stage bits, open row, 256-bit age word, merged
word, pre-op and post-op flags and E6 bypass flags. A reread may follow an
owned clearing by one edge, while the clearing still holds its pre-op flags,
so none of these are shared with the sweep. The pipeline keeps the sweep's
edges, which are listed below.

=====  ====================================================================
Edge   Reread at the owner
=====  ====================================================================
E1     command registered, oldest slot checked against the word after any
       slot freed at the same edge, queued commands of the row taken as
       pre-ops
E2     age row w[9:4] of macro w[3] read
E3     age word registered after the pre-ops
E5     merged word registered
E6     new age word and expiry mask registered
E7     age word written back, expiry mask registered on expiry_mask, slot
       freed
=====  ====================================================================

A held field at age 0 goes to FULL when its merged bit is set and is
reported as expired when it is not. A held field found at a non-zero age was
learned while its word waited and is neither deleted nor rewritten. A field
that is not held is written back unchanged, so the reread ages nothing. The
post-ops are then applied as for a sweep. The outcome of every case is given
in section 8.5 of the Interface Specification.

Rule 1 of section 5.1 holds for the reread as for a sweep. Its row is open
from E2 to E7, a queued learn or refresh of the row becomes a pre-op at E1,
and one sampled at E1 to E6 becomes a post-op. The learn engine starts no
read of either open row. Two rows can be open at once, one in each pipeline,
and they are always different rows, because the sequencer issues the reread
of a word at least 9 cycles after its clearing and the next clearing of that
word at least 7 cycles after the reread.

Each age macro still has one port. A reread reads at E2 and writes at E7 as
a sweep does, so two owned commands for one age macro must never be 5 cycles
apart, or the write of the first meets the read of the second. There is one
reread pipeline per partition, so two rereads for one partition must be at
least 6 cycles apart. The sequencer keeps both rules.

Two rereads of one partition exactly 6 cycles apart meet in the slot FIFO.
The first frees its slot at its E7, which is the E1 of the second, so the
second must check the slot that is oldest after that free. A check of the
head as it was before the edge would find the first word, and the second
reread would return a zero mask and leave its word held for good.

These spacings, the slot counts of section 12.3 and the pass figures of
section 12.5 are derived for the built round trip of 8 cycles, in which the
owner writes an age row 5 cycles after it reads it. A spine register added
under section 4.2 moves the owner's write-back and that distance. The rules
must then be derived again from the new read-to-write distance before the
register is built.

A learned entry is kept by its non-zero age. A refresh while the word waits
finds age 0 and does nothing, as in the base, so the entry is confirmed like
one that was not refreshed. When a hit to the row was dropped after the
clearing read, the row's overflow flag makes the reread return all ones, and
every held entry of the word is kept at FULL.

12.5 Reread issue and pass length
---------------------------------

The top keeps, for each partition, a list of up to 10 waiting words in
arrival order, each as its row (7 bits) and its due edge (7 bits, counted
modulo 128). A word enters the list when its non-zero code 3 mask arrives at
E8. Only the oldest word of each list is a candidate. A count per list marks
how many words at its front are due, and only the first word that is not yet
due is compared with the edge counter. That word lies at most 64 edges
before its due edge and at most 63 after it, so the 7-bit compare cannot
wrap. The lists mirror the owners' slots entry for entry.

Each list also keeps in registers its oldest word's row, flags of its count
(empty, any word due, and at least 8, 9 and 10 words), the result of
comparing the oldest row with the row of the next clearing, and whether the
oldest word is one of the next nine words of the sweep. The sequencer keeps
the row after the next clearing's and the marks of 250 and 251 edges of the
budget in the same way. Each of them is loaded from its next value, chosen
at the end of the cycle by the reread and the clearing that the sequencer
issues, so the issue choice reads registers only, and they change nothing
that is issued. A word written into its list at A + 1 therefore counts in
the list's length and as waiting from A + 2. The learn FIFO of the drop
loads its entries by enable rather than behind clock gates, because a gate
takes its clock well ahead of the registers' mean, from which the budgets
of learn_valid and learn_index count.

Each edge the sequencer issues a forced reread, an early reread, a reread
at the end of the pass, the next clearing or nothing, in that order of
priority. The exact conditions are given in section 8.6 of the Interface
Specification, and the choices behind them are these.

* A pass lasts 1,024 cycles plus one for each edge without a clearing. The
  budget S counts those edges from the clearing of word 0, up to 256, so
  the early rereads that the budget allows and the rereads at the end of
  the pass stop once the pass has reached 1,280 cycles.
* A pass with 256 expiring words must reread as many words as it holds
  expiring ones, less what it carries out and plus what it carried in. A
  pass whose expiring words lie in two partitions can carry out at most
  the 20 words of their slots, so it can take in no more than about 20
  from the pass before it. The rules of release 1.1 issued a due reread
  ahead of the clearing while fewer than 256 rereads had been issued in the
  pass, and so spent the budget as soon as words fell due. The words still
  waiting at the end of a pass were then the last ones cleared, not yet
  due, and pass k of the worst alignment ended after 1,216 cycles with 64
  of them, which pass k+1 could not absorb when its own words lay in one
  or two partitions (1,325 to 1,335 cycles). In the last row of the table
  below no order of rereads within pass k+1 does better: it must reread
  the 64 words carried in and all but the 20 that the slots of partitions 0
  and 4 can hold of its own 256, so it takes at least 1,324 cycles once
  pass k leaves 64 words waiting.
* A word is therefore reread early only when its partition's 10 slots are
  reserved, when its next clearing is at most 8 words ahead, or, within
  the budget, when its partition holds 8 words. The lists stay nearly full
  and hold old words, and at word 0 the rest of the budget goes to them
  before the pass ends, one per edge while they are spread over six or
  more partitions. A pass then carries out only the words cleared in its
  last edges, and the budget that its own words leave unspent.
* A forced reread still serves a partition whose slots are all reserved,
  or a word whose next clearing is held back for it, even when the budget
  is spent. A full store thus stalls the sweep for at most the window and
  never deadlocks. The early rereads at 10 reserved slots and at 8 words
  ahead make a forced reread rare, which matters because a forced reread
  at the clearing may be held by rule a or b and leave edges empty.
* A reread for partition b and age macro x waits while one of the next five
  words of the sweep belongs to the same partition and macro. This keeps the
  rule of 5 cycles without blocking a clearing. The wait is waived for a
  forced reread, at every edge at which no clearing can be issued, and at
  the end of the pass, where the clearing of word 0 waits for the rereads.
  Rule f still holds the next clearing off the fifth edge after the reread,
  so at the end of the pass partition 0's words of macro 0 and word 0 are
  passed over in the last 5 or 6 edges of the budget.
* While CONTROL.sweep_enable is 0, every due word is a candidate, so that
  every waiting word is confirmed while no clearing is issued.
* Among the candidates, the choice is round robin, starting after the
  partition last reread.

The pass lengths below come from an edge model of the rules (make
pass-study, ``model/pass/reread_issue.py``), with the window at 64, a round
trip of 8, notify_ready high, room in the delete queue, the sweep enabled
and a word's expiring entries known at its clearing, as the testbench
aligns them. The same model with the rules of release 1.1 reproduces that
release's figures, which had been worked by hand (1,216, 1,280 and 1,088
cycles for the worst alignment, 1,335 cycles with 55 forced rereads), and
its longest waits of 909 and 948 cycles. The edges that it issues matched
the RTL's at every edge in a unit simulation of the sequencer, for rows 0,
1, 3, 5, 6, 7, 8 and 11 of the table below under the present rules and
rows 6, 8 and 11 under those of release 1.1 (``runs/pass_study_1.rst``).
The worst alignment puts one expiring entry in each of words 768 to 1023 of
pass k and in each of words 0 to 255 of pass k+1. The alignment over
partitions 0 to 3 takes the words of those partitions among words 512 to
1023 in pass k and among words 0 to 511 in pass k+1, and in the last four
rows pass k holds words 768 to 1023. The random row is the longest pass of
20 draws. Forced rereads are the most in one pass, and waits are from a
word's clearing to its reread.

=====================================================  =================  =================
Expiring words in each pass                            Release 1.1 rules  Present rules
                                                       (cycles, forced    (cycles, forced
                                                       rereads, wait)     rereads, wait)
=====================================================  =================  =================
none                                                   1,024, 0, 0        1,024, 0, 0
every fourth word (partitions 0 and 4)                 1,280, 0, 82       1,280, 0, 1,033
every word of partitions 0 and 1                       1,280, 0, 82       1,280, 0, 1,032
every word of partition 0 (128 words)                  1,152, 0, 73       1,208, 0, 73
256 words at random                                    1,280, 0, 151      1,280, 0, 1,091
64 words at the start of each quarter of the table     1,280, 0, 128      1,280, 0, 322
worst alignment over all partitions                    1,280, 0, 909      1,280, 0, 1,080
worst alignment over partitions 0 to 3                 1,280, 0, 609      1,280, 0, 1,052
pass k+1 holding words 0 to 191 and the last 64        1,335, 55, 136     1,280, 0, 1,142
words of partition 0
pass k+1 holding words 0 to 199 and the last 56        1,328, 48, 948     1,280, 0, 1,134
words of partition 0
pass k+1 holding words 0 to 191 and the last 64        1,325, 45, 136     1,280, 0, 1,074
words of partitions 0 and 1
pass k+1 holding every word of partitions 0 and 4      1,325, 45, 136     1,280, 0, 1,322
=====================================================  =================  =================

Every row meets the bound of 1,280 cycles with the present rules, and no
reread is forced. The same model also ran chains of two to seven passes
drawn from 254 distributions of at most 256 expiring words each, most of
them held in two to four partitions or at the end of a pass. In 7,200 chains
(make pass-study, seeds 0 to 47) no pass took more than 1,280 cycles, where
the rules of release 1.1 left 3,118 chains with a pass above 1,280 cycles,
up to 1,341 (``--rules due --chains 48``). In 30,000 chains (``--chains
200``) 2 held a pass above 1,280 cycles, the longest 1,282 cycles.

The bound has no margin in a run of passes that each hold 256 expiring
words. Each such pass rereads the words carried in plus its own, less the
words it carries out, so every edge on which nothing can be issued raises
the carry by one, and a later pass whose words lie in two partitions can
carry out only 20. No issue rule has been shown to meet 1,280 cycles for
every sequence of passes with 10 slots, and the chains are a sample, not a
proof. Confirmation holds in every pass whatever its length. An entry hit
since its sweep is never deleted, and no clearing is issued with code 1
while the window is not 0. The runs that measure the passes are listed in
section 12.10.

The present rules replaced those of release 1.1 in release 1.2. They were
first tried on a copy of the drop (``runs/pass_study_1.rst``). Two earlier
versions of their RTL read the arriving mask's flag in the list lengths and
the end-of-pass test, and missed setup in the drop's top by up to 15.5 ps.
The version built reads the list registers instead, as above, which gives
the same pass lengths in the model.

12.6 Delete delay
-----------------

The first delete of a word can be loaded into the notify register at E10 of
its reread at the earliest, and the reread is issued at the word's due edge
at the earliest, which is E8 plus the window after the clearing. The drop
therefore delays every delete by at least the window plus the round trip of
8 cycles, 72 at a window of 64 and 9 at a window of 1.

The issue rules of section 12.5 keep most words waiting well past their due
edge, until their partition holds 8 words, the pass ends or their next
clearing is 8 words ahead. A word is reread before its next clearing at the
latest, so its reread follows its clearing by at most the 1,023 other
clearings between the two and the edges without a clearing among them. While
every pass ends within 1,280 cycles those are at most 256 at the end of the
word's pass and 256 at the start of the next, so the added delay stays below
1,536 cycles and is about one pass in most cases. The table of section 12.5
gives at most 1,322 cycles from a clearing to its reread, and its chains
up to 1,372 cycles in 7,200 and 1,428 in 30,000. Under the rules of release 1.1 the longest wait in the table
was 948 cycles. Back-pressure at the notify port adds to every figure as in
the base. Stopping the sweep does not, because every due word is then
reread with rule c waived and without the budget.

12.7 Resets and window changes
------------------------------

The slots, lists, counts, budget and issue history are main-domain registers
that reset at once, so a main reset discards every waiting word without a
delete, as the table is emptied anyway. Nothing new has to drain, and the
minimum reset lengths of section 7.3 stand. A ring reset alone returns
CONFIRM_WINDOW to 64 and leaves every waiting word with its due edge. A new
window applies to words whose masks arrive after the main domain takes it.
A waiting word keeps its due edge, but becomes due no earlier than one edge
after the word before it in its partition's list, which matters only after
the window has been lowered. The behaviour at the ports is given in section
8.9 of the Interface Specification.

12.8 Counters
-------------

The top counts the rereads it issues in REREADS (0x08). Each partition counts
the entries it holds in HELD (0x05) and the held entries that confirmation
keeps, by a hit or a learn, in KEPT (0x06). EXPIRED then counts only the
masks of codes 1 and 2, which become deletes, so the sum of EXPIRED over the
partitions still equals DELETES plus CANCELS. With confirmation on, HELD
equals EXPIRED plus KEPT in each partition once no word waits. The
snapshots grow by 16 bits at the top and 32 bits in each partition.

12.9 Cost
---------

The partition's additions are estimated below. The flops are counted from
the design of sections 12.3 and 12.4, and the logic by comparison with the
measured age unit of section 3.4.

===============================================  =====  ======
Item                                             Flops  Cells
===============================================  =====  ======
held slots with FIFO pointers and row check      728    1,150
reread pipeline (age word 256, pre-op,           717    1,950
post-op and bypass flags 128 each, merged
word 64, stages and row 13)
HELD and KEPT with their snapshot bits           96     350
code 3 decode and expiry select                  4      120
total                                            1,545  3,570
===============================================  =====  ======

That is 11.1% of the partition's 32,210 cells, above the 8% (2,577 cells) of
the target. The area is derived from the base placement of section 9.1,
4,504 um2 of cells and taps in a core of 13,956 um2 less 5,359 um2 of
macros, as shown below.

===============================================  ==========
Item                                             Area (um2)
===============================================  ==========
scan flops, 1,545 at 0.3645 um2                  563
logic, 2,025 cells at about 0.075 um2            152
growth from synthesis to first placement,        169
x 1.236 as in section 3.4
drop's cells placed                              884
base cells and taps placed                       4,504
partition placed                                 5,388
core less macros                                 8,597
utilization                                      62.7%
===============================================  ==========

The logic is the least certain part of the estimate, and a quarter more or
less of it moves the result between 62.1% and 63.2%. The specification's
56% leaves 310 um2 for the drop, and even the 8% of the cell target would
give 56.6%. The drop is therefore a known miss of the specification's
utilization. The cause is the architecture, which holds the 10 waiting masks
of 64 bits in each owner and gives the owner a second read-modify-write
pipeline. Those two alone place about 650 um2. The outline does not move.
The age channel, where the pipeline belongs, is already at 59.9%, so the
slots are placed in the street and the centre region.

Measured, the drop's partition placed 5,152 um2 in release 1.2, 59.9%, of
which the held store took 350 um2, the reread pipeline 294, and HELD and
KEPT with their snapshot bits 88 (``runs/area_recovery_1.rst``). Release
1.3 recovered 202 um2 without a change of function: the overflow flags
decode each source's word once, register for register equal to the base's
(851 um2 placed against 963), and the drop's placement keeps none of the
placer's early repairs and repairs setup once on the placement (placement's
buffers 255 um2 against 430). The partition then places 4,950 um2, 57.6%,
and 136 um2 above the specification's 56%. The drop's own state, 724 um2,
still exceeds the 310 um2 that 56% leaves; sharing the reread's registers
with the sweep's would need issue spacings that section 8.6 of the
Interface Specification does not have.

The top's additions are estimated below in the same way.

===============================================  =====  ======
Item                                             Flops  Cells
===============================================  =====  ======
reread lists (8 x 10 x 14 bits)                  1,120  1,900
list counts, pointers and slot counts            128    250
word and code of each command in flight          96     130
issue history, budget, round robin, edge         44     250
counter
CONFIRM_WINDOW with its crossing, REREADS with   69     150
its snapshot bits
total                                            1,457  2,680
===============================================  =====  ======

That is about 680 cells (34%) above the specification's estimate of 2,000
for the top, and the top's synthesis would grow from 10,939 to about 13,619
cells against its estimate of 13,000. This is a known deviation from the
estimate. The spine's rows are 10.6% full, so the top has room for the
cells. The due edges take 560 of the flops. A 64-stage line of arrival marks
with partition tags (256 flops) would save about 500 cells if a window
change could be allowed to move the due edges of words that already wait.

12.10 Tests
-----------

The top testbench measures the pass bound in test=confirm_aligned and
prints ``FIGURE confirm_pass_cycles N``, where N is the largest LAST_PASS
read after each of passes k, k+1 and k+2. The stimulus is the worst
alignment of section 12.5, with FULL_AGE 1, CONFIRM_WINDOW 64 and
notify_ready high. One entry of each of words 768 to 1023 is learned in the
pass before pass k, and one entry of each of words 0 to 255 in pass k, each
at least 16 cycles after its word's clearing in that pass, so that every
learned entry expires at its next clearing. No expiring entry is hit. The
limit is 1,280. The other runs of the drop are listed below. Every run
fails when an entry hit since its sweep is deleted, or when HELD differs
from EXPIRED plus KEPT in a partition once no word waits.

========================  ====================================================
Run                       Stimulus and check
========================  ====================================================
test=confirm_spread       two entries in every fourth word, hits on half of
                          the held entries inside their window. Fails on a
                          pass above 1,280 and prints ``FIGURE
                          confirm_hit_drops N``, the sum of HIT_DROPS
test=confirm_late         pass k as in test=confirm_aligned, then pass k+1
                          with words 0 to 191 and the last 64 words of
                          partition 0, and a second time with every word of
                          partitions 0 and 4. Prints ``FIGURE
                          confirm_late_pass_cycles N`` and fails above 1,280.
                          Under the rules of release 1.1 these passes took
                          1,335 and 1,325 cycles (section 12.5)
test=confirm_sweep_stop   one entry in each word of partition 0 from 896 to
                          1016 expires, and CONTROL.sweep_enable is cleared
                          after the clearing of word 1000, one cycle later in
                          each of 16 passes. Fails unless every held word's
                          delete is offered within W + 20 cycles of its
                          clearing while the sweep stays stopped
test=confirm_forced_near  notify_ready held low from the start of a pass in
                          which words of partitions 0 to 3 expire, so that
                          rule e stops every reread and words wait into the
                          next pass. One edge of notify_ready high at each
                          stop of the sweep. Fails unless each word that
                          waits into that pass is reread by the forced step
                          and cleared at least 7 cycles later, and prints
                          ``FIGURE confirm_forced_near_rereads N``
test=confirm_window       writes of 65 and 0x0080 to CONFIRM_WINDOW fail with
                          the error bit and leave it unchanged. A new window
                          applies to every mask that arrives from three
                          ``clk_ring`` cycles after its write
partition                 two rereads of one partition exactly 6 cycles apart,
test=confirm_slot_free    both for held words. Fails unless both words are
                          confirmed and both slots freed
========================  ====================================================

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
arriving mask, the count of a non-zero arriving mask as a queue entry, the
owed credit counter of section 5.2 and the two flags per field of section 5.1.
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

14.4 Final drop
---------------

Two further models check the drop in ``make model``, at the smallest size at
which a reread meets a learn, a hit and the next clearing read of its row.
The confirmation model extends the message model with code 3 clearings, the
held masks, the top's reread list with its reserved count, and the reread
with its merged word. It also holds the bank row of the tracked word with
its ingress register, queued hits and overflow flag. It checks that no entry
hit since its clearing is deleted, that every held entry that was not hit is
deleted exactly once, that no live entry is deleted, that neither the held
store nor the delete queue overflows, and that the protocol cannot deadlock.
The reread pipeline model adds the reread's pipeline to the pipeline model,
with its own pre-ops, post-ops and E6 bypass, and the owner's slot of the
tracked row. It checks the properties of the pipeline model, and that the
sweep and the reread never hold one row open together or meet on the port.
The runs, on 4 threads, are listed below.

===============  ======  =========  ========
Model            Result  States     Time
===============  ======  =========  ========
confirmation     pass    316,801    115 s
reread pipeline  pass    1,633,999  85 s
===============  ======  =========  ========

Every fault seeded in them was caught. The confirmation model caught a
merged word without the queued hits, one without the ingress register, a
held mask also sent to the delete queue, a reread issued without the queue
reservation, slots reserved from the arrival of a mask instead of the issue
of its clearing, and a held entry found at a non-zero age deleted. The
reread pipeline model caught queued learns not taken as pre-ops, the E6
bypass dropped, a held field at a non-zero age taken as 0, the next
clearing 4 cycles after the reread, and an open learn not handed to the
reread. The counterexamples are kept as directed cases C1 to C7 for the top
and R1 to R5 for the partition.

The models found no case in which the drop's specification is wrong. They
found the following.

1. The reread's merged word needs both the queued hits and the ingress
   register of section 6.6 of the Interface Specification. Without the
   queued hits, a hit sampled one edge before the reread's read is lost, and
   without the ingress register, one sampled at the read edge. Either
   deletes an entry hit in its window.
2. A held mask must not reach the delete queue, and a code 3 clearing needs
   no queue reservation, while every reread needs one.
3. Slots must be reserved from the issue of the clearing. Reserved from the
   arrival of its mask, a partition with two clearings in flight overflows
   its store.
4. The guard that keeps a learn read off the reread's open row never acts,
   as rule 3's guard does not for the sweep, because a queued learn of the
   row becomes a pre-op at E1 and a later one a post-op. It stands as an
   assertion.
5. The owner needs 6 cycles from a reread to the next clearing of its word,
   so the rule of 7 in section 12.4 leaves one cycle spare. A run with 6
   also passes (1,634,095 states). At 4 the reread and the clearing hold the
   row open together, and 5 is barred by the rule for one age macro.

The models took these decisions. A dropped hit counts as a hit of every held
entry of its row, because the overflow flag cannot name the entry, and the
check that every held entry not hit is deleted uses that reading. An entry
counts as hit since its clearing when a hit was sampled at the ingress after
the clearing's read and at or before the reread's read, or earlier without
being seen by the clearing read. A drop at the clearing's read edge is seen
by that read through the flag. The owner's store holds the words of the
top's list and the rereads in flight, which keep their slot until E7.

The confirmation model runs with a round trip and filter window of 3 edges,
a confirmation window of 1, a delete queue of 2 entries, a learn FIFO and
credits of 1, 2 held slots instead of 10, FULL_AGE 1 and one tracked word of
one entry. The next clearing of the word may follow its reread by 2 edges,
the rule of 7 cycles scaled with the round trip. Larger runs did not finish
within five minutes: 2 entries (over 34 million states after 15 minutes),
and one entry with a learn FIFO and credits of 2 (3.8 million states, whose
deadlock check had not ended after 400 s). The owner's pipelines are reduced
to their stream-order results, and a clearing reads and clears its row at
one edge. One other word of the owner stands for all others, and its
reread's delete for the deletes of other partitions. The sequencer may
issue at each edge any command that the rules allow, so the priority, the
budget, the round robin and rules a to c are not checked, only that no order
breaks the properties. Window changes, code 1 with the window at 0, resets,
the counters and the ring are left out.

The reread pipeline model has one macro, one tracked row of 2 fields, ages
0 to 2 with FULL_AGE 2, a learn queue and credits of 2, and one held slot,
that of the tracked row. Clearings of the macro may come 9 edges apart
instead of 16, which only adds behaviour. A run with a learn queue of 4
reached 10.2 million states and had not ended after 10 minutes. Commands of
other rows are kept for their use of the port, and the merged word is
chosen at E1. It has no slot FIFO, so two rereads of one partition exactly
6 cycles apart are covered only by test=confirm_slot_free.
