=========================
Partition sign-off repair
=========================

These runs took the routed partition of ``partition_route_1`` from SIGNOFF
FAIL with five open items to a new whole sign-off run. The configuration
gained the crossings and one RTL pairing entry, and the layout was rebuilt
from the floorplan with a new flow SDC, named port buffers, a hold margin
at global route and a repeated detailed route.

Crossings
=========

The 59 unlisted crossings are the two reset synchronizers, the FULL_AGE
toggle with its held data, the snapshot request and acknowledge toggles
with the held snapshot, and busy into the ring domain. Seven
``[[crossing]]`` entries name them, the resets under the reset scheme, the
toggles and busy as synchronizers, and the two held words as qualified by
the toggles. Every crossing then passes.

RTL pairing
===========

The 516 registers that differed from the RTL were the 256 bits of
``age_after_pre``, the 256 bits of ``engine_word`` and the four bits of
``slot_refresh``, all in the age unit. The RTL reader turns the one-bit
unpacked arrays ``slot_refresh`` and ``pre_refresh`` into packed vectors
with element 0 at bit 3, while synthesis names the register of element 0
``slot_refresh[0]``. In the RTL reader's netlist of the age unit, bit 0
loads when slot 3 is chosen::

    assign _4514_ = slot_insert[3] ? learn_q_refresh : slot_refresh[0];

Pairing by name thus crossed elements 0 and 3, and 1 and 2, and every
register that reads the two arrays (the engine word through
``slot_refresh[engine_slot]``, the sweep word through ``pre_refresh``)
seemed to differ. The six-bit arrays beside them are named differently on
the two sides, so name pairing never crossed them. The netlist is right: the input of
``slot_refresh[0]`` loads ``learn_q_refresh`` when slot 0 is chosen, and
the equivalence check proves the placed netlist equal to the RTL. The two
arrays are listed under ``[[retimed]]``, after which all but four of the
16,245 compare points are proved. The four counter bits left rest on
random runs. Declaring the arrays as packed vectors in the RTL would remove the
entry.

Scan enable and hold
====================

The flow timed every stage with the functional SDC, which holds scan_en at
0 by case analysis. Repair after placement never saw the scan_en nets, and
the clock gates that the tree builder copies down to the leaves joined
them with their SE pins, so four pins reached 353 ps at SS. The flow now
reads ``constraints/age_partition/flow.sdc``, which takes the case
analysis off scan_en and test_mode. Both ports get a port buffer, the tree
behind scan_en is repaired at every stage, and the flow's own reports
cover it. Scan shift paths are now also padded for hold.

The two merged_data inputs met hold by 0.1 ps at global route, where the
margin was 0, and missed by 1.6 ps once extracted. Global route now pads
ends that miss 5 ps. Port buffers are named in the settings. A plain
BUFx2 at every port took 1,139 hold buffers at the tree instead of 738,
and detailed route then left 41 faults in the pin column of bank 4, and
still 23 after a second call::

    [WARNING DRT-9910] 41 violations are left after 13 rounds; this call does not close the route.
    detailed route call 2: 23 faults

Inputs therefore take the delay cell HB1xp67_ASAP7_75t_R, which serves
as their buffer and first hold pad, and outputs take BUFx2_ASAP7_75t_R.
That layout routed without a fault in one call. The route stage now calls
the router again, up to three times, while faults remain.

Results
=======

The table compares the last run of ``partition_route_1`` with the two
rebuilds. Hold buffers are those that repair added at the clock tree, and
slack comes from sign-off.

=== ================================ ========= ======== ======== ========
Run Change                           Hold      Router   Setup SS Hold FF
                                     buffers   faults   ps       ps
=== ================================ ========= ======== ======== ========
5   ``partition_route_1``            418       0        +29.7    -1.6
1   flow SDC, BUFx2 at every port    1,139     23       --       --
2   delay cell at the inputs         738       0        +59.8    +4.4
=== ================================ ========= ======== ======== ========

Run 2 is the committed flow. The scan_en port now drives one buffer, and
the tree behind it reaches 5,027 SE pins through at most 19 levels with a
fanout of 31 at most. The worst slew in the partition is 271 ps at SS, on
a scan input. The port registers lie 17.8 ps from the mean arrival, where
run 5 had 28.0. Its whole sign-off run (``build/so_part_full2``) passed 25
checks and failed only on the four pending rows that no longer fail::

    hold/func/FF pass 0.004408 ns (at least 0), u_counters.sum[0]$_DFF_P_/QN to u_counters.sum[3]$_DFF_P_/SI
    slew/func/SS pass 0 pins over; worst g_bank[3].u_queue.g_entry[2].mask[42]$_DFF_P_/SI 0.2713 ns (at most 0.32)
    setup_slack_func_SS_ns=0.0598  hold_slack_func_FF_ns=0.0044  port_skew_ns=0.0178
    clock_skew_ns=0.0502           clock_slew_ps=35.7            router_violations=0
    power_mw=82.8                  ir_drop_pct=0.77              utilisation_pct=72.8

Those rows and the one for the record were removed, and the run repeated
with ``--record`` (``build/so_part_full3``), which wrote the partition's
figures to ``runs/signoff.csv`` and ended SIGNOFF PASS with 27 checks
passed. ``runs/partition_close_1_signoff.txt`` holds its verdict lines.

Open
====

Hold at FF has 4.4 ps left, at a scan link, against the 4 to 6 ps that
timing across the top's hierarchy has been seen to lose. The partition was
not timed inside the top. The two SRAM views are typical only, so their
paths remain estimates. The hand-off views were written again from this
layout. Clock skew among the registers rose from 39.5 to 50.2 ps, inside
the limit, and was not studied.

Rebuild on the mended ring node
===============================

The ring node's late data word was mended in commit c562967 after the
passing run, so the partition was rebuilt from synthesis and run whole again
with ``--record`` (``build/so_part_full4``). Every check passed but slack:
hold at FF missed by 4.7 ps on five merged_data inputs into
``u_age_unit.merged``, whose hold budget at the port is zero. Extraction
read those ends up to 10 ps worse than the estimate at global route, where
only ends that missed 5 ps were padded. The margin at global route was
raised to 12 ps and the layout rebuilt from that stage
(``build/so_part_full5``).

===========  =========  =========  =========  =========
Run          Setup SS   Hold FF    Hold TT    Verdict
===========  =========  =========  =========  =========
81f5031      +59.8 ps   +4.4 ps    +9.3 ps    PASS
c562967, 5   +71.2 ps   -4.7 ps    -1.0 ps    FAIL
c562967, 12  +32.2 ps   -3.8 ps    -0.6 ps    FAIL
===========  =========  =========  =========  =========

The larger margin moved the miss by less than a picosecond, so padding at
global route does not reach these ends. The remaining two ends are left for
a hold ECO on the routed database, a scripted stage that is not written yet.
``runs/signoff.csv`` holds the figures of the last run.

Hold ECO on the routed database
===============================

A new stage (``flow/common/eco.tcl``, ``make partition-eco``) takes the
routed database, extracts it, reads the parasitics at both corners and pads
hold to 8 ps on the extracted wires. Standing cells and the clock tree stay
where they are, new cells go into the space the fill left, and only the nets
of new cells lose their wires and are routed again. The final stage reads
the parasitics at each corner too, where it had read them for one.

The repair found 10 ends under the margin in the session's fast view, where
sign-off, one corner at a time, had found two that missed. It padded them
with 749 delay cells (0.4% of cell area), and the router closed the 1,496
nets again without a fault::

    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 749 hold buffers.
    eco cells added or changed: 749, removed: 0, nets rerouted: 1496
    eco detailed route call 1: 0 faults

The whole sign-off run with ``--record`` (``build/so_part_full6``, 6.6
minutes) ended SIGNOFF PASS with 27 checks passed. The four pending rows
of hold at TT and FF were removed before it.

==============  =========  =========  =========  =========
Run             Setup SS   Hold FF    Hold TT    Verdict
==============  =========  =========  =========  =========
c562967, 12     +32.2 ps   -3.8 ps    -0.6 ps    FAIL
ECO, margin 8   +32.2 ps   +11.8 ps   +18.4 ps   PASS
==============  =========  =========  =========  =========

IR drop was 0.71% and power 83.4 mW. The excerpt is in
``runs/partition_close_6_signoff.txt``. The mutation check passed with six
survivors, which are listed in the bench's records.
