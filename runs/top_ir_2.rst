=========================
 Top IR drop, second run
=========================

The top may drop 2.0% of the 0.7 V supply from its feed points to the
partitions' M6 pins (Odiham-AGE Design Plan, section 10). The sign-off
command's ir check reads 4.68% (VDD) and 4.83% (VSS) on the last clean
build. This run reads from the check's own output where it draws each
partition's current. It then extends the project's own check so that each
partition draws its current cell by cell, from the partition's sign-off
power run, as well as evenly along its strips.

1. Sources of the sign-off check
================================

``make top-ir-sources`` runs ``scripts/ir_sources.py`` on the ir folder of
the top's sign-off run. Every segment of ``NET.current.csv`` is read. A node
inside a partition whose segment currents cannot cancel in any split into
inflow and outflow takes current from the solver's terminal links, which
the file does not list. Such a node on M6 joins only two M6 segments, so it
takes the sum of both. Feed points are left out. The sum over each
partition is compared with the power that the check's script charged to the
partition instance (83.4155 mW, 119.165 mA at 0.7 V), and the check fails
above 0.5%. It also fails when a file is missing, a line does not parse, or
an unbalanced node joins a via.

The check found exactly 21 source nodes per partition and net, one at the
middle of each M6 supply strip, and none at a crossing with the top's M7
straps. Their currents add up to the partition's current once, within
0.004%. The voltage file has one terminal node per partition and net, on M1
at the mean of the 21 strip middles. A netlist written by the same solver
script in a separate folder shows that this node joins each of the 21
middles through 1 mOhm, so the middles are tied together and share the
119.165 mA by their resistance to the feed points. The last column gives the
M6 length from the middle to the nearest strap::

    VDD: 787541 segments, 0.700 V, 673.511 mW charged in all
    partition      nodes    x (um)    y from      y to  least mA  most mA    sum mA charged mA next node um   terminal
    u_partition0      21    82.080   131.524   217.924     4.255    8.089   119.165    119.165        4.424   M1 (82.080, 174.724) 0.667530 V
    u_partition1      21   242.784   131.524   217.924     4.030    8.559   119.166    119.165        3.128   M1 (242.784, 174.724) 0.669664 V
    u_partition2      21   403.488   131.524   217.924     3.504    9.763   119.166    119.165        1.832   M1 (403.488, 174.724) 0.673763 V
    u_partition3      21   564.192   131.524   217.924     2.292   13.506   119.170    119.165        0.536   M1 (564.192, 174.724) 0.680888 V
    u_partition4      21    82.080     6.716    93.116     4.248    8.173   119.166    119.165        4.424   M1 (82.080, 49.916) 0.667259 V
    u_partition5      21   242.784     6.716    93.116     4.022    8.609   119.165    119.165        3.128   M1 (242.784, 49.916) 0.669360 V
    u_partition6      21   403.488     6.716    93.116     3.499    9.671   119.163    119.165        1.832   M1 (403.488, 49.916) 0.673374 V
    u_partition7      21   564.192     6.716    93.116     2.317   12.452   119.160    119.165        0.536   M1 (564.192, 49.916) 0.680228 V

    VSS: 804033 segments, 0.700 V, 673.511 mW charged in all
    u_partition0      21    82.080   131.140   217.540     4.360    7.427   119.166    119.165        5.320   M1 (82.080, 174.340) 0.033839 V
    u_partition3      21   564.192   131.140   217.540     3.475    8.906   119.167    119.165        1.592   M1 (564.192, 174.340) 0.026721 V
    u_partition4      21    82.080     7.100    93.500     4.362    8.183   119.164    119.165        5.320   M1 (82.080, 50.300) 0.032696 V

    node VDD u_partition4 M6 (82.080, 6.716) 7.474 mA, 4.424 um from the next node
    node VDD u_partition4 M6 (82.080, 11.036) 5.077 mA, 4.424 um from the next node
    node VDD u_partition4 M6 (82.080, 15.356) 4.275 mA, 4.424 um from the next node
    ok   sources_VDD u_partition4 119.166 mA at 21 nodes of 119.165 mA charged, 0.001 % apart
    PASS ir_sources

The partitions are drawn at their true total, so the check does not charge
the current 21 times. The high reading comes from where it is drawn. The
tied middles lie 4.4 um (VDD) and 5.3 um (VSS) of 0.288 um M6 from the
nearest strap in partitions 0 and 4, which hold the worst nodes. At
(82.080, 49.916) the west segment carries 4.122 mA over 4.424 um at
1.319 ohm/um, which is 24.1 mV of the 32.7 mV VDD drop of that node.
Partitions 3 and 7, whose middles lie 0.5 um from a strap, read 19.8 mV. A
partition's own grid joins its strips along their whole length, so this is
a limit of the check on an abstract with whole-strip pins, and the pending
row is reworded to say so.

2. Current drawn cell by cell
=============================

``scripts/top_ir.py`` now solves each net twice on the same network. The
even distribution is unchanged. In the placed distribution each instance of
the partition's sign-off power list (``power/instances.tsv``) draws its own
power, plus 1.5 mW for each fakeregfile_128x64 and 2.5 mW for each
fakeram7_64x256 (Design Plan, section 10, read from the partition's limits
file). The sum must match the partition's power figure within 0.5%. Every
instance is placed from the partition's final DEF with the SIZE of its LEF
cell, mapped to the top by the partition instance's origin and orientation
(N in the north row, FS in the south row), and its current goes to the
nearest crossing of that partition's M6 strips with the top's M7 straps. A
cell larger than 1 um is cut into points 1 um apart, so a macro draws over
its footprint. The top's own power is spread over the spine straps in both
distributions.

The power list holds 40,157 instances with power and sums to 66.4155 mW.
With the macro additions it gives 83.4155 mW, of which the ten macros draw
72.92 mW and the standard cells 10.49 mW. The macro columns therefore
dominate, not the age channel or the queue regions. The pair g_bank[2] and
g_bank[3] draws 15.4 mW over 17 um by 33.6 um. The worst placed node of
every partition lies on the strap that crosses that pair.

The run used the layouts of the last clean build and the partition's last
sign-off power run. The worst drop at a partition pin node is given below
for each net and distribution.

=====  ============  ========  =====================  ==================
Net    Distribution  Drop      Share                  Location (um)
=====  ============  ========  =====================  ==================
VDD    even          5.41 mV   0.773% (u_partition6)  (336.856, 15.356)
VDD    placed        12.70 mV  1.815% (u_partition4)  (45.256, 15.356)
VSS    even          5.52 mV   0.789% (u_partition3)  (497.800, 200.260)
VSS    placed        12.41 mV  1.773% (u_partition6)  (368.200, 7.100)
=====  ============  ========  =====================  ==================

::

    VDD: placed cells drawn 962.158 mA, delivered 962.158 mA, 100 solver steps
    most at a node       0.565 mA                                   2.156 mA
    ok   ir_drop_VDD 5.414 mV 0.773 % of 0.700 V at (336.856, 15.356) um in u_partition6, limit 2.00 %
    ok   ir_drop_VDD_placed 12.703 mV 1.815 % of 0.700 V at (45.256, 15.356) um in u_partition4, limit 2.00 %
    ok   ir_drop_VSS 5.522 mV 0.789 % of 0.700 V at (497.800, 200.260) um in u_partition3, limit 2.00 %
    ok   ir_drop_VSS_placed 12.411 mV 1.773 % of 0.700 V at (368.200, 7.100) um in u_partition6, limit 2.00 %
    PASS top_ir

Both distributions pass, but the placed one leaves a margin of only 0.19%
(VDD). With each macro drawn at its centre instead of over its footprint,
22.0 mA lands on one crossing and the placed drop reads 7.7% (VDD) and 7.2%
(VSS), so the figure depends on how a macro's current reaches the strips.

The top's own power was read wrongly before this run. The sign-off figure
of age_engine (673.511 mW) includes the partitions at their own power, and
it was spread over the spine as the top's own. The check now subtracts the
eight partitions. The table below shows the effect on the even
distribution.

=====  =======================  =====================
Net    Top at 673.511 mW        Top at 6.187 mW
=====  =======================  =====================
VDD    7.45 mV, 1.064%          5.41 mV, 0.773%
VSS    7.72 mV, 1.102%          5.52 mV, 0.789%
=====  =======================  =====================

``make top-ir-check-sparse`` keeps one feed point in ten, and the check
fails in both distributions, as it must::

    MISS ir_drop_VDD 100.692 mV 14.385 % of 0.700 V at (336.856, 23.996) um in u_partition6 > 2.00 %
    MISS ir_drop_VDD_placed 159.593 mV 22.799 % of 0.700 V at (336.856, 23.996) um in u_partition6 > 2.00 %
    MISS ir_drop_VSS 157.388 mV 22.484 % of 0.700 V at (335.800, 33.020) um in u_partition6 > 2.00 %
    MISS ir_drop_VSS_placed 219.136 mV 31.305 % of 0.700 V at (335.800, 24.380) um in u_partition6 > 2.00 %
    FAIL top_ir

The self-test still matches the closed form (39.150822 mV).

3. Not checked
==============

The model still ends at the partitions' M6 pins. A cell's current goes
straight to its nearest crossing, so the partition's own M5 and M6 grid,
which would spread it over several crossings, is left out. This makes the
placed figure a bound on the high side for standard cells but not for the
macros, whose footprint spreading is an assumption. The macros' power is
the plan's estimate, not a measured figure. Every partition draws the same
power list, so differences between the partitions' workloads are not seen.
Current density in the straps and vias is not checked. The make targets
were run with their layout variables pointed at the last clean build, and
the check was not run on a rebuilt layout.
