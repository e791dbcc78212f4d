=====================================================
 Final drop, top closed again on the recovered partition
=====================================================

The area recovery of ``runs/area_recovery_1.rst`` changes the drop's
partition, and with it the partition's timing views. The top synthesizes
against those views, so its netlist, placement, tree and routes all moved:
synthesis of the top read 16,580 cells and a clock missed by 27 ps by its
estimate, against 16,631 cells and 34 ps for release 1.2. These runs closed
the drop's top again in the frozen outline. Each is one ``make
confirm-top-final`` from the same partition (run 2h of the area record)
unless noted, judged on the flow's final report at SS and on ``signoff
run signoff/age_engine_confirm.toml --only slack`` (setup at SS in mode
func, OCV and uncertainty in).

====  ==================================================  ==========  ==========  ==============================
Run   Change                                              Flow (ps)   Sign-off    Worst path
                                                                      (ps)
====  ==================================================  ==========  ==========  ==============================
t1    partition of run 2f (spare slack to area)           -47.4       n/m         delete queue arrival register
                                                                                  to the sequencer's issue choice
t2    partition of run 2h, release 1.2's top settings     -38.1       -25.5       partition 1 scan_out[5] to
                                                                                  partition 2 scan_in[5]
t3    t2, buffer at partition outputs with over 100 ps    -38.1       n/m         as t2 (no pin buffered)
      of slew and setup under the margin
t4    t2, buffer at partition outputs with over 288 ps    +3.2        -6.2        notify_ready, learn_index and
      of slew                                                                     learn_valid into the spine
t5    t4, ECO setup margin 20 ps                          -2.8        -4.6        notify_ready to the delete
                                                                                  queue's count
t6    t5, three ECO rounds                                -164.0      -154.4      partition 6 scan_out[1] to
                                                                                  partition 7 scan_in[1]
t7    t5, hold padding keeps 15 ps of setup, and cells    +4.1        +2.8        partition 1 scan_out[4] to
      within 4 um of a pin buffer may move aside                                  partition 2 scan_in[4]
====  ==================================================  ==========  ==========  ==============================

n/m: not measured. Hold read +4.5 ps in sign-off in run t7 (+5.0 to
+4.9 ps in runs t4 and t5).

Runs that took hold cells off the late port paths regardless of hold and
padded again (the same database came back, and with 15 ps kept for setup
+0.8 ps in the flow), and one that delayed the clock of the registers that
end late port paths (none qualified: before the ECO those paths meet by
more than 20 ps) were tried and left out; their code was removed.

1. Run t1: the partition that gave spare slack to area
======================================================

The top missed by 47.4 ps in the flow after two ECO rounds, on paths from
the delete queue's arrival register ``expiry_word`` into the sequencer's
issue choice, 28 cells deep. Global routing overflowed by 5,985 tracks
(2,290 in release 1.2), the first ECO round added 1,085 buffers and its
incremental routing left an overflow of 1,815. Detailed routing read -73.1
ps before the ECO against -13.9 ps after global route. The partition of
run 2h places 32 um2 less than run 2f with better setup of its own, and
the recovery kept it instead (area record, section 2.1).

2. Run t2: a partition scan output with 10 fF of wire
=====================================================

With the partition of run 2h the flow missed by 38.1 ps and sign-off by
25.5 ps on one path of scan chain 5 in mode func, from partition 1's
``scan_out[5]`` to partition 2's ``scan_in[5]``. The partition's pin drove
10.2 fF of wire to the top's first buffer and saw 247 ps of slew, and the
model took 486 ps from the clock to the pin::

    464.0  464.0 ^ u_partition1/clk (age_partition)
    486.2  950.2 ^ u_partition1/scan_out[5] (age_partition)       slew 247.4
    104.8 1055.0 ^ load_slew25237/Y (BUFx2_ASAP7_75t_L)
    ...
     16.1 1360.4 ^ u_partition2/scan_in[5] (age_partition)
                      -38.1   slack (VIOLATED)

Before the ECO the same path met by 57.4 ps, but the pin saw 383.7 ps of
slew against its 320 ps limit (and partition 1's ``scan_out[4]`` 346.9
ps). The ECO's design repair mended the slew with buffers along the wire,
the first of them some 50 um from the pin, and setup repair does not
buffer at a hardened block's pin. The cause is the class of partition
outputs routed past the slew limit.

Fix (run t4): ``flow/common/eco.tcl`` puts a buffer at the pin of each
hardened block's output whose extracted slew exceeds what design repair
aims at, 320 ps less its 10% (``ECO_PIN_BUFFER_SLEW_PS = 288``), in the
first round, before design repair; only where ``TOP_ECO_PIN_BUFFER_CELL``
names a cell, which the drop's make call does (BUFx4_ASAP7_75t_SL) and the
base's does not. Three pins took one. A criterion of 100 ps with setup
under the margin (run t3) buffered none, since the path had slack before
the ECO.

3. Runs t4 and t5: the west ports
=================================

What is left are inputs from the west edge into the middle of the spine,
the class of release 1.2's own closure (``runs/drop_layout_1.rst``, section
2). In sign-off they read about 10 ps worse than in the flow, for two
reasons seen on ``notify_ready`` to ``u_delete_queue.entry_count[0]``:

* the port budget counts from the register nearest the mean clock
  arrival, which the flow, with two corners loaded, picks at 717.4 ps and
  sign-off, one corner at a time, at 729.4 ps;
* the capture register's early arrival is 6.6 ps later in sign-off
  (639.8 against 633.2 ps), on sign-off's own extraction.

The data paths agree within 1.3 ps (293.2 against 291.9 ps). Under the 5%
derates the capture's early arrival lies about 80 ps before the mean late
arrival of a 720 ps tree, so these paths have about 310 ps at SS from the
west edge, where hold padding at FF takes its share: the worst of them
carry one or two hold cells on the stem they share with short paths to
later registers.

With the ECO's setup margin raised from 10 to 20 ps for the drop's top
(``TOP_ECO_SETUP_MARGIN``, run t5), more hold cells on late paths came off
(48 against 37) and sign-off's miss fell from 6.2 ps on 16 ends (39.7 ps in
all) to 4.6 ps on 8 (11.3 ps in all). A third ECO round (run t6) rerouted a
scan path of partitions 6 and 7 into a miss of 154 ps and was left out.

4. Run t7: hold padding keeps setup, pin buffers at their pins
==============================================================

With hold padding kept 15 ps clear of setup (``TOP_ECO_HOLD_SETUP_MARGIN``,
5 ps for the base), the west ports came to +14.6 ps and more in the flow.
One sign-off miss of 4.4 ps was left, on scan chain 4 from partition 1 to
partition 2: its pin buffer stood 37 um from the pin, where the fill had
left room in the full spine, behind 9.9 fF of wire. The ECO now lets the
cells within 4 um of each pin buffer move aside in its legalization, so
that the buffer stands at the pin. Sign-off's slack check then passed,
setup +2.8 ps and hold +4.5 ps at their worst, with the flow's final report
at +4.1 ps on that same scan path. This is the layout that the release's
``make signoff`` rebuilds (``runs/signoff_full_6.rst``).
