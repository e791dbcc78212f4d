.. ---------------------------------------------------------------------------
.. ci_gate_1.rst
.. Placement gate of both levels and its bad inputs
.. ---------------------------------------------------------------------------

=======================
Placement gate, run 1
=======================

The placement gate (``flow/common/gate.tcl``, ``make partition-gate`` and
``make top-gate``) reads a placed level with the sign-off SDC of each mode
and stops on an SDC query that matches nothing, a gap that ``check_setup``
reports (unconstrained endpoints, unclocked registers, missing port delays,
loops), a macro that is loose, turned, off the manufacturing grid, outside
the die or overlapping another, and a supply pin off its rail.

Its first run on the placed partition failed on a real fault. The nine
scan-out buffers that the stitch stage adds had no VDD or VSS, because the
stage did not connect the rails after creating them::

    gate: 18 supply faults
      scan_out_buffer_0/VDD
      scan_out_buffer_0/VSS
    gate: FAIL

The stitch stage now runs ``global_connect`` before saving. A copy of the
partition's func SDC with the clock port misspelt failed as it must::

    gate: 1 constraint queries with no match
      get_ports no_such_port
    gate: check_setup reports gaps
    gate: FAIL

The first run of continuous integration from a clean checkout failed the
gate with 4,843 unconstrained scan-enable pins, because the gate read the
flow's SDC, which leaves scan_en free for repair. The gate now reads the
func and shift SDCs that sign-off reads, and passes in both modes.

=========================  ===========================  ====================
Input                      Before                       After
=========================  ===========================  ====================
placed partition           FAIL, 18 supply faults       PASS
misspelt clock port        FAIL, 1 unmatched query      (bad input, kept out)
clean checkout, flow SDC   FAIL, 4,843 unconstrained    PASS, func and shift
=========================  ===========================  ====================

On the placed top the gate first failed on two notes of the timer about the
partitions' timing models (pins that a model cannot show to switch as one),
which are no constraint gaps. The gate now counts only the timer's own gap
warnings, and the placed top passes in both modes; the misspelt clock port
above still fails. The top's gate runs with ``make top-gate`` and is not part
of continuous integration, which places the partition alone.
