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

2. Views
========

The views listed below are delivered for the partition and for the top, in
the base revision and in the revision with delete confirmation. Both
revisions share one outline and one pin plan. The top-level make builds
each view from a clean checkout.

=========  ==================================================================
View       Contents
=========  ==================================================================
GDS        final layout, with the partitions merged in at the top
LEF        abstract with pins, supply pins and blockages
Liberty    timing models at the slow, fast and typical corners, written one
           corner per session from constraints without driving cells on the
           clocks
netlist    routed Verilog netlist, taps and fill removed
SPEF       extracted parasitics, one set, since the kit has one RC corner
SDC        constraints of the modes func and shift, without driving cells
=========  ==================================================================

Each figure that rests on the SRAMs' typical-only views is an estimate,
including the slow and fast Liberty of any level that contains them.

3. Reset and flush
==================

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

4. Port timing
==============

The port budgets at the top are those of the specification. They are
counted from the mean clock arrival at the block's registers and are listed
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
and the two are asynchronous. In shift mode both run at 10 ns.

5. Deletes
==========

A delete is offered once on the notify port and reaches each pipe two
cycles after its transfer. The latencies that the chip sees are listed
below.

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
the order of their requests, 27 ``clk_ring`` cycles after the request went
in. Frames, registers and error rules are given in section 4 of the Interface
Specification.

As an example, a write of 10 to FULL_AGE of P2 (hop 3, address 0x01) is sent
as the header 0x4301 followed by the data word 0x000A. It returns as the
response header 0xC001 with the data word 0x000A. A write of 0, or an access
to any register but STATUS during a main reset and the initialization after
it, returns the error bit set and changes nothing.

The configuration is written after each ring reset. A main reset leaves it in
place. Counters are 16-bit and wrap. DELETES can wrap in 65,536 cycles (58 us),
so software that needs exact totals reads it at least that often.

7. Supply
=========

The top's supply pins are its M7 straps, 0.544 um wide, with VDD and VSS
pairs every 10.8 um across the whole die. They run over the partitions and
carry each partition's M6 supply pins. The chip's M8 grid drops onto these
straps where its straps cross them, and these crossings are the top's feed
points. The IR-drop budget of the top, 2.0% of the supply from the feed
points to the partitions' pins, assumes M8 straps over the block at a pitch
of 21.6 um or less. That pitch is to be confirmed by the top's IR analysis.

8. Scan
=======

The top has 10 scan chains. Chain k, for k from 0 to 7, runs on ``clk``
through chain k of each partition, about 4,700 flops. Chain 8 runs on
``clk_ring`` through the ring flops of each partition and of the top, and
chain 9 holds the top's own ``clk`` flops. Shift with test_mode and
scan_en high and both clocks at 10 ns. test_mode holds the synchronized
resets inactive, so the resets do not disturb the shift.
