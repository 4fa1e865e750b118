.. ============================================================
.. route.rst  Records of the routed runs
.. ============================================================

===================
Run record: routing
===================

The runs below continue P08 and C05 (frozen RTL, fixed outline, runs/cts.rst)
on eight threads, with ``-allow_congestion`` on the global router so that a
run reports its overflow instead of stopping.

1. G05: global route of C05
===========================

The first attempt ran its 30 congestion iterations from 945 overflow down
to 327, then dropped the non-default rule of ``clknet_0_clk``
(GRT-0273) and began another 30, and another after that for
``clknet_0_u_viterbi/u_acs/level4_clk``: the router gives up one net's rule
a round, and 73 nets carried the tree builder's rule. The run was stopped.
What overflow remained lay in the south row's channel between ``u_ring3``
and ``u_ir1`` (190 of 327).

Fix: ``flow/pre_global_route.tcl`` takes the rule off those 73 nets before
global routing. The second attempt then reached zero overflow after 16
iterations, in 3 minutes::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            826666        144166           17.44%             0 /  0 /  0
   met2            659703        126237           19.14%             0 /  0 /  0
   met3            706740        103965           14.71%             0 /  0 /  0
   met4            448028         55204           12.32%             0 /  0 /  0
   Total          2641137        429572           16.26%             0 /  0 /  0

Repair on the global routes took setup from -1.501 ns (the clock-gate enable
of the ACS metric registers) to +0.060 ns, and inserted 76 hold buffers.
Antenna repair with a 30% margin found 1,496 violations, inserted jumpers
on 519 nets and 4,518 diodes in its first round, and 1,561 diodes more in
the second. The second round's reroute (``updateDirtyRoutes``, maze routing,
seen in a stack trace) had not ended after 25 minutes, so the run was
stopped and repeated with one round (``flow/post_global_route.tcl``). That
round leaves 165 nets and 185 pins over the antenna ratio for detailed
routing to repair::

   [INFO ANT-0002] Found 165 net violations.
   [INFO ANT-0001] Found 185 pin violations.

2. D01: detailed route of G05
=============================

Detailed routing of G05 (eight threads, up to 64 iterations) took 15.5
minutes for its first pass and ended it with 51,611 violations, most of
them met1 shorts::

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   met4
   Cut Spacing          0     34      0      1      0      1      0      0
   Metal Spacing        0      0   7112      0   1490      0   1679      9
   Recheck             60      0   3239      0   1522      0    917    540
   Short                0      5  27906     33   2354      1   4248    448

The first pass laid 1,072,831 um of met1, more than on any other layer,
since the global router had been given 30% more met1 than before (G04 to
G05). The second pass took 16 minutes and left 34,569, and the third had
reached 34,200 when the run was stopped. At that rate the run could not
converge within the session, and it reached no database.

After global routing the flow's own report still shows 96 slew violations
(up to 3.08 ns against 1.5) and four capacitance violations, all on nets
from the Viterbi unit's step registers (``u_viterbi/held_code[0]``, buffer
``u_viterbi/place5584``) into the branch metrics in the fence, which those
registers stay outside of.

3. G06: met1 back at 0.45
=========================

G06 repeats G05 on C05 with the met1 adjustment at 0.45 and the trunk rules
taken off, on six threads. Its overflow fell from 831 after 5 congestion
iterations to 166, 69, 8 and 1 after 10, 15, 20 and 25, and the final
congestion report has none.

Repair on G06's routes took setup to +0.019 ns and inserted 7 hold buffers.
Its detailed route (D02, first pass only, to compare met1 shorts with D01)
had not finished its first pass when the session's runs ended, so it has
no figure yet.

