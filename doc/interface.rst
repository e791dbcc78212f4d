.. ---------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and ordering of the aging engine
.. ---------------------------------------------------------------------------

==================================
Odiham-AGE Interface Specification
==================================

1. Design
=========

Odiham-AGE ages the MAC table of an eight-pipe switch. The top level
``age_engine`` holds a sweep sequencer and eight identical partitions
``u_partition0`` to ``u_partition7`` of the module ``age_partition``. Partition
p keeps the hit bitmap of pipe p for all 65,536 entries and the 4-bit age of
the 8,192 entries that it owns. The sequencer reads one 64-entry word from all
eight partitions each cycle, ORs the eight bitmap words, and sends the result
to the owner, which updates the ages and returns the entries that expired. The
top turns expiries into deletes, which are offered to the learn engine on the
notify port and broadcast to all pipes. Learns and refreshes from the learn
engine are applied in order with the sweep.

This document gives what is seen at the ports and registers of both levels.
The design behind it, with its floorplan, clocking and budgets, is described in
the Odiham-AGE Plan.

1.1 Timing conventions
----------------------

Edge En is the rising edge of ``clk`` that starts cycle Cn. A signal
registered at En is loaded by its flop at En and holds its value during Cn. A
signal sampled at En is the value that a flop captures at En, which is the
value driven during C(n-1). All latencies in this document are counted in
``clk`` cycles, except on the ring, where it is counted in ``clk_ring`` cycles.

The sweep of a word is described by the edges E0 to E8. The sequencer
registers the word at E0 and drives it during C0, so all partitions sample
it at E1.

1.2 Entry index
---------------

An entry is named by a 16-bit index e[15:0]. Its fields are listed below.

============  =========  =================================================
Field         Bits       Use
============  =========  =================================================
bit           e[5:0]     bit of the 64-bit bitmap word, and 4-bit field of
                         the 256-bit age word
word          e[15:6]    sweep word, 0 to 1023
bank          e[8:6]     bitmap bank in every partition, and owner
                         partition of the age
bitmap row    e[15:9]    row of the bank
age macro     e[9]       age macro of the owner
age row       e[15:10]   row of that age macro
============  =========  =================================================

Word w therefore lies in bank w[2:0] at bitmap row w[9:3] of each partition,
and its ages lie in partition w[2:0], age macro w[3], age row w[9:4]. One age
row holds exactly one word.

1.3 Aging function
------------------

An age of 0 means that the entry is not in the table. Ages 1 to 15 are live.
FULL is the value of the owner's FULL_AGE register (15 after a ring reset).
Each operation on the age x of entry e is defined below.

============  ==================================================================
Operation     New age
============  ==================================================================
learn         FULL
refresh       FULL if x is not 0, else 0
sweep         0 if x is 0, FULL if the entry was hit, else x - 1
============  ==================================================================

The sweep reports entry e as expired when x is 1 and the entry was not hit.
An entry counts as hit in a sweep when the OR of the eight partitions'
bitmap words has its bit set. A hit on an entry of age 0 changes nothing,
although its bitmap bit is set until the next clearing read of its row.

Each word is swept once per pass, in the order 0, 1, 2 up to 1023, after
which the order wraps to 0. Each expiry that the learn filter does not
cancel (section 6.2) becomes exactly one delete. A delete is offered on the
notify port and broadcast to all eight pipes when the notify port transfers
it.

In the final drop, an expiry of a word swept with confirmation on becomes a
delete only after the word's reread confirms it (section 8).

2. Top level ``age_engine``
===========================

2.1 Ports
---------

The ports of ``age_engine`` are listed below. Pipe k is 0 to 7. Each port
is sampled or driven on the clock named in the table. The port timing budgets
are given in the Odiham-AGE Integration Notes.

=======================  ====  =====  ==========  ========  =====================================
Port                     Dir   Width  Edge        Clock     Function
=======================  ====  =====  ==========  ========  =====================================
clk                      in    1      west                  main clock, 1.125 GHz
clk_ring                 in    1      west                  ring clock, 200 MHz, asynchronous
rst_n                    in    1      west        async     main reset, active low
rst_ring_n               in    1      west        async     ring reset, active low
pipe<k>_hit_valid        in    4      north,      clk       one bit per hit lane
                                      south
pipe<k>_hit_index        in    64     north,      clk       lane j is bits [16j+15:16j]
                                      south
pipe<k>_del_valid        out   1      north,      clk       delete to pipe k
                                      south
pipe<k>_del_index        out   16     north,      clk       index of the deleted entry
                                      south
learn_valid              in    1      west        clk       learn command offered
learn_ready              out   1      west        clk       learn command can be taken
learn_refresh            in    1      west        clk       0 learn, 1 refresh
learn_index              in    16     west        clk       entry to learn or refresh
notify_valid             out   1      west        clk       delete offered
notify_ready             in    1      west        clk       learn engine takes the delete
notify_index             out   16     west        clk       index of the deleted entry
ring_in_valid            in    1      west        clk_ring  ring word valid
ring_in_data             in    16     west        clk_ring  ring word
ring_out_valid           out   1      west        clk_ring  ring word valid
ring_out_data            out   16     west        clk_ring  ring word
scan_en                  in    1      west                  scan shift enable
test_mode                in    1      west                  test mode
scan_in                  in    10     west                  scan chain inputs
scan_out                 out   10     west                  scan chain outputs
=======================  ====  =====  ==========  ========  =====================================

Pipes 0 to 3 connect on the north edge and pipes 4 to 7 on the south edge.
The ports ``pipe<k>_hit_*`` go straight to the ``hit_*`` ports of
``u_partition<k>``, and ``pipe<k>_del_*`` come straight from its ``del_*``
ports. The top adds no logic on them, so their behaviour is that of the
partition (sections 3.3 and 3.6).

2.2 Learn port
--------------

A command is accepted at an edge where learn_valid and learn_ready are both
high. The index and the kind are sampled at that edge. learn_ready is high
when the top's learn FIFO (4 entries) is not full and the engine is neither
in reset nor initializing (section 5.1). It depends only on registered state,
so it does not depend on learn_valid in the same cycle.

Accepted commands are applied in the order in which they were accepted. A
command accepted at edge A into an empty FIFO, whose owner partition e[8:6]
holds a credit, is driven to that partition during C(A+1) and sampled by it
at A+2. Each partition grants the top 4 credits after a main reset, so up to
four commands can be outstanding at one partition. A command whose partition
has no credit waits at the head of the FIFO and holds back all commands
behind it.

2.3 Notify port
---------------

A delete is loaded into the notify register, and notify_valid is high from
the edge that loads it until the edge at which notify_valid and notify_ready
are both high, which is the transfer edge T. notify_index stays constant over
that time. A loaded delete is never withdrawn, except by a main reset. A new
delete can be loaded at the transfer edge, so one delete per cycle is
transferred while notify_ready stays high, except in a cycle that a cancel
costs (section 6.2).

Deletes are offered in sweep order. Deletes from one word are offered in
ascending order of e[5:0]. The first delete of a word is loaded at E10 when
no other delete waits in the delete queue or its staging registers (section
2.4) and the notify register is empty during C9 or transfers at E10.
Otherwise it follows the deletes ahead of it, and in either case a cancel
can delay it by a cycle (section 6.2). In the final drop, deletes follow the
rereads that confirm them (section 8.7).

At the transfer edge T the top registers the delete for broadcast. Every
partition samples it at T+1 and registers it on ``del_*`` at T+2, so every
``pipe<k>_del_valid`` is high during C(T+2) only, with
``pipe<k>_del_index`` equal to notify_index as transferred. The pipes sample
it at T+3.

2.4 Sweep pass
--------------

After a main reset the sequencer issues word 0 at the first edge at which
learn_ready is sampled high (section 5.1). It then issues one word per cycle
while CONTROL.sweep_enable is 1 and the number of free entries of the
16-entry delete queue is at least the number of words in flight plus one. A
word is in flight from its issue at E0 until the sequencer registers its
expiry mask at E8. From E8 to E9 that mask takes an entry when it is not 0
as it arrives, before the learn filter cancels bits of it. From E9 it keeps
an entry only when the filter leaves it non-zero, and an entry is freed in
the cycle in which its last delete is loaded into the notify register. When
the sequencer stalls it keeps the next word number, so no word is skipped.

The queue hands its deletes on in order to two staging registers in front
of the notify register whenever the second of them is empty. An entry whose
deletes not yet handed on are all cancelled by the learn filter is freed in
that cycle or the next, even while its handed-on deletes still wait, and so
is an entry whose last handed-on delete a learn cancels. An entry that the
filter empties behind the head is freed once every delete ahead of it has
been handed on, one such entry a cycle.

A pass lasts from the issue of word 0 to the next issue of word 0. It is
1,024 cycles when the sequencer does not stall. This length is read
from the LAST_PASS register (section 4.3). In the final drop, rereads share
the issue edges with the sweep, as section 8.6 gives.

3. Partition ``age_partition``
==============================

3.1 Ports
---------

The ports of ``age_partition`` are listed below. The outer edge faces the
pipe and the inner edge faces the spine. Each input and output is registered
inside the partition.

==============  ====  =====  =====  ========  ==========================================
Port            Dir   Width  Side   Clock     Function
==============  ====  =====  =====  ========  ==========================================
clk             in    1      inner            main clock
clk_ring        in    1      inner            ring clock
rst_n           in    1      inner  async     main reset, active low
rst_ring_n      in    1      inner  async     ring reset, active low
hit_valid       in    4      outer  clk       one bit per hit lane
hit_index       in    64     outer  clk       lane j is bits [16j+15:16j]
del_valid       out   1      outer  clk       delete to the pipe
del_index       out   16     outer  clk       index of the deleted entry
sweep_valid     in    1      inner  clk       sweep command
sweep_code      in    2      inner  clk       0 idle, 1 read and clear,
                                              2 read without clear, 3 reserved
sweep_word      in    10     inner  clk       word w
sweep_owner     in    1      inner  clk       this partition owns w (w[2:0] is its number)
bitmap_valid    out   1      inner  clk       bitmap word returned
bitmap_data     out   64     inner  clk       bitmap word of w
merged_valid    in    1      inner  clk       OR of the eight bitmap words, owner only
merged_data     in    64     inner  clk       OR of the eight bitmap words
expiry_valid    out   1      inner  clk       expiry mask of an owned word
expiry_mask     out   64     inner  clk       bit i set when entry {w, i} expired
learn_valid     in    1      inner  clk       learn command, owner only
learn_kind      in    2      inner  clk       0 learn, 1 refresh, 2 spare, 3 reserved
learn_index     in    16     inner  clk       entry e
learn_credit    out   1      inner  clk       one pulse per freed learn queue entry
delete_valid    in    1      inner  clk       broadcast delete from the top
delete_index    in    16     inner  clk       index of the deleted entry
ring_in_valid   in    1      inner  clk_ring  ring word valid
ring_in_data    in    16     inner  clk_ring  ring word
ring_out_valid  out   1      inner  clk_ring  ring word valid
ring_out_data   out   16     inner  clk_ring  ring word
scan_en         in    1      inner            scan shift enable
test_mode       in    1      inner            test mode
scan_in         in    9      inner            chains 0 to 7 on clk, chain 8 on clk_ring
scan_out        out   9      inner            0 in the RTL, stitched after placement
==============  ====  =====  =====  ========  ==========================================

In the final drop, sweep_code 3 is a read, clear and hold (section 8.2).
The learn kind's spare code stays spare.

The parameter HIT_QUEUE_DEPTH sets the number of entries of each bank queue
(4 to 12). It is 4, the value set after the first synthesis, and the top does
not override it. No other parameter changes the ports or the
function.

3.2 Sweep command
-----------------

A sweep command is sampled at E1 when sweep_valid is high and sweep_code is 1
or 2. A command with sweep_code 0 does nothing. Each partition reads row w[9:3]
of bank w[2:0], and the partition with sweep_owner high also updates the
ages of w. The port events of one command are listed below.

=====  ===========================  ==============================================
Edge   Partition port               Event
=====  ===========================  ==============================================
E1     sweep_*                      command sampled, learn_* of the same cycle
                                    sampled with it and ordered after it
E3     bitmap_valid, bitmap_data    bitmap word registered, in every partition
E5     merged_valid, merged_data    OR word sampled by the owner (the top drives
                                    it during C4)
E7     expiry_valid, expiry_mask    expiry mask registered by the owner
=====  ===========================  ==============================================

bitmap_valid is high during C3 for each command of code 1 or 2. For code 1
the bitmap word is the word as stored in the bank, with all 64 bits set if
the row's overflow flag was set (section 6.5). The row is then cleared
without losing a hit (section 6.3). Code 2 is a read without clear, whose
result is given in section 6.6.

The top drives merged_valid high to the owner only, during C4 of each owned
command of code 1 or 2. For code 1 the owner updates the 64 ages of w by the
sweep operation of section 1.3, with hit taken from merged_data, and drives
expiry_valid high during C7 with the expiry mask, even when the mask is 0.
An expiry bit is set exactly for an entry whose age was 1 before the sweep
and whose merged bit was 0. In this revision the owner ignores the merged
word of a code 2 command, makes no age access for it, and returns no expiry.
In the final drop, an owned code 2 command confirms a waiting word and
returns its expiry mask (section 8.5).

Sweep commands for one bank must be at least 8 cycles apart. The sequencer
meets this by issuing words in order. In the final drop, this rule holds for
clearing commands, and section 8.10 gives the rules for rereads.

3.3 Hits
--------

A hit is reported in lane j when hit_valid[j] is high. Its index is sampled at
the ingress edge H. The hit is allocated into the queue of bank e[8:6] at H+1
and is written into the bank by a masked set write at H+2 at the earliest.
Each bank queue holds HIT_QUEUE_DEPTH entries, each a bitmap row with a
64-bit mask. A hit to a row already in the queue is ORed into that entry's
mask. Hits of one cycle to one new row share one entry. Each bank writes at
most one entry per cycle, and never writes the row that its sweep read
samples at the same edge. A hit allocated at H+1 to a row whose entry is
written into the bank at H+1 keeps the entry, which then holds the new hit
alone.

Which sweep sees a hit depends on how long it waits in the queue. A hit
sampled at H to an entry of word w is seen by the first clearing read of w
whose command is sampled at E1 at or after H+2, or by the clearing read of w
that follows it. No hit is lost unless it is dropped (section 6.5). The time
that a hit waits in its queue has no bound short of that, because each queue
drains its entries in a fixed order of priority and pauses around each read
of its bank. A testbench that needs the first of the two reads keeps the
queue lightly loaded.

3.4 Learns and credits
----------------------

A learn command is sampled at an edge where learn_valid is high. The
partition ignores learn_index[8:6], because the top sends a command only to
its owner. learn_kind 0 is a learn and 1 a refresh, applied as in section 1.3
to the field learn_index[5:0] of age macro learn_index[9], age row
learn_index[15:10]. The ordering of a learn against a sweep of the same row
is given in section 6.1.

Commands wait in a learn queue of 4 entries. An entry leaves the queue when
its read of the age macro starts or when it is merged into a sweep update. A
command that an open sweep takes at the edge where it is sampled does not
occupy an entry. learn_credit is a registered output that is high for one
cycle for each command that leaves the queue or does not enter it, and low
during reset and initialization. Up to four credits can fall due in one cycle,
and their pulses then follow one per cycle. Each command's credit is returned
within 24 cycles of the edge at which it was sampled. The sender must not have
more than 4 commands outstanding after a main reset. In the final drop, a
reread takes the access edges of an age macro as a sweep does, and the
credit is returned within 48 cycles.

3.5 Age updates outside the sweep
---------------------------------

A learn or refresh of a row that no sweep has open reads the age row and
writes it back two or more cycles later, on access edges that the sweep does
not use. The result is the same as if each command were applied at the edge
at which it was sampled, in that order. Learn and refresh commute, so only
their order against the sweep can change the outcome.

3.6 Delete relay
----------------

A delete is sampled from delete_valid and delete_index at edge D1 and
registered on del_valid and del_index at D1+1. del_valid is high for one cycle
for each sampled delete. The partition makes no other use of the delete.

4. Register ring
================

4.1 Frames
----------

The ring carries 16-bit words, one per ``clk_ring`` cycle, each marked by
ring_in_valid or ring_out_valid. A frame is a header word followed by a data
word in the next cycle. Frames may follow each other without a gap. A node
takes the first valid word after its ring reset as a header, and the valid
words then alternate between header and data. The header fields are listed
below.

=======  ========  ===========================================================
Bits     Field     Meaning
=======  ========  ===========================================================
15       response  0 request, 1 response
14       write     0 read, 1 write
13       error     set in a response when the access failed
12:8     hop       number of nodes still to pass before the target
7:0      address   register address in the target node
=======  ========  ===========================================================

The data word of a write request holds the value to write. The data word of a
read request is ignored.

4.2 Nodes
---------

A word sampled by a node at edge X is registered on the node's ring output
at X+1, so the next node samples it at X+2. The pattern of valid words passes
unchanged. A request with a hop count other than 0 leaves with the hop count
less one. A request with hop count 0 is executed by
the node and leaves as a response, with bit 15 set, the write bit and address
of the request, hop count 0, and the error bit as executed. The data word of
a response holds the register's value after the access, which is the read
value or the value now held after a write. The data word of an error
response is 0. A request for the node whose data word does not follow in the next
cycle is answered with the error bit set, and nothing is executed. Its data
word, whenever it arrives, leaves as 0 like that of any error response.
Responses pass each node unchanged.

An access fails, and changes nothing, when the address is unknown, when it
writes a read-only register, when it writes 0 to FULL_AGE, or when the node's
main domain is busy (section 5.1) and the address is not STATUS.

The ring enters the top at the west edge and passes the nodes in the order
below, then leaves at the west edge. A word sampled from ring_in of
``age_engine`` at edge X is registered on its ring_out at X+17.

=====  ===========
Hop    Node
=====  ===========
0      top
1-4    P0, P1, P2, P3
5-8    P7, P6, P5, P4
=====  ===========

A request sent with a hop count of 9 or more reaches no node and leaves the
top as a request, with its hop count reduced by 9.

4.3 Top registers
-----------------

The registers of the top node are listed below. Counters are 16 bits wide and
wrap, and a main reset clears them. A ring reset sets CONTROL to its reset
value. Unused bits read 0 and ignore writes.

=======  =========  ====  =======  ==============================================
Address  Name       Type  Reset    Contents
=======  =========  ====  =======  ==============================================
0x00     STATUS     ro    0x0001   [0] busy (main reset or initialization)
0x01     CONTROL    rw    0x0001   [0] sweep_enable
0x02     PASSES     ro    0        passes completed
0x03     DELETES    ro    0        notify transfers
0x04     CANCELS    ro    0        deletes cancelled by the learn filter
0x05     LEARNS     ro    0        learns and refreshes accepted at the learn port
0x06     LAST_PASS  ro    0        cycles of the last complete pass
=======  =========  ====  =======  ==============================================

PASSES counts each issue of word 0 after the first one since the main reset,
and LAST_PASS is loaded at the same edge with the number of cycles since the
previous issue of word 0. LAST_PASS holds 0xFFFF when the pass took 65,535 cycles or more.
CANCELS counts one for each entry whose delete is cancelled. In the final
drop, the top node also holds CONFIRM_WINDOW and REREADS, and a reread does
not count as an issue of word 0 (sections 8.3 and 8.6).

4.4 Partition registers
-----------------------

The registers of each partition node are listed below. Counters are 16 bits
wide and wrap, and a main reset clears them. A ring reset sets FULL_AGE to
15. Unused bits read 0 and ignore writes.

=======  =========  ====  =======  ==============================================
Address  Name       Type  Reset    Contents
=======  =========  ====  =======  ==============================================
0x00     STATUS     ro    0x0001   [0] busy, [1] any row overflow flag set
0x01     FULL_AGE   rw    15       [3:0] full age, 1 to 15
0x02     HIT_DROPS  ro    0        hits dropped for want of a queue entry
0x03     EXPIRED    ro    0        expiry bits set in the owner's expiry masks
0x04     LEARNS     ro    0        learns and refreshes applied
=======  =========  ====  =======  ==============================================

HIT_DROPS counts one for each dropped hit lane, so it can grow by up to 4 in
a cycle. Hits ignored during reset and initialization are not counted.
LEARNS counts a command when it leaves the learn queue. Summed
over the partitions, EXPIRED equals DELETES plus CANCELS of the top once no
delete is left in the top. In the final drop, each partition node also holds
HELD and KEPT, and EXPIRED counts only masks of codes 1 and 2 (section 8.3).

4.5 Crossing between the clocks
-------------------------------

CONTROL and FULL_AGE are held in the ring domain and copied to the main
domain in each ``clk_ring`` cycle, whether or not they changed. The main
domain uses a new value no later than two ``clk_ring`` cycles after the edge
that executed the write. A sweep update formed in that time can use either
value. A learn or refresh takes FULL_AGE as the main domain holds it when
the owner applies the command, at most 24 cycles after the owner sampled it
(48 in the final drop), so it can take either value too. A test therefore
changes FULL_AGE only when no sweep is running and no learn or refresh is
outstanding, or accepts either value for the words swept and the entries
learned then. In the final drop, CONFIRM_WINDOW reaches the main domain
within three ``clk_ring`` cycles of its write (section 8.3).

Counters are kept in the main domain. The ring domain requests a copy of all
counters of its node without pause, and a read returns the latest copy. A
read returns a count that the main domain held no more than 12 ``clk_ring``
cycles before the read was executed.

5. Resets and modes
===================

Both resets are asserted asynchronously and synchronized in each level by two
flops in their own clock domain. All logic resets synchronously from the
synchronizer's output, so a reset acts only while its clock runs. The minimum
lengths below cover the synchronizer and the edge at which each register
takes its reset value. Their derivation is given in the Odiham-AGE Plan.

==========  ===================  =================
Reset       Minimum low time     Clock
==========  ===================  =================
rst_n       4 cycles             clk
rst_ring_n  4 cycles             clk_ring
==========  ===================  =================

A reset takes effect at the second or third edge of its clock after its
input falls. Whatever a port accepted before that edge is lost with the
reset. Edge R of a domain is the second edge of its clock at which its reset
input is sampled high. The synchronized reset is released at R, and logic
runs normally from the cycle CR.

5.1 Main reset
--------------

A main reset returns all registers of the main domain of both levels to their
reset values. It empties the learn FIFO, the learn queues, the bank queues,
the delete queue and the notify register. The overflow flags are cleared and
the credits return to 4 per partition. After R each partition clears every
row of each bank and both age macros at the edges R+1 to R+128, and its
initialization then ends. The top's initialization ends at R+136
(INIT_CYCLES). Each node's main domain is busy from the reset until its own
initialization ends, and its STATUS bit 0 shows this through a synchronizer
in the ring domain. Busy falls there within 3 ``clk_ring`` cycles after the
initialization ends.

The table is empty after a main reset. The learn engine and the pipes' own
tables must be cleared with it (Odiham-AGE Integration Notes).

The top's learn_ready is low during the reset and is registered high at
R+136. The first edge at which learn_ready is sampled high is R+137. Word 0
is issued at that edge, and a learn can first be accepted there.
notify_valid is low from the reset until the first delete. A partition
ignores hits sampled at its edges up to R+128, and does not count them. It
keeps hits from R+129 on. The synchronizers of the two levels release at the
same edge, or one cycle apart when rst_n rises close to an edge, so a hit
sampled from the edge at which learn_ready is first sampled high is always
kept.

The ring domain keeps its registers through a main reset alone. The main
domain takes its copy of CONTROL and FULL_AGE again within three
``clk_ring`` cycles after R (section 4.5), long before the initialization
ends, so the first word is swept with the configured values. In the final
drop, a main reset also discards every waiting word without a delete
(section 8.9).

5.2 Ring reset
--------------

A ring reset returns all ring registers (CONTROL and FULL_AGE included) to
their reset values and empties each node's word registers. Words sampled from
the reset until the edge R of the ring domain are dropped, and the first word
sampled at R+1 is taken as a header. ring_out_valid is low during the reset.
Within three ``clk_ring`` cycles after R the main domain holds the reset
values of CONTROL and FULL_AGE. The counters of the main domain
are kept and read correctly after the reset. The main domain's function is
not interrupted. In the final drop, CONFIRM_WINDOW returns to 64, and words
that wait keep their due edges (section 8.9).

5.3 Both resets
---------------

When both resets are applied, each domain behaves as in sections 5.1 and 5.2,
and the main domain holds the reset values of the configuration from three
``clk_ring`` cycles after the later R.

5.4 Modes
---------

The two modes are set by the ports listed below.

=====  =======  =========  ===============================================
Mode   scan_en  test_mode  Use
=====  =======  =========  ===============================================
func   0        0          normal operation
shift  1        1          scan shift, both clocks at 10 ns
=====  =======  =========  ===============================================

When test_mode is 1 the synchronized resets are held inactive, so that scan
shift is not disturbed by reset. Shift mode leaves every register of both
domains undefined, so both resets are applied, with test_mode at 0, before
func mode is used.

In the RTL, scan_out[8:0] of both levels is 0 and scan_out[9] of the top
follows scan_in[9]. Chains are stitched after placement, and the chain plan
is given in the Odiham-AGE Plan.

6. Requests that meet
=====================

6.1 Learn against a sweep of the same age row
---------------------------------------------

A learn or refresh of an entry of word w is ordered before the sweep of w when
the owner samples it before E1 of that sweep, and after the sweep when it is
sampled at E1 or later, E1 included. The age that the sweep writes back at E7
is the result of applying, to the stored age, first all commands ordered
before the sweep that were not yet written, then the sweep, then all commands
sampled at E1 to E6. A command sampled at E7 or later is applied to the value
written at E7. None of these commands is lost, none is applied twice, and no
earlier value is written over a later one.

The expiry mask is taken from the age after the commands ordered before the
sweep. A command ordered after the sweep does not clear an expiry bit. The
top's learn filter cancels such a delete (section 6.2).

At the top a learn or refresh is ordered against the words by its dispatch
from the learn FIFO, which the ports do not show. A command accepted while
its word is in flight can be applied before or after that sweep, and both
outcomes are correct. Ordered before, a learned entry leaves the sweep at
FULL or FULL - 1, as it was hit or not. Ordered after, it leaves at FULL.
In the final drop, a reread opens its age row as a sweep does, and the same
rules apply to it (section 8.8).

6.2 Learn against a delete
--------------------------

A delete of entry e that comes from the sweep of word w is cancelled when a
learn (not a refresh) of e is accepted at the learn port at or before the
edge that would load the delete into the notify register, and that learn is
ordered at or after the issue of w. This holds wherever the delete is at the
time of the learn: in the owner's pipeline, on its way back to the top, in
the delete queue, or about to be loaded. When the learn is accepted at the
edge that would load the delete, or at one of the two edges before it,
nothing may be loaded at that edge, and the next delete then follows one
cycle later. An entry that the filter has emptied can cost a cycle in the
same way when it reaches the head of the delete queue. A cancelled delete is
counted in CANCELS and is neither offered on the notify port nor broadcast.

With FULL_AGE of 2 or more, the outcome at the ports is therefore exact. After
a learn of e is accepted at edge A, no delete of e is loaded into the notify
register at A or later until e has aged out again, which takes at least
FULL_AGE - 1 further passes without a hit. With FULL_AGE of 1, a learn ordered
before the sweep of its word expires at that sweep unless the entry is hit,
and that delete is not cancelled.

A delete already loaded into the notify register stays there until it
transfers. A learn of e accepted while notify presents e does not cancel it
and is ordered after it. Seen from the learn engine, a delete of e that
notify presents at the edge where its learn of e is accepted precedes that
learn, and no later delete of e comes from a sweep ordered before the learn.

A refresh cancels nothing, because the age that it finds is 0 and stays 0.
In the final drop, this section applies to the deletes of a reread, with the
reread in place of the sweep, and a learn ordered between the clearing and
the reread keeps its entry without a delete (section 8.7).

6.3 Hit against a clear of the same bitmap row
----------------------------------------------

For a code 1 command of word w sampled at E1, the bank's row is read at E2
and cleared at E3. The clear write stores the OR of the masks that the queue
held for that row during C2, so a hit in them is seen by the next clearing
read of w. Their entries are freed at E3, except that a hit that joins the
queue for that row at E3 keeps the row's entry, which then holds that hit
alone and stays in use. A later hit takes an entry as section 3.3 gives.
Both are written after the clear, and are also seen by the next clearing
read. Within the window given in section 3.3, a hit is seen by one of two
consecutive clearing reads and never by both.

6.4 Hits on one bank or one row in one cycle
--------------------------------------------

All four lanes can hit one bank, or one row, in the same cycle. Hits to a
row that has an entry are ORed into it. Hits to new rows take free entries in
ascending lane order, and lanes that hit the same new row share one entry.
Lanes that hit the same entry give the same result as one hit.

6.5 Queue overflow
------------------

A hit to a new row that finds no free entry in its bank queue is dropped at
its allocation edge H+1. The drop is counted in HIT_DROPS and sets the
overflow flag of its bank and row. There are 1,024 flags in each partition,
one per bank and row.

A code 1 read of a row whose flag is set during C2 returns all 64 bits set,
and the flag is cleared at E3. A drop to the same row at E3 wins, and the
flag stays set for the next read. A drop at allocation edge H+1 is thus seen
by the first clearing read of its row whose read edge E2 is at or after H+1,
so no live entry of that word expires in that sweep. The flag affects no
other row. STATUS bit 1 is set while any flag of the partition is set.

6.6 Read without clear against queued hits
------------------------------------------

A code 2 command of word w sampled at E1 returns at E3 the OR of these:

* the row as stored in the bank,
* all 64 bits if the row's overflow flag is set during C2,
* the masks that the bank queue holds for the row during C2,
* the hits of the row in the ingress register during C2.

It therefore includes all hits to the row sampled at the ingress at or
before E2 since the row's last clear, and no hit sampled later. It writes
nothing into the bank, changes no queue entry and leaves the flag as it is.

6.7 Ring access during a reset
------------------------------

Words sampled while a node's ring domain is in reset are dropped, and a
frame whose header was dropped is lost as a whole. A frame whose header is
sampled at R+1 of the ring domain is served. During a main reset and the
initialization that follows it, a node answers as section 4.2 gives for a
busy main domain. An access executed while busy falls in the ring domain
(section 5.1) can receive either answer. So can an access executed in the 3
``clk_ring`` cycles after rst_n falls, which busy needs to reach the ring
domain. It is answered either as before the reset or with the error bit
set.

6.8 Hit against a delete of the same entry
------------------------------------------

A delete does not touch the bitmap or the ages. A hit on a deleted entry,
whose age is 0, changes nothing. If the entry is learned again before its
row is swept, a bitmap bit set before the learn counts as a hit in that
sweep.

7. Port rules
=============

The partition carries assertion checkers on its ports. The rules listed
below hold for each input. A broken rule fires an assertion, so the top
never breaks one and a testbench must not.

============  ============================================================
Input         Rule
============  ============================================================
sweep_valid   low during reset and initialization
sweep_code    not 3 while sweep_valid is high
sweep_word    commands for one bank at least 8 cycles apart
learn_valid   low during reset and initialization, and not high while
              the learn queue holds 4 commands
learn_kind    not 2 (spare) or 3 while learn_valid is high
merged_valid  sampled high only at E5 of an owned command of code 1 or 2
all valids    not X after reset
============  ============================================================

A command that breaks one of these rules is ignored. A learn of kind 2 or 3
takes no queue entry and returns no credit. While a valid output is low, the
data output that it qualifies is undefined. In the final drop, the rules for
sweep_code, sweep_word and merged_valid are those of section 8.10.

8. Final RTL drop
=================

The final drop adds delete confirmation. It keeps every port of both levels,
and sections 1 to 7 hold for it except where this section changes them.
Each base section that the drop changes points here. The design behind the
drop is described in section 12 of the Odiham-AGE Plan.

8.1 Operation
-------------

While CONFIRM_WINDOW is not 0, an entry that a sweep finds at age 1 and not
hit is set to age 0 as in the base, but it is not deleted at once. Its word
waits at least until its due edge and is then reread from all eight
partitions without clearing, when section 8.6 issues the reread. Each
waiting entry that was hit since its sweep is set to FULL and kept. Each
that was learned in the meantime is kept as it is. The others are deleted.
While CONFIRM_WINDOW is 0, every word is swept with code 1 and the engine
behaves as the base revision.

8.2 Sweep codes
---------------

The codes of sweep_code in the drop are listed below. Code 0 does nothing.

====  ====================  ===========================  ====================================
Code  Command               Bitmap word, all partitions  Owner
====  ====================  ===========================  ====================================
1     read and clear        as section 3.2               sweep update, mask of deletes
2     read without clear    as section 6.6               confirmation of its word (8.5)
3     read, clear and hold  as code 1                    sweep update, mask held (8.4)
====  ====================  ===========================  ====================================

The top drives merged_valid to the owner during C4 of each owned command of
code 1, 2 or 3. The owner drives expiry_valid high during C7 of each owned
command of code 1, 2 or 3, even when the mask is 0. A code 1 or code 2 mask
is a mask of deletes and goes to the learn filter and the delete queue. A
code 3 mask is a mask of held entries and produces no delete.

8.3 Registers
-------------

The top node has the registers listed below in addition to those of section
4.3.

=======  ==============  ====  ======  ==========================================
Address  Name            Type  Reset   Contents
=======  ==============  ====  ======  ==========================================
0x07     CONFIRM_WINDOW  rw    0x0040  [6:0] confirmation window W in ``clk``
                                       cycles, 0 to 64, 0 turns confirmation off
0x08     REREADS         ro    0       rereads issued
=======  ==============  ====  ======  ==========================================

A write of CONFIRM_WINDOW is checked on its whole 16-bit data word. A value
above 64 fails, returns the error bit and changes nothing, so a write of
0x0080 fails although bits [15:7] of the register are unused. Any access of
CONFIRM_WINDOW fails while the main domain is busy, as for CONTROL. A ring
reset sets CONFIRM_WINDOW to 64. The main domain uses a new value no later
than three ``clk_ring`` cycles after the edge that executed the write.

Each partition node has the registers listed below in addition to those of
section 4.4.

=======  =====  ====  =====  ===============================================
Address  Name   Type  Reset  Contents
=======  =====  ====  =====  ===============================================
0x05     HELD   ro    0      bits set in the owner's code 3 masks
0x06     KEPT   ro    0      held entries kept by their reread, because they
                             were hit or learned
=======  =====  ====  =====  ===============================================

In the drop EXPIRED counts the bits of code 1 and code 2 masks only. Summed
over the partitions, EXPIRED still equals DELETES plus CANCELS of the top
once no delete is left in the top. With confirmation on since the main reset,
HELD equals EXPIRED plus KEPT in each partition once no word waits. All
four counters are 16 bits wide, wrap, and are cleared by a main reset.

8.4 Clearing with hold
----------------------

A code 3 command is a code 1 command for the bitmap and the ages. The owner
updates the 64 ages of w by the sweep operation of section 1.3 and drives at
E7 the mask of entries whose age was 1 after the commands ordered before the
sweep and whose merged bit was 0. These entries are now at age 0. When the
mask is not 0, the owner holds it for w, and w waits. The owner holds at
most 10 waiting words. Their masks are not deletes, are not counted in
EXPIRED, and are counted in HELD.

8.5 Confirmation at the owner
-----------------------------

An owned code 2 command for the owner's oldest waiting word w is its
reread. Its port events have the edges of section 3.2. The command is
sampled at E1, every partition registers the bitmap word of section 6.6 at
E3, the owner samples the merged word m at E5 and registers the expiry mask
at E7. The owner reads the age row of w at E2 and writes it back at E7. It
applies the update listed below to each field, where a is the field's age
after the commands ordered before the reread.

======  ========  ===  =========  ======  ======================================
Held    a         m    New age    Expiry  Case
======  ========  ===  =========  ======  ======================================
yes     0         1    FULL       0       hit since the sweep, kept (KEPT)
yes     0         0    0          1       confirmed, deleted (EXPIRED)
yes     not 0     any  a          0       learned while waiting, kept (KEPT)
no      any       any  a          0       not held, unchanged
======  ========  ===  =========  ======  ======================================

A learn or refresh sampled at E1 to E6 of the reread is applied after this
update, as section 6.1 gives for a sweep. It does not clear an expiry bit.
The word stops waiting at E7. An owned code 2 command for any other word
writes nothing, returns a zero mask, and changes no age.

The oldest waiting word is taken at E1 after any word that stops waiting at
the same edge. When two owned code 2 commands are sampled exactly 6 cycles
apart, the first word stops waiting at the E1 of the second, and the second
command is the reread of the next oldest word.

A hit counts for the reread when section 6.6 includes it in the reread's
bitmap word. That holds for every hit to the row that was sampled at the
ingress at or before E2 of the reread and that the clearing read of w did
not see. A dropped hit sets the overflow flag of the row, so a reread
after a drop keeps every held entry of w. The flag stays set for the next
clearing read.

8.6 Reread issue at the top
---------------------------

A word waits at the top from the arrival edge A (E8) of its non-zero code 3
mask. Its own due edge is A + W, or A + 1 when W is 0, with W as held by the
main domain at A. The waiting words of each partition form a list in
arrival order of at most 10 words. A word becomes due at the later of its
own due edge and one edge after the word before it in its list became due.
Only the oldest word of a list can be reread. The sequencer writes a
non-zero mask into its list at A + 1, so a word that arrives at A counts in
its list's length (step 2) and as waiting (step 3) from A + 2. Its slot is
reserved throughout.

Each edge X the sequencer issues at most one command, chosen by the first of
the steps below that applies. Let n be the next word of the sweep and p its
partition n[2:0]. Let S be the number of edges since the last clearing of
word 0, or since the main reset, at which no clearing was issued, counted
up to 256. The pass budget is open while S is below 256.

1. Forced reread. The clearing of n is held back, either because W is not
   0 and all 10 slots of p are reserved or because n waits. The oldest word
   of p is due, and rules a, b and e allow its reread. That word is reread,
   whatever S is.
2. Early reread. The oldest word of a partition b is a candidate when it is
   due, rules a to e allow its reread, and one of the following holds: all
   10 slots of b are reserved; the word is one of the words n to n + 8 of
   the sweep; the pass budget is open and at least 8 words of b wait; or
   CONTROL.sweep_enable is 0. The first candidate after the partition last
   reread, in the order 0 to 7, is reread. After a main reset the search
   starts at partition 0.
3. End of the pass. n is word 0, the pass budget is open and a word waits
   in one of the lists. The oldest word of the first partition after the
   one last reread, in the order 0 to 7, whose oldest word rules a, b, d
   and e allow, is reread. Partition 0 is passed over while S is 251 or
   more and its oldest word has macro 0, and while S is 250 or more and its
   oldest word is word 0, so that rule f cannot hold the clearing of word 0
   past S = 256. When no word qualifies, nothing is issued.
4. Clearing. CONTROL.sweep_enable is 1, rule f allows it, and n does not
   wait. It is issued with code 3 when W is not 0 and fewer than 10 slots of
   p are reserved, and with code 1 when W is 0 and rule e holds for it.
5. Nothing is issued.

The rules for a reread of word v of partition b = v[2:0] and age macro
x = v[3] at edge X are listed below.

=====  ===================================================================
Rule   Condition
=====  ===================================================================
a      no reread for partition b was issued at X-5 to X-1
b      no command owned by partition b for age macro x was issued at X-5
c      none of the words n to n+4 is a word of partition b and macro x
       (not applied to a forced reread, nor at an edge at which step 4
       cannot issue a clearing)
d      the word is due
e      the free entries of the delete queue are at least the code 1 and
       code 2 commands in flight plus one
f      for the clearing of n, no reread for partition p and macro n[3] was
       issued at X-5, and no reread of n at X-6 to X-1
=====  ===================================================================

A slot of partition p is reserved from the issue of a code 3 command of p
until the arrival of its mask at A if that is 0, so the issue at A + 1 no
longer counts it, or else until the issue of the word's reread. Every edge
without a clearing, whether it issues a reread or nothing, counts in S.
Outside the end of a pass, a word is reread only when
its partition's slots are all reserved, when its partition holds 8 words
and the pass budget is open, when its next clearing is at most 8 words
ahead, or while the sweep is stopped. Step 1 rereads it at the latest when
its next clearing is held back for it. At the end of a pass the budget that
is left goes to the waiting words, so that a pass carries few words into the
next, and those it carries are the ones cleared last. The pass is counted
between clearings of word 0, so a reread of word 0 neither starts a pass
nor counts in PASSES. A pass lasts 1,024 cycles plus one for each edge
without a clearing, so it ends within 1,280 cycles unless rereads or edges
at which nothing is issued come after S has reached 256. REREADS counts
every reread. No command is issued during a reset or the initialization.
Section 12.5 of the Odiham-AGE Plan gives the pass lengths that these rules
produce, and those of the rules of release 1.1, which issued a due reread
ahead of the clearing while fewer than 256 rereads had been issued in the
pass.

8.7 Deletes and learns at the ports
-----------------------------------

A held entry e of word w is offered on the notify port and broadcast to the
pipes exactly when its reread deletes it and the learn filter does not
cancel it. The learn filter works on a code 2 mask as section 6.2 gives,
with the issue of the reread in place of the issue of the sweep. The first
delete of a word is loaded into the notify register at E10 of its reread at
the earliest, so no delete of a held entry is loaded before E(W + 18) of its
clearing. Deletes are offered in the order of the rereads that produce them
and in ascending order of e[5:0] within a word, which is no longer the
sweep order.

Confirmation delays every delete of a held entry by at least W + 8 cycles
against the base, where the first delete is loaded at E10 of the clearing.
A word is reread before its next clearing at the latest, so while every pass
ends within 1,280 cycles the added delay stays below 1,536 cycles. It is
about one pass for most words, because section 8.6 rereads a word early only
when its partition fills, when its next clearing nears or at the end of its
pass. Back-pressure at the notify port adds to both figures as in section
2.3. Stopping the sweep adds nothing, because a word that waits is reread
once it is due while CONTROL.sweep_enable is 0.

The outcomes seen at the ports for a held entry are listed below.

============================================================  ===============================
Event between the clearing of w and the load of e's delete    Outcome for e
============================================================  ===============================
hit sampled at the ingress at or before E(W + 10) of the      kept at FULL, never deleted
clearing, and not seen by the clearing read
hit sampled later, at or before E2 of the reread              kept at FULL, never deleted
hit sampled after E2 of the reread                            deleted, the hit is ignored
                                                              (section 6.8)
hit of the row dropped after the clearing read, its flag set  kept at FULL, never deleted
during C2 of the reread (section 6.6)
hit of the row dropped later                                  deleted; the row's flag stays
                                                              set for its next clearing
learn of e accepted at or before the edge that would load     kept, never deleted (KEPT, or
its delete and ordered after the clearing                     CANCELS when ordered after the
                                                              reread)
refresh of e                                                  no effect, e is confirmed as if
                                                              it were not refreshed
no hit, learn or drop                                         deleted
============================================================  ===============================

A learn engine that refreshes an entry during its window therefore does not
keep it. Only a hit or a learn does.

8.8 Requests that meet
----------------------

The outcome of each meeting on one word, row or entry is listed below. Where
the top's choice of edge is not seen at its ports, both outcomes are
correct, as in section 6.1.

==============================================  ===============================================
Meeting                                         Outcome
==============================================  ===============================================
reread and a learn or refresh of its age row    as section 6.1 with the reread in place of the
                                                sweep. Commands ordered before it are applied
                                                first, those sampled at E1 to E6 after it, none
                                                is lost or applied twice
learn of a held entry ordered before the        applied at FULL, found non-zero by the
reread                                          reread, neither deleted nor rewritten
learn of a held entry ordered after the         applied after the confirmation. The expiry bit
reread                                          stays set, and the learn filter cancels the
                                                delete when the learn is accepted at or
                                                before its load edge (section 6.2)
refresh of a held entry before the reread       finds age 0 and does nothing
refresh of a held entry after the reread        applied to the confirmed age, FULL or 0
reread and a hit to its row                     section 6.6 and the table of section 8.7
reread and a clearing of the same word          never meet. The reread comes at least 9 cycles
                                                after its own clearing, and the next clearing
                                                of the word at least 7 cycles after the reread
reread and a clearing of another word of the    both proceed, on different rows, and never 5
same partition                                  cycles apart on one age macro
two rereads of one partition                    at least 6 cycles apart, in arrival order. At
                                                exactly 6, the second finds the first word no
                                                longer waiting (section 8.5)
rereads of two partitions due at one edge       round robin, as section 8.6 gives
reread and the bank queue of its bank           the queue pauses its drain at the read edge E2
                                                only, because a code 2 command has no clear
                                                write at E3. Nothing is written to the row
                                                at its read edge
delete of a reread and a learn at its load      as section 6.2, the load is suppressed
edge
==============================================  ===============================================

8.9 Resets and window changes
-----------------------------

A main reset discards every waiting word without a delete, together with
the held masks, the top's lists and reserved slots and the reread count of
the pass. The table is empty after it, as in section 5.1. CONFIRM_WINDOW
keeps its value through a main reset alone and is taken again by the main
domain within three ``clk_ring`` cycles after R, so the first word after the
initialization is issued with code 3 unless the window is 0.

A ring reset alone returns CONFIRM_WINDOW to 64 and does not interrupt the
main domain. Words that wait keep their due edges, and words whose masks
arrive after the main domain holds 64 are due 64 cycles after their
arrival. HELD, KEPT and REREADS are kept. When both resets are applied, the main reset's outcome holds and
the window is 64 from three ``clk_ring`` cycles after the later R. The
minimum reset lengths of section 5 are unchanged.

A write of CONFIRM_WINDOW while words wait changes no due edge that a word
already has. The new value applies to masks that arrive from the edge at
which the main domain takes it, and to the code of clearings issued from
that edge. After a write of 0, words that wait are still reread by the
rules of section 8.6, before their next clearing at the latest, and deleted
or kept as section 8.5 gives. After the window is lowered,
a word can become due later than its own due edge, by the rule of one edge
after the word before it in its list.

8.10 Port rules in the drop
---------------------------

The rules listed below replace those of section 7 for sweep_code, sweep_word
and merged_valid. The rules for the other inputs are unchanged. The
spacings hold for the port edges of section 3.2, at which the owner writes
an age row 5 cycles after it reads it. A spine register that moves the
merged word and the expiry mask changes that distance, and the spacings
must then be derived again before the register is built.

============  ==============================================================
Input         Rule
============  ==============================================================
sweep_code    any of 1, 2 and 3 while sweep_valid is high
sweep_word    commands of code 1 or 3 for one bank at least 8 cycles apart
sweep_word    owned commands of code 2 for one partition at least 6 cycles
              apart
sweep_word    no two owned commands for one age macro exactly 5 cycles apart
sweep_word    an owned code 2 command for w at least 9 cycles after the code
              3 command for w, and the next code 1 or 3 command for w at least
              7 cycles after it
sweep_word    at most 10 words of one owner held at once, each from E7 of its
              code 3 command to E7 of its reread
sweep_word    owned code 2 commands of one partition for its held words in the
              order of their code 3 commands
merged_valid  sampled high only at E5 of an owned command of code 1, 2 or 3
============  ==============================================================

A code 2 command may be sampled in any cycle relative to other commands of
its bank. A code 3 command that finds all 10 slots of its owner in use
breaks a rule, and its mask is not held.
