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
converge in hours, and it reached no database.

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
had not finished its first pass when it was stopped, so it has
no figure yet.


4. G07: C05 rebuilt, seven threads
==================================

The build folder was laid anew, and synthesis to the tree repeated R12, P08
and C05 exactly: 939 hold buffers and +0.072 ns of setup after the tree,
+0.072 ns again with placement parasitics read back from the tree's
database, after its legalization. G07 is the global route of that tree on
seven threads. It reached zero overflow like G06::

   met1            637653        130274           20.43%             0 /  0 /  0
   met2            659703        140373           21.28%             0 /  0 /  0
   met3            706740        126221           17.86%             0 /  0 /  0
   met4            448028         61503           13.73%             0 /  0 /  0
   Total          2452124        458371           18.69%             0 /  0 /  0

On the global routes' parasitics setup read -2.480 ns before repair (the
descriptor register ``u_depuncture/desc[10]``), and repair took it to
+0.043 ns with 7 hold buffers. The flow's incremental reroute of the nets
that legalization then moved had not ended after 90 minutes; a stack trace
showed it in maze routing (``GlobalRouter::updateDirtyRoutes``,
``FastRouteCore::mazeRouteMSMD``), the same place where the second antenna
round of G05 stalled. The run was stopped.

5. G08: wider layer adjustments
===============================

A trial on the same tree with the adjustments of 0.60, 0.45, 0.20 and 0.15
on met1 to met4, which gave half the detailed-routing time on another sky130
block, ended its 30 congestion iterations with 7,867 overflow (1,791 on met1,
3,239 on met2). The adjustments stay at 0.45, 0.35, 0.10 and 0.10.

6. G09: repair followed by a full reroute
=========================================

To avoid the incremental reroute, a trial skipped the flow's own repair
(``SKIP_INCREMENTAL_REPAIR``) and repaired in the hook after global routing,
followed by a fresh ``global_route`` of the whole design. Repair gave
+0.043 ns as in G07, but the fresh route ended with 144 overflow (95 on
met3, 47 on met4), and setup on its parasitics read -3.92 ns. The antenna
round's reroute then had not ended after 25 minutes. The run was stopped;
the repaired placement does not route as well as the one that the first
route was made for.

A probe of the other suspect, the legalization of cells that repair puts
inside the exclusive ACS region: before global placement's result is
legalized, 893 cells outside the region's group have their centre inside
it. Making them members before legalization left the detailed placer
unable to place an ACS cell (DPL-0017), and with a wider search it moved
cells 44 um on average (HPWL +184%). Since setup after the tree is the
same before and after its legalization (+0.072 ns), the region's
evictions are not what costs setup at global route, and the probe was
dropped.

7. G10: G06's settings again
============================

G10 repeats G06 on C05 (six threads) with the flow's own repair after global
routing. Repair ended as in G07, and the incremental reroute after it had
not ended after 40 minutes. The run was stopped, and the flow's repair after
global routing is skipped from here on (``SKIP_INCREMENTAL_REPAIR``).

8. G11: no repair after global routing
======================================

G11 is G07 without any repair after global routing. The global route took
223 s and reached zero overflow, and the antenna hook took 345 s; its one
round left 214 nets and 253 pins over the ratio for detailed routing. Setup
on the global routes stands at the -2.48 ns that G07 read before repair.

9. D03: detailed route of G11
=============================

Detailed routing of G11 on eight threads converged where D01 had not. Its
passes left these violation counts:

=====  ==========
Pass   Violations
=====  ==========
0      41,513
1      22,676
2      20,933
3      7,045
4      2,053
11     10
12     0
=====  ==========

The first pass took 7.5 minutes and left 18,046 met1 shorts, a third of
D01's, and the thirteen passes about 45 minutes in all. The antenna check
after it found 240 violations; the repair inserted diodes, and the detailed
route that followed went from 13,359 to 6,314 violations in three passes
when it was stopped. D03 reached no database.

10. G12: slew and setup repair in the hook
==========================================

G12 puts repair back in ``flow/post_global_route.tcl`` in two steps, each
followed by legalization and an incremental reroute: ``repair_design``, then
``repair_timing -setup``. Both reroutes ended within minutes, where the
flow's single repair of setup and hold together had not (G07, G10). Setup
on the global routes went from -2.48 ns to +0.01 ns with no negative slack
left, and hold read -0.99 ns on scan paths into the Viterbi unit's decision
registers (``u_viterbi/u_acs``), which the tree's repair had met on
placement parasitics. G12 stopped before its antenna round.

11. G13: G12's repair, then the antenna round
=============================================

G13 rebuilt the tree (C05 again, 939 hold buffers) and ran the global route
with G12's hook, the antenna round after the repair. Global routing reached
zero overflow in 333 s, and the repair read as in G12::

   worst slack max 0.01
   worst slack min -0.99
   tns max 0.00

The antenna round found 1,489 violations and inserted 4,692 diodes, and its
reroute had not ended after 19 minutes, where G11's, without repair, had
taken minutes. A stack trace showed it in maze routing
(``GlobalRouter::repairAntennas``, ``GlobalRouter::updateDirtyRoutes``,
``FastRouteCore::mazeRouteMSMD``). The run was stopped, and the antenna
round moved ahead of the repair (G15, G16).

12. G15 and G16: the antenna round ahead of the repair
======================================================

G15 ran the antenna round first, as in G11 (5,134 diodes, 214 nets and 253
pins left), and ``repair_design`` then stopped at once::

   [ERROR EST-0104] inconsistent parasitics state

G16 took the estimate again from placement and then from the global routes
before ``repair_design``, and opened the incremental route ahead of it.
``repair_design`` then ran (331 slew, 47 capacitance violations; 266
buffers, 241 cells resized, 257 s), but the incremental reroute after its
legalization had not ended after 12 minutes, again in
``GlobalRouter::endIncremental``, ``updateDirtyRoutes`` and
``FastRouteCore::mazeRouteMSMD``. With the diodes in place, no repair on
the global routes ended before it was stopped, so the base goes on from
G14, which has none.

13. G14 and D04: the base
=========================

G14 repeats G11 on the rebuilt tree (seven threads): zero overflow in
340 s, 5,134 diodes from the antenna round, 214 nets and 253 pins left over
the ratio. Without repair, the flow's report on the global routes reads as
below. The stage writes it before its post-route hook, so it precedes the
antenna round (G18, runs/diagnosis.rst, reads -7.93 ns after the round)::

   tns max -407.50
   wns max -7.55
   clk period_min = 20.37 fmax = 49.10
   reg_clk period_min = 13.88 fmax = 72.07

The worst path is a setup path at ss inside the depuncture unit, from
``u_depuncture/rlc_index`` to ``u_depuncture/desc[0]`` (-7.55 ns): its
nets carry 0.24 to 0.65 pF on the global routes, and the placement's
buffers on them switch with 1.8 to 2.7 ns of slew. The report counts 374
setup and 28 hold violations, 764 pins over the 1.5 ns slew limit (worst
5.94 ns, ``u_dec0/place5851/A``) and 220 over their capacitance limit,
mostly on the SRAM wrappers' request registers (``u_dec0`` to ``u_dec3``)
and in the ACS array. The recovery path from the core reset synchronizer
(``u_core_reset_sync/stage2`` to ``u_viterbi/u_traceback/read_pointer[3]``),
which the report lists first, has +4.56 ns. The placement's repair met all
of these on its own wire estimate (P08, C05). Its detailed route D04 (seven threads) followed D03 pass for
pass, from 41,513 violations after the first pass to none after the
thirteenth, in 97 minutes (5,835 s) beside two other runs::

   [INFO DRT-0199]   Number of violations = 0.
   Took 5835 seconds: detailed_route ... -droute_end_iter 64

The antenna check after it found 240 violations, and the repair inserted
1,002 diodes before the router's next round (one round,
``MAX_REPAIR_ANTENNAS_ITER_DRT = 1``). That round rerouted the design from
its first pass, 8.4 minutes of pin access and then these passes:

=====  ==========  =======
Pass   Violations  Minutes
=====  ==========  =======
0      18,219      10.9
1      7,244       7.1
2      6,314       6.8
3      2,666       14.1
4      1,690       8.8
5      1,233       5.2
6      1,076       4.4
7      948         6.8
8      784         7.2
9      391         13.3
10     256         6.9
11     189         4.1
12     119         4.0
13     86          7.3
14     85          3.5
15     85          2.7
=====  ==========  =======

From the ninth pass on the router's CPU time equals its elapsed time: the
violations left lie in a few tiles, which one thread works on. The count
fell to 17 at pass 17 and to 4 at pass 19, and stayed at 4 through pass
28: three met1 shorts and one met2 short in one spot of the IR combiner,
between ``u_depuncture/u_combine/net4363``, ``_0641_``, ``_0255_``,
``_0258_``, ``_0534_`` and ``carry[22]``, at about (1967, 897) um::

   violation type: Short
   	srcs: net:u_depuncture/u_combine/_0641_ net:u_depuncture/u_combine/net4363
   	bbox = (1967.1200, 896.6800) - (1967.2600, 896.8200) on Layer met1

The round had run 2 h 40 min, without a database yet, when the run was
stopped at pass 29. The first full pass thus has no final database, GDS
or sign-off run.

For the next run: the antenna round after detailed routing costs as much
as the first route, and repairs 240 nets that global routing's round,
with its 30% margin, left or made. Fewer such nets (more margin or a
second global round made before anything else is rerouted), or the
remaining antennas left to the ECO revision, each save about two hours.

14. G17, D05 and the final database
===================================

G17 repeats G14 on the same tree (C05), on eight threads with nothing
beside it, and with the antenna round after detailed routing skipped
(``SKIP_ANTENNA_REPAIR_POST_DRT = 1``). Global routing matched G14 to the
figure: zero overflow after 462 s, the same report (``wns max -7.55``,
``tns max -407.50``), 5,134 diodes, and 214 nets and 253 pins over the
ratio left; the stage took 26 minutes. Its detailed route D05 took
5,823 s (97 minutes):

=====  ==========  =======
Pass   Violations  Minutes
=====  ==========  =======
0      41,513      15.0
1      22,676      16.0
2      20,933      16.4
3      7,045       18.6
4      2,053       8.5
5      846         3.5
6      424         3.4
7      260         2.5
8      120         2.5
9      70          2.2
10     10          0.1
11     10          0.1
12     0           2.1
=====  ==========  =======

The counts are D03's and D04's, pass for pass. The router's own antenna
check then found::

   [INFO ANT-0002] Found 240 net violations.
   [INFO ANT-0001] Found 293 pin violations.

Fill (437,836 filler cells), the final report with OpenRCX extraction and
the GDS merge took 9 minutes, and wrote ``6_final.odb``, ``.def``, ``.v``,
``.spef``, ``.sdc`` and ``.gds``. The flow's final report, both corners
loaded, reads::

   tns max -729.12
   wns max -7.13
   max slew violation count 2627
   max fanout violation count 2
   max cap violation count 360
   setup violation count 634
   hold violation count 73

The worst setup path is G14's, ``u_depuncture/rlc_index`` to
``u_depuncture/desc[2]``. The worst hold path, -1.76 ns at ss, ends at
``u_viterbi/u_acs/decisions[49]``, whose clock arrives 2.9 ns after the
launch's: the decision clock's root buffer drives 0.84 pF and its far end
sees 2.75 ns of slew. Its three buffers stand in one line, about 660 um
apart, at y = 873 to 879 um: on the upper edge of the ACS region
(552 to 873 um) in the 62 um channel below the decision banks (from
935 um). The worst slew, 7.66 ns, is on
``u_dec1/write_data_q[14]``, which carries eleven antenna diodes from the
global round. ``report_clock_min_period`` gives 19.95 ns for clk and
13.79 ns for reg_clk.

The picture of the routed database before fill (``runs/route.png``,
``make picture``) shows where the cells stand: in the ACS region, along
the faces of the macro rows and in two clusters beside the middle row, with
a full band of cells in the channel between the decision banks and the
ACS region, where the depuncture unit's worst path also runs (its cells
at y = 911 to 930 um, from x = 742 to 2,294 um). The flow's congestion map
(``final_congestion`` of the final report) is densest in that channel and
in the region. The wires there carry more capacitance than the distance
between their pins gives (0.84 pF over about 660 um, where a straight
wire would carry a fifth of it), which points to long detours; the
router's wire lengths of these nets were not read.

Scan shift through all eight chains of the final netlist passes
(``make scan-shift`` with ``CHECK_ODB`` on ``6_final.odb``)::

   chain lengths from the list: 727 727 727 727 727 727 727 727
   chains failed: 0
   SCAN SHIFT PASS

The clock tree on the final database, with the sign-off run S01's
extracted parasitics of each corner (``make clock-tree`` with
``CLOCK_ODB`` on ``6_final.odb`` and ``CLOCK_SPEF`` on S01's parasitics,
``scripts/clock_tree.tcl``, one corner a session), against C05's estimate
in runs/cts.rst:

==========  =================  ========  =========  ===================  ======
Corner      clk arrival ns     Mean ns   Spread ns  SRAM clock pins ns   Result
==========  =================  ========  =========  ===================  ======
slow        3.927 to 7.137     4.729     3.210      4.594 to 5.333       fail
typical     2.193 to 4.085     2.643     1.892      2.591 to 3.007       fail
fast        1.438 to 2.552     1.734     1.114      1.724 to 1.987       pass
==========  =================  ========  =========  ===================  ======

The spread fails at ss (2.408 ns above the mean, against 1.0) and at
typical (1.442 ns): the latest sinks are the ACS array's decision
registers (``u_viterbi/u_acs/decisions[10]``), behind the decision
clock's 0.84 pF root net, and the earliest are in the depuncture unit.
``reg_clk`` (41 sinks) spreads by 0.050 ns at ss, 0.040 ns at typical and
0.036 ns at ff. The latest insertion, 7.137 ns at ss, is within the 8 ns
limit.

15. C10 and G23 to G27: R13 on the first layout, with repair
============================================================

P11 (runs/floorplan.rst) places R13 on the first layout. Its tree C10
(four threads, the tree builder's options as in C05) passes the clock tree
script at ss on placement wires: 4.135 to 5.213 ns of insertion, 0.506 ns
below and 0.572 ns above the mean, with 47 hold buffers from the tree's
repair against C05's 939.

G23 routed it globally with 30 congestion iterations, as G17 had, and
ended with 115 overflow. The flow's stage then stopped at its own
incremental reroute after power recovery, which has no
``-allow_congestion``::

   Total          2452325        450113           18.35%             3 /  3 / 115
   [ERROR GRT-0116] Global routing finished with congestion.

G24 gave the router 50 iterations (``GLOBAL_ROUTE_ARGS`` in
``flow/route.mk``). Its overflow fell from 731 after five iterations to
190, 49, 57, 5, 3, 2 and 1 after 10 to 45, and to none at the end, in
824 s. Before any repair, its global routes read::

   worst slack max -4.547
   worst slack min -0.177
   tns max -1273.42

against G18's -7.548 ns and -407.5 ns on R12.

G26 ran the new ``flow/post_global_route.tcl`` on G24's routes: slew and
capacitance, setup, then hold, each followed by legalization and an
incremental reroute of the nets that it touched (eight threads)::

   repair_design   255 slew, 29 capacitance; 186 buffers, 167 resized  124 s
   after reroute   worst slack max -1.271   tns max -120.01
   repair setup    267 endpoints; 2 buffers, 22 resized, 2 cloned        31 s
   after reroute   worst slack max -0.032   tns max -0.03
   repair hold     158 endpoints, 2 hold buffers (RSZ-0064)              273 s
   after reroute   worst slack max -0.032   worst slack min 0.094
   slew, capacitance and fanout lines of report_check_types: 842 before, 99 after

Each legalization and reroute took about two minutes. The stage then stopped
at its last check, where one cell cloned by the setup repair failed the
padding check after the incremental legalization (``DPL-0033``), so G26
wrote no database. G27 repeats it with a full legalization in each step.

G27 repeats G26 with a full legalization after each repair (the committed
hook), on eight threads. Global routing again reached zero overflow in
854 s, and the hook read::

   before repair   worst slack max -4.547   worst slack min -0.177   tns max -1273.42
   repair_design   255 slew, 29 capacitance; 186 buffers, 167 resized  123 s
   after reroute   worst slack max -1.332   tns max -125.62
   repair setup    269 endpoints; 1 buffer, 23 resized, 2 cloned         20 s
   after reroute   worst slack max +0.019   tns max 0.00
   repair hold     167 endpoints, margin 0.15 ns not reached (RSZ-0064)  245 s
   after reroute   worst slack max -0.677   worst slack min +0.002   tns max -0.99
   slew, capacitance and fanout lines of report_check_types: 842 before, 196 after
   [INFO ANT-0002] Found 954 net violations.
   [INFO ANT-0001] Found 1210 pin violations.

Each legalization and reroute took two to four minutes, and the stage
wrote its database. Hold repair met hold at both corners on the global
routes but cost 0.70 ns of setup, and the last reroute ended with
congestion (``GRT-0115``). With no antenna round, 954 nets stand over the
ratio before detailed routing, against 214 after G17's round. The detailed
route of G27 (D06) was still running when this record was written.

16. G28: the antenna round after the repair
===========================================

G28 took G18's global routes (R12 on the first layout, before the antenna
round) through the same steps in one OpenROAD session on four threads, and
then through the antenna round, to see whether the round and the repair can
share the stage. Two versions were run (trials 3 and 6 of G29 below):

- In the first, every placed cell was locked while
  ``repair_antennas -iterations 3 -ratio_margin 30 -allow_congestion``
  inserted diodes, since a free legalization had moved about 2,400
  neighbours and dirtied 3,400 nets. The repair reached +0.005 ns of setup
  before hold repair and -0.886 ns after it. The antenna round (486
  jumpers on 448 nets, 4,772 and then 1,326 diodes) took 17 minutes and left
  50 nets over the ratio, and setup then read -8.109 ns.
- The second also added each repair cell that stands inside the ACS region
  to the region's group, so that legalization no longer threw repair
  buffers up to 184 um out of the fence, repaired setup once more after
  hold, and opened the region while the diodes were placed. Setup read
  -2.732 ns after slew repair, +0.044 ns after setup repair, -1.678 ns
  after hold repair and +0.044 ns after setup repair again. The antenna
  round (475 jumpers, 4,768 and 1,643 diodes) then left 33 nets over the
  ratio, and setup read -4.919 ns (TNS -141.1 ns), hold -0.100 ns.

Every reroute ended, where those of G13 and G16 had stalled. These
reroutes carried ``-allow_congestion``, which the stalled ones had not;
whether that alone made the difference was not isolated. But the round's
diodes and jumpers cost 5 to 8 ns of setup on the routes that the repair
had just met, which is why the committed hook leaves the round out. The
join of repair cells to the fence is not in the committed hook yet (G27
ran without it).

17. G29: repair and antennas inside the global-route stage
===========================================================

G29 runs the global-route stage on C05 (R12, the tree of G17) with the
route settings of G24 (50 congestion iterations) and a new
``flow/post_global_route.tcl``, on four threads. The hook makes one
antenna round, then repairs slew and capacitance, setup, hold and setup
again, each followed by legalization and an incremental reroute, and ends
with a second antenna round. Eight trials led to it. They loaded the
database as the stage leaves it after global routing, and all but
trials 1 and 7 routed it again in their own session, since the router
state behind an incremental reroute lives only in the session that made
the routes.

Cause
-----

Every ``global_route`` call sets the router's congestion options for all
later reroutes, those inside ``repair_design``, ``repair_timing`` and
``repair_antennas`` included, and a call without ``-allow_congestion`` or
``-congestion_iterations`` switches congestion off and sets 50
iterations. The stage's own reroute after power recovery is such a call,
so every hook so far started with congestion off, and
``repair_antennas`` sets it from its own flag. Once a reroute leaves
overflow, the router then takes the nets that cross the overflow into the
set and routes the whole set again, pass after pass. Breakpoints on the
router in trial 2 (G13's order: repair, then the antenna round) showed the
first pass over the diode nets run 30 maze iterations (window 25 to 175
gcells, about 11 s each) without clearing the overflow, followed by
``getCongestionNets`` and a second pass from iteration 1. The trial was
stopped after 8 minutes in that reroute. In trial 4 the reroute after hold
repair, only 285 nets, went through eight such passes in 17 minutes and
was stopped.

Overflow is left because the ACS region and the channel above it are
full: the first route reaches zero overflow only in its 25th extra
iteration, and a reroute of a few hundred nets there left 9 to 148
overflow. Three things enlarged the rerouted set or pushed it into the
region:

- Antenna repair legalizes its diodes with every other cell free. It moved
  2,379 neighbours in trial 3, and 3,424 nets were rerouted. With every
  placed cell locked, 1,121 nets were rerouted (trial 6).
- A full ``detailed_placement`` after ``repair_design`` moved 700 cells
  and the router rerouted 700 nets. ``detailed_placement -incremental``
  moved 296, and 281 nets were rerouted (trials 3 and 4).
- Repair cells join no placement group, so legalization drove those that
  repair had placed inside the exclusive ACS region out of it, up to
  184 um away. After the setup repair that follows hold repair, one such
  move took setup from 0.000 to -2.074 ns (trial 5). Cells that belong to
  no group and stand inside the region are now added to its group before
  each legalization, and the largest moves in G29 were 13 to 60 um.

A session that reads the database cannot show any of this: its reroute
saw 40,677 of the 458,371 units of demand (1.66% usage against 18.69%),
ended in seconds and reported no overflow (trial 1).

Antenna rounds in a row did not converge. Three rounds after the repair
found 1,490, 259 and 261 violations with the 30% margin and inserted
4,768, 1,643 and 1,101 diodes. They left 33 nets over the ratio but took
setup from +0.044 to -4.919 ns, with 6.5 ns of slew on nets that carried
up to 21 diodes (trial 6). The hook therefore makes one round before the
repair and one after it. ``repair_design`` stops after an antenna round
with ``EST-0104`` (inconsistent parasitics state), as in G15, unless the
estimate is taken from placement and then from the global routes again
(trial 7). Trial 8 ran the hook in this order and read -0.470 ns of setup
and 24 antenna nets at its end.

Margin
------

Of D05's 240 antenna nets, 173 had been left over the ratio by G17's
global round and 67 were new. G17's database gives 66 of these a figure at
global routing, median 0.37 of the limit, and detailed routing raised
their ratio a median 5.6 times. A margin catches a net only
when its ratio at global routing is above 1 less the margin:

======  ===============
Margin  Nets caught
======  ===============
30%     5 of 66
40%     11 of 66
50%     22 of 66
60%     31 of 66
70%     39 of 66
======  ===============

At 50%, 1,081 nets of G17 lie between the margin and the limit, against
185 at 30%. The margin stays at 30%, and the nets that the global round
leaves are what matters.

Result
------

G17 and G29 were measured by the same script in a session of their own,
on the stage's database with parasitics from the global routes. G29's
figures equal those that the hook reported in the stage.

==============================  ====================  ====================
Figure                          G17                   G29
==============================  ====================  ====================
Setup WNS at ss                 -7.934 ns             -1.280 ns
Setup TNS                       -656.35 ns            -3.08 ns
Hold WNS at ss                  -1.290 ns             +0.49 ns
Hold WNS at ff                  -0.88 ns              +0.11 ns
Pins over the slew limit        1,989                 389
Pins over capacitance limit     274                   24
Antenna nets, pins (no margin)  214, 253              23, 23
Diodes                          5,134                 6,669
Overflow                        0                     38 before the last
                                                      antenna round
Stage time                      1,600 s, 8 threads    3,730 s, 4 threads
==============================  ====================  ====================

G17's -7.55 ns in the flow's report was read before its antenna round.
The hook's steps in G29 read::

   antenna round    1,493 found, 482 jumpers, 5,134 diodes  worst slack max -6.537
   repair_design    332 slew, 55 capacitance; 268 buffers   252 s
   after reroute    464 nets   overflow 18   worst slack max -2.143
   repair setup     202 endpoints, reaches +0.008           76 s
   after reroute    25 nets    overflow 18   worst slack max -1.129
   repair hold      RSZ-0064, 109 cells kept in the region  341 s
   after reroute    174 nets   overflow 37   worst slack max -1.129   min +0.108
   repair setup     41 s
   after reroute    9 nets     overflow 38   worst slack max +0.008
   antenna round    325 found, 47 jumpers, 1,535 diodes    worst slack max -1.280
   [INFO ANT-0002] Found 23 net violations.
   [INFO ANT-0001] Found 23 pin violations.

Pin access took 646 s, global routing 518 s and the hook 2,364 s. The
legalizations took 75 to 90 s each in the trials and were not timed in
G29, nor were the antenna rounds on their own.

Not reached or not checked
--------------------------

The second antenna round undoes 1.29 ns of the setup repair and
brings back 389 slew misses: the worst path ends at
``u_viterbi/u_acs/g_half_array.hold_metric[237]`` with 3.39 ns of slew on
its diode net. Setup and slew repair after that round, with its own
legalization and reroute, was not tried in the stage. The stage took
62 minutes against the 40 aimed at. The router reports no overflow after
an antenna round, so G29's final overflow is unknown. G29 ran on R12's
tree C05, not on R13's C10, and has no detailed route yet.

The committed hook differs from G29's in one step: each legalization is a
full ``detailed_placement`` instead of the incremental one, because the
incremental legalizer left a padding fault on R13 (G26). That combination
has not yet run in the stage.

18. D06: detailed route of G27
==============================

D06 routed G27's database (R13, the first layout, repair without antenna
rounds) on eight threads in 5,510 s and followed D05 pass for pass: 40,011,
22,136, 20,532, 6,233, 2,071, 836, 399, 218, 126, 83, 18, 18 and 1
violations, and none after the seventeenth pass::

   [INFO DRT-0199]   Number of violations = 0.
   Took 5510 seconds: detailed_route ... -droute_end_iter 64

The antenna check after it found 837 nets and 1,046 pins over the ratio,
since G27 had no antenna round (the round after detailed routing stays
skipped). Fill and the final report (OpenRCX, slow and fast corners
loaded together) read, against D05's on R12 without repair::

   tns max -5.21
   wns max -0.95
   max slew violation count 635
   max fanout violation count 0
   max cap violation count 128
   setup violation count 27
   hold violation count 0
   clk period_min = 13.77 fmax = 72.63

==========================  ==========  ==========
Final report                D05         D06
==========================  ==========  ==========
Setup WNS ns                -7.13       -0.95
Setup TNS ns                -729.12     -5.21
Setup violations            634         27
Hold violations             73          0
Slew violations             2,627       635
Capacitance violations      360         128
Antenna nets after routing  240         837
==========================  ==========  ==========

No sign-off run was made on D06, and its GDS was not written. The
database stands in the work folder of the run, not in the build folder.

19. K01 to K03: closure stage trials on D06
===========================================

The closure stage (``flow/closure.tcl``, run before fill) repairs on the
extracted detailed routes: slew and load, then setup, then hold, with the
clock tree held, every cell whose master is unchanged locked around
legalization, and only the touched nets' wires destroyed and rerouted.
Three trials ran on D06's routed database on three threads, in a work
folder of their own.

K01 extracted in the stage's own session (``extract_parasitics``) and
repaired setup to a 0.05 ns margin. Setup repair stopped at -0.133 ns on
the clock gate's enable, ``u_viterbi/u_acs/u_metric_gate/u_cell/GATE``.
K01 and K02 then stopped in the detailed router with an assertion in its
guide processing (``GuideProcessor::genGuides``).

A test on the same database, with no repair, settled the cause: after
``extract_parasitics`` in the session, ``detailed_route`` stopped with::

   [ERROR DRT-1010] Unsupported non-orthogonal wire

and without the extraction the same database routed. The stage therefore
extracts in an OpenROAD session of its own on a database on disk
(``flow/extract.tcl``) and reads the parasitics it writes.

K03 extracted so and repaired setup to a 0.30 ns margin, slew and load to
20% inside their limits and hold to 0.05 ns. Its figures, from the stage's
own lines (slow corner setup, fast corner hold)::

   Stage            Setup ns   Setup TNS ns   Hold ns (ff)   Slew and cap violators
   routed           -0.948     -5.21          --             763
   after design     -0.630     --             --             82
   after setup      +0.329     0.00           --             --
   after hold       +0.390     0.00           +0.052         --

The repair added 162 cells, resized 490 and moved 216 (those resized cells
that no longer fitted); 2,498 nets were touched and their wires destroyed,
and the incremental global route rerouted 606 of them. The detailed route
was still in its first pass when the run was cut off, so K03
has no routed result. Its port check was too broad: it buffered 68
outputs, most of them already driven by an output buffer whose net carries
a diode. The stage's check now passes over an output whose driving pin is
a buffer's or a tie cell's, and buffers the rest (section 21).

Not reached: the detailed route after the repair, the antenna rounds of
the stage and its final extraction.

20. G30 and G31: a second antenna round of three iterations, then repair again
==============================================================================

G29's second antenna round left 23 nets over the ratio and cost 1.29 ns of
setup (section 17). The committed hook runs one antenna round, slew,
setup, hold and setup repair, a second round of three iterations, slew
and setup repair once more, and a third round of three iterations only if
``check_antennas`` still finds a net over the ratio. G30 ran it on R13's
tree C10 and was cut off in its last steps. G31 ran it again on eight
threads from a clean build of the same commit (R13's synthesis, P11's
placement at +0.85 ns, C10's tree): its first steps read as G30's, and it
ended after 4,395 s. The hook's own lines (``worst slack max`` at ss,
``min`` at ff, on the global routes' parasitics; overflow as the reroute
after the step reports it):

=============================================  =========  ========  ========
Step                                           Setup ns   Hold ns   Overflow
=============================================  =========  ========  ========
Global route                                   --         --        0
First round, one iteration: 1,467 violations,  -4.636     --        --
1,068 after, 4,915 diodes
Slew and capacitance                           -2.434     -0.198    46
Setup                                          -0.062     -0.198    56
Hold                                           -0.144     +0.150    53
Setup                                          +0.048     +0.150    53
Second round: 296, 87 and 50 violations,       -2.742     --        --
1,580, 619 and 244 diodes
Slew and capacitance                           -0.149     +0.145    94
Setup                                          +0.042     +0.145    93
``check_antennas``: 7 nets over the ratio      --         --        --
Third round: 33, 8 and 5 violations, 148, 50   +0.042     +0.145    --
and 29 diodes; 1 net left over the ratio
=============================================  =========  ========  ========

The router counts a violation within its 30% margin, so its figures
exceed ``check_antennas``'s. The second round cost 2.79 ns of setup and
the repair after it won it back; the third round cost none. Setup and
hold are met on the global routes, with one net over the antenna ratio.
The last reroutes leave 93 overflow, where G29 left 38, since each
reroute after the first allows congestion. The flow's report after the
stage lists 175 slew lines: the diodes of one net in the ACS array
(``u_viterbi/u_acs/_10395_``, 2.353 ns at ss), a net in
``u_depuncture/u_combine`` at 2.32 ns, and SRAM address pins over the
0.10 ns of the run-time Liberty copy (at most 0.416 ns). G31's detailed
route is D07 (section 22).

21. Port buffers
================

Sign-off's electrical check on D06 (S02) found ``scan_out[7]`` without a
port buffer. Scan chain 7 ends on ``u_regport`` ``read_data[25]``, whose
output also feeds ``reg_rdata[25]``; placement's port buffering passed
the shared net over. The closure stage gives each output port that is
driven by anything but a buffer or a tie cell a ``buf_4`` of its own,
placed at its driver and then legalized.

22. D07: detailed route of G31
==============================

D07 routed G31's database on eight threads in 4,478 s (4,508 s for the
stage) and ended with no violation after 13 passes: 41,492, 23,518,
21,573, 6,492, 1,957, 691, 295, 123, 67, 15, 12, 12 and 0 violations::

   [INFO DRT-0199]   Number of violations = 0.
   Took 4478 seconds: detailed_route ... -droute_end_iter 64

It has 3.22 m of wire and 435,355 vias. The closure stage's extraction
of it (section 23) reads -0.647 ns of setup at ss (TNS -0.79 ns),
+0.014 ns of hold at ff, 967 slew and load violators and 86 nets over the
antenna ratio, where G31's global routes left one. Where the detailed
routes of those 85 nets depart from their guides was not measured.

For sign-off run S03, D07 was also filled and finished without the
closure stage (``PRE_FILLCELL_TCL`` empty) in a folder of its own, with
its GDS. The flow's final report (OpenRCX, slow and fast corners loaded
together) reads, against D06::

   tns max -0.79
   wns max -0.65
   max slew violation count 865
   max fanout violation count 0
   max cap violation count 102
   setup violation count 4
   hold violation count 0

==========================  ==========  ==========
Final report                D06         D07
==========================  ==========  ==========
Setup WNS ns                -0.95       -0.65
Setup TNS ns                -5.21       -0.79
Setup violations            27          4
Hold violations             0           0
Slew violations             635         865
Capacitance violations      128         102
Antenna nets after routing  837         86
==========================  ==========  ==========

23. K04: the closure stage on D07
=================================

K04 is ``make gds`` on D07's routed database: the closure stage
(``flow/closure.tcl``, eight threads), then fill, the final stage and the
GDS. A first try buffered 58 outputs whose drivers hold repair had turned
into ``clkdlybuf4s15_1``, which the stage's name test did not take for a
buffer; it was stopped, and the stage now asks Liberty whether a driver is
a buffer. The second try buffered ``scan_out[7]`` alone. The stage's own
lines (setup at ss, hold at ff, on its extraction of the database)::

   CLOSURE routed       slow  setup   -0.647  tns      -0.79  hold    0.356  tns     0.00
   CLOSURE routed       fast  setup    4.027  tns       0.00  hold    0.014  tns     0.00
   CLOSURE routed slew and capacitance violators 967, 12:42:00
   CLOSURE routed antenna nets 86
   CLOSURE port scan_out[7] buffered from u_regport/read_data\[25\]$_SDFF_PP0_
   CLOSURE design       slow  setup   -0.652  tns      -0.80  hold    0.077  tns     0.00
   CLOSURE design       fast  setup    4.027  tns       0.00  hold   -0.130  tns    -0.43
   CLOSURE design slew and capacitance violators 90, 12:43:07
   CLOSURE setup        slow  setup    0.314  tns       0.00  hold    0.077  tns     0.00
   CLOSURE hold         slow  setup    0.314  tns       0.00  hold    0.430  tns     0.00
   CLOSURE hold         fast  setup    4.027  tns       0.00  hold    0.061  tns     0.00
   CLOSURE hold slew and capacitance violators 90, 12:43:38
   reroute: cells 98 added, 465 resized, 242 moved, 214 reconnected of 114198; 2671 nets touched
   reroute: wires of 2437 nets destroyed
   [INFO GRT-0009] rerouting 556 nets.

So the repair met setup with 0.314 ns and hold with 0.061 ns on the
stage's extraction and left 90 slew and load violators (967 before),
moving only the 242 resized cells that no longer fitted. The detailed
route of the 2,437 nets did not converge: it began at 18,585 violations
and ended at the router's pass limit with 24, against D07's full route
that reached none in 13 passes::

   18585 5158 4406 1306 444 273 256 244 237 236 172 130 118 97 93 71 71 195
   120 105 101 92 91 91 133 104 104 92 73 73 48 79 77 75 75 75 75 34 34 49
   46 46 46 46 25 24 24 42 42 42 42 29 29 27 27 34 34 34 27 27 25 25 24

The passes took two to eight minutes each, over two hours in all. The first
antenna round then found 87 nets over the ratio and gave 227 diodes to
106 nets, but found no wire to destroy on those nets (the diode repair
had already taken them off) and the incremental global route rerouted
none, so the round's detailed route works from the nets' old guides. That
route began at 7,954 violations and stood at 43 after 15 passes (7,954,
2,317, 2,186, 633, 261, 179, 101, 55, 46, 46, 46, 43, 43, 43, 43) when
the run was cut off; K04 has no closed database, no final
extraction and no sign-off run.

Causes still to be found: why the repaired region's shorts (met1 to met3,
17, 49 and 36 of 104 at the 28th pass) resist the router where a full
route clears them, and whether routing the touched nets with their
neighbours' wires also destroyed, or a full detailed route of the
repaired database, ends sooner.

24. K05 and K06: the closure stage on D07 again
===============================================

K05 ran the closure stage of commit e881c85 on D07's routed database, with
eight threads, in a work folder of its own. Three changes came from K04 and
S03:

- Each corner is extracted with sign-off's rules, maximum wire RC for the
  slow corner and minimum for the fast one, and read with
  ``read_spef -corner``. With the platform's single rule set, the stage had
  read D07's setup at -0.647 ns where sign-off read -1.435 ns. With the
  corners' own rules it reads -1.392 ns (TNS -18.87 ns) and 1,356 slew and
  capacitance violators over both corners, close to S03's -1.435 ns (TNS
  -21.4 ns) and its 1,154 slew and 134 capacitance pins at ss.
- After the repair, every wire is destroyed and the whole design is
  detailed-routed again, since K04's route of the touched nets alone had
  not converged.
- Diodes go on before that route, on the nets that D07's wires put over
  the ratio less 20%. The diode repair passes over a net that already has
  diodes (GRT-0243), so such nets get one more diode of the stage's own
  beside each pin that the antenna report names.

The repair's own lines (setup and TNS at ss, hold at ff)::

   CLOSURE routed       slow  setup   -1.392  tns     -18.87  hold    0.345  tns     0.00
   CLOSURE routed slew and capacitance violators 1356, 17:04:02
   CLOSURE routed antenna nets 86
   CLOSURE port scan_out[7] buffered from u_regport/read_data\[25\]$_SDFF_PP0_
   CLOSURE design       slow  setup   -1.411  tns     -10.40  hold    0.044  tns     0.00
   CLOSURE design slew and capacitance violators 166, 17:05:00
   CLOSURE setup        slow  setup    0.070  tns       0.00  hold    0.044  tns     0.00
   CLOSURE hold         fast  setup    4.242  tns       0.00  hold    0.062  tns     0.00
   CLOSURE hold slew and capacitance violators 166, 17:05:29
   reroute: cells 117 added, 564 resized, 301 moved, 593 reconnected of 114198; 3380 nets touched

Setup repair stopped at +0.070 ns (RSZ-0062), short of its 0.30 ns
margin. Of the 166 slew and capacitance violators left, 68 are SRAM
address pins at the flow's copy of their limit (sign-off lists them under
[[timing.macro_pin]]) and most others are the pins of nets that carry
many diodes, such as ``u_dec1/write_data_q[0]`` (nine diodes, 2.56 ns).

The first tries failed in the stage's own code. The first predicted its
diodes inside the global router's incremental session, after which the
router rerouted none of the 3,127 touched nets; it was stopped before its
detailed route. The second and third removed the diodes of the nets over
the ratio so that the repair could size them afresh, and the diode repair
then stopped with SIGSEGV in ``RepairAntennas::setDiodeLoc`` on a removed
cell, so the stage now adds diodes instead.

The fourth try routed. The stage's diodes went on 8 nets (28 diodes) and
the repair's on 133 nets (246 diodes), and the detailed route of the whole
design began as D07's had (43,582 violations after the first pass against
41,492) but stalled where D07's reached none::

   43582 24212 22858 6390 2236 1131 719 535 450 394 313 272 256 187 158
   130 93 215 83 55 41 39 39 39 39 57 50 49 48 48 46 42 42 56 56

at 35 passes; it was stopped there. The cause lies in the global routes,
not in the detailed router. The incremental global route of the 688 nets
whose connections changed ended with an overflow of 3,862 (its final
congestion report, 3 congestion iterations), against 93 on D07's global
routes. K04's 24 violations at its pass limit, the only marker file of
these runs, were all shorts with the obstruction of the SRAM
``u_dec1/u_macro`` on met1 and met2, of three nets that the repair had
made (``u_dec0/net5158``, ``u_depuncture/net5403``,
``u_viterbi/u_acs/net3175``): their guides cross the macro.

A fifth try gave the stage's incremental reroutes 50 congestion iterations
in place of 3. The incremental global route of the same 688 nets then took
ten minutes and still ended with an overflow of 2,704, at twice the
wirelength (535,136 um against 275,047 um), so the overflow does not come
from the rerouted nets alone. It appears to lie in the routes of the
untouched nets as the global router reads them back from the database,
since D07's own global route had ended at 93. The try was stopped after the first two passes of its
detailed route (43,150 and 23,759 violations) in favour of K06.

K06 (commit 5f91aca's stage, eight threads) routes the repaired database
globally afresh, as the route stage does: every wire is destroyed, and
``global_route`` runs with 50 congestion iterations. Its repair is K05's
(the same lines as above). Its global route took 21 min 10 s and ended
with an overflow of 160, against 46 to 93 on D07's routes::

   Total          2452330        468455           19.10%             3 /  3 / 160
   [INFO GRT-0018] Total wirelength: 4216624 um

A first K06 try stopped in the stage's own diodes, which read D07's
antenna report and met a pin that the repair had since moved off its net
(``hold6014/A`` on ``decision_write_data[11]``); such pins are now passed
over. The second try put 45 of the stage's own diodes on 15 nets that had
diodes and 1,978 of the repair's on 694 nets (20% margin, on the fresh
global routes), and its detailed route of the whole design converged as
D07's had, with no violation after the fourteenth pass::

   K06  39893 20601 19597 5618 1785 771 390 289 233 163 69 34 34 0
   D07  41492 23518 21573 6492 1957 691 ...                    12 12 0

   reroute: detailed route ends with 0 violations, 21:44:41
   CLOSURE antenna nets after routing 92

So the stalled routes of K04 and K05 came from their global routes. The
detailed route took 71 minutes (3,258,861 um of wire against D07's
3,219,950 um). Even with diodes on 709 nets beforehand, 92 nets were over
the ratio on the new routes. The first antenna round gave 137 of the
stage's own diodes to 50 of them and was routing them when this record
was written; K06's antenna rounds, second repair, extraction and fill had
not ended when the run was cut off, so it has no closed database and no
sign-off run.

