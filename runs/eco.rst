.. ============================================================
.. eco.rst  Records of the hold and transition ECO
.. ============================================================

=====================================
Run record: hold and transition ECO
=====================================

The ECO revision is ``eco/cdec_eco.tcl`` run by ``make eco`` on a copy of the
routed base database, with the base sign-off run's extracted parasitics and
the ECO constraints (``eco/cdec_eco.sdc``: 60 ps of hold uncertainty and a
1.0 ns transition limit over the base constraints). The trials below were
made on ``6_final.odb`` of the current base (G17 and D05 in the routing run
record, section 14) with S01's parasitics, on three threads. That database is the
first routed one and is not signed off, and it will be rebuilt on a new
floorplan, so the figures below describe the script on this base only.

1. The base against the ECO targets
===================================

``signoff run signoff/cdec_eco.toml --only electrical,slack`` on the
unchanged base (``-D eco=`` a folder holding the base as both start and
result) fails wherever the base lies between its own and the ECO's values.
Against S01 (1.5 ns and 40 ps), 6,603 more pins at ss miss the 1.0 ns
limit, and one endpoint at ss, one at typical and three at ff fall under
the wider hold margin::

   fail slew/func/ss_100C_1v60: 9425 pins over; worst u_dec1/write_data_q[14]$_DFF_P_/D 8.391 ns (at most 1)
   fail slew/func/tt_025C_1v80: 1845 pins over; worst u_dec1/write_data_q[14]$_DFF_P_/D 5.4 ns (at most 1)
   fail slew/func/ff_n40C_1v95: 643 pins over; worst u_dec1/write_data_q[14]$_DFF_P_/D 3.669 ns (at most 1)
   fail hold/func/ss_100C_1v60: -2.3487 ns (at least 0), u_depuncture/delay[89]$_DFF_P_/Q to u_viterbi/u_acs/decisions[49]$_DFF_P_/SCD; 25 of 14371 endpoints miss, by 30.69 ns in all
   fail hold/func/tt_025C_1v80: -1.4755 ns (at least 0), ...; 37 of 14371 endpoints miss, by 23.79 ns in all
   fail hold/func/ff_n40C_1v95: -0.85081 ns (at least 0), ...; 35 of 14371 endpoints miss, by 13.16 ns in all
   fail hold/shift/ss_100C_1v60: -2.3487 ns (at least 0), ...; 23 of 6640 endpoints miss, by 30.65 ns in all
   fail setup/func/ss_100C_1v60: -7.9513 ns (at least 0), u_depuncture/rlc_index$_DFFE_PN0P_/Q to u_depuncture/desc[2]$_SDFFE_PP0P_/D; 778 of 14399 endpoints miss, by 1202 ns in all

S01 read 2,822, 645 and 241 pins over 1.5 ns, and 24, 36 and 32 hold
endpoints at ss, typical and ff. The worst hold slack moves by exactly the
20 ps of added uncertainty (-2.3287 to -2.3487 ns at ss).

2. Set-up of the round
======================

The round reads the slow and fast Liberty (the flow's ``SLOW_LIB_FILES`` and
``FAST_LIB_FILES``) as two corners, the base database, S01's
``ss_100C_1v60.spef`` and ``ff_n40C_1v95.spef`` by ``read_spef -corner``, and
the ECO constraints in functional mode. Its figures before repair equal
S01's: setup -7.951 ns and 1,202.12 ns in all at ss, hold -2.349 ns at ss
and -0.851 ns at ff (S01 plus 20 ps).

Two traps were met on the way:

- Sign-off extracts from a copy of the database whose names carry plain
  slashes, while the flow writes ``u_depuncture\/place3737``. Read onto the
  base as it stands, the parasitics missed over a thousand nets
  (``STA-1648 instance clkbuf_0_u_check/datapath_clk:A not found``, capped
  at 1,000 messages). The script makes the names plain for the round and
  escapes them again before it writes the database.
- Both modes in one session, with ``set_mode``, ``read_sdc -mode`` and
  ``define_scene``, read wrongly: the functional scenes gave no slack at all
  (``INF``) and the shift scenes gave the functional figures, and with the
  scenes defined after the constraints every delay was zero. The sign-off
  procedure that places the port budgets measures the clock arrival while the
  constraints are read, and found none. The round therefore runs in
  functional mode only. With the current constraints, shift mode's hold
  misses on the base are the same scan paths (23 endpoints at ss, worst
  ``decisions[49]/SCD``), and shift mode is judged at sign-off.

3. Trials
=========

The table lists each trial; sections 3.1 to 3.4 give the causes.

======  ============================================  ==========================================
Trial   Change                                        Outcome
======  ============================================  ==========================================
E01     prototype, nothing locked                     156,741.5 um total displacement; 49,873
                                                      violations at 60% of the router's first
                                                      pass; stopped
E02     unchanged cells locked, incremental reroute   stalled in global maze routing; stopped
E03     resized cells kept in place                   setup -5.587 ns before routing; dropped
E04     layer adjustments 0, 10 congestion passes     stalled as E02; stopped
E05     ``-infinite_cap`` on the incremental reroute  stalled as E02; stopped
E06     own guides from the pins' box, no reroute     router stopped at ``DRT-0222``
E07     full global route after legalization          routed 8,335 nets in 22 minutes, 3,130
                                                      overflow; setup -6.677 ns on its wires
E08     repair on placement estimates                 estimate reads -0.207 ns where the
                                                      extracted wires read -7.951 ns; stopped
                                                      at ``EST-0104``
E09     E07, new cells kept in fenced regions         see section 4
======  ============================================  ==========================================

3.1 E01: nothing locked
-----------------------

An earlier prototype legalized the whole design after repair. The placer's
movement summary counted 28,990 cells, 156,741.5 um in all and up to 183.2 um, and 2,815 nets
were touched. The detailed router's first pass reached 49,873 violations at
60% after 27 minutes and was stopped. Every later trial locks each cell that
repair left unchanged, and sets it back to ``PLACED`` after legalization.

3.2 E02: repair and the incremental reroute
-------------------------------------------

``repair_design`` (10% margin on slew and load) took setup from -7.951 to
-2.417 ns by buffering the long nets, ``repair_timing -setup`` (50 ps margin,
no buffer removal) to +0.048 ns, and ``repair_timing -hold`` (50 ps margin)
put in 144 hold buffers::

   [INFO RSZ-0039] Resized 1684 instances.
   [INFO RSZ-0038] Inserted 311 buffers in 1449 nets.
   [INFO RSZ-0051] Resized 63 instances: 63 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0049] Cloned 5 instances.
   [INFO RSZ-0032] Inserted 144 hold buffers.
   ECO hold     slow       setup    0.048  tns       0.00  hold    0.292  tns     0.00
   ECO hold     fast       setup    4.109  tns       0.00  hold    0.051  tns     0.00

Legalization moved 1,257 cells, 27,554.7 um in all and up to 188.5 um::

   ECO cells added 460 resized 1706 moved 945 of 111443
   ECO nets rerouted 8471

The moved cells are resized cells that no longer fit where they stood. The
incremental reroute (``rerouting 2110 nets``) then ran for 16 minutes in
``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::updateDirtyRoutes``,
the place where the flow's own reroutes stalled (G07, G10, G16), and was
stopped.

3.3 E03: resized cells kept in place
------------------------------------

To move no base cell, a resized cell that overlapped its neighbours took the
largest size of its kind that fitted, or its base size. Of the 1,684 cells
that ``repair_design`` resized, 850 did not fit (48 took a smaller size, 802
their base size), and setup before routing stood at -6.813 ns after slew
repair and -5.587 ns after setup repair. The trial was dropped: the
requirements allow 3% of the cells to move, and 945 moves are 1.74%.

3.4 E04 to E06: the reroute
---------------------------

With the layer adjustments at zero and ten congestion passes (E04), the
reroute was in ``mazeRouteMSMD`` again when it was stopped after about three
minutes. With no capacity limit at all (E05) it stayed there for 23 minutes. E06 skipped the
global router and gave each changed net a guide over its pins' box on li1
to met4. Pin access took 14 minutes, and the router then stopped::

   [ERROR DRT-0222] Pin u_dec3/u_macro/dout0[1] is not visited by any guide

on 137 SRAM output pins (all of ``dout0`` on the four ``u_dec`` macros).

3.5 E07: a full global route
----------------------------

A full ``global_route`` with the flow's 30 congestion passes routed only the
nets without wires, and ended with overflow::

   met1            552084         83539           15.13%             3 /  1 / 946
   met2            569369         95749           16.82%             1 /  4 / 1360
   Total          2188693        303378           13.86%            11 /  9 / 3130
   [INFO GRT-0014] Routed nets: 8335
   [INFO GRT-0303] Global routing runtime = 00:22:12

On the global routes of the changed nets the timer then read what repair
had not seen, since repair estimates no net that it creates on extracted
parasitics (``EST-0027``)::

   ECO groute   slow       setup   -6.677  tns    -222.09  hold    0.019  tns     0.00
   ECO groute   fast       setup    3.948  tns       0.00  hold   -0.095  tns    -1.06

The worst slews were on repair buffers of the ACS array
(``eco_buf_450/X``, 11.69 ns), which the placer had moved out of the
array's exclusive region: new cells belong to no group.

3.6 E08: placement estimates
----------------------------

With every net estimated from the placement, the base read far better than
its extracted wires, so repair on that estimate would leave the base's
misses in place::

   ECO base     slow       setup   -7.951  tns   -1202.12  hold   -2.349  tns   -30.69
   ECO estimate slow       setup   -0.207  tns      -0.21  hold    0.445  tns     0.00
   ECO estimate fast       setup    3.930  tns       0.00  hold    0.119  tns     0.00

Repair then stopped at ``[ERROR EST-0104] inconsistent parasitics state``,
as in G15, so the extracted parasitics and an estimate can't be combined in
one round. The round stays on the extracted parasitics.

3.7 E09: new cells in their fenced region
-----------------------------------------

Each new cell that repair puts inside a fenced region now joins the
region's group before legalization (259 cells, all in the ACS region).
Repair read as in E02, and legalization moved less::

   ECO new cells in fenced regions 259
   total displacement       9933.2 u
   max displacement          173.0 u
   ECO cells added 460 resized 1706 moved 916 of 111443
   ECO nets rerouted 8471

The full global route took 18 minutes and left less overflow, but setup
on the routes of the changed nets is still far from the +0.048 ns that
repair saw::

   Total          2188690        294280           13.45%             9 /  8 / 2142
   [INFO GRT-0303] Global routing runtime = 00:18:23
   ECO groute   slow       setup   -6.685  tns    -177.76  hold    0.043  tns     0.00
   ECO groute   fast       setup    4.490  tns       0.00  hold   -0.091  tns    -0.71

4. Where the ECO stands
=======================

E09 is the round that ``make eco`` runs. Its detailed route stopped after
25 minutes of pin access and before its first pass, on a pin whose net the
round had not touched::

   [ERROR DRT-1231] Pin u_viterbi/u_reversal/bits_valid$_DFFE_PN0P_/RESET_B does not have access point

So no routed ECO database and no sign-off figure exists yet. The next
round destroys the wires of such nets too and routes again. The table gives the targets on the unchanged base
(section 1) and in E09's session, before routing and on the global routes.
The slew column of E09 counts lines of ``report_check_types -violators``
over both corners, antenna diode pins included, and reads the base's
extracted wire on a net that repair split.

===========================  =============  =====================  =================  =================
Target                       Limit          Base                   E09, repaired      E09, global route
===========================  =============  =====================  =================  =================
Setup at ss, func            WNS >= 0       -7.951 ns, -1,202 ns   +0.048 ns, 0       -6.685 ns,
                                                                                      -177.76 ns
Hold at ss, func             >= 0           -2.349 ns              +0.292 ns          +0.043 ns
Hold at ff, func             >= 0           -0.851 ns              +0.051 ns          -0.091 ns
Hold, shift                  >= 0           -2.349 ns (ss),        not timed          not timed
                                            -0.851 ns (ff)
Transition                   1.0 ns         9,425 pins (ss),       952 lines          1,345 lines
                                            1,845 (tt), 643 (ff)
Moved cells                  <= 1,625       0                      916 (1.69%)        916 (1.69%)
Hold buffers                 <= 8% of area  939 cells, 2.12%       939 + 144 cells    not measured
Static IR drop               <= 3% a rail   0.81% (VSS), 0.79%     not measured       not measured
                                            (VDD)
===========================  =============  =====================  =================  =================

The base's hold buffers are the flow's (``holdN``, 9,536.6 um2 of
449,862.7 um2 of standard cells, ``scripts/eco_share`` on the base
against itself). Cells are counted over the base's 54,180 placed standard
cells, without fill, decap, tap and diode cells. E09 added 460 cells (311
buffers from slew repair, 5 cloned gates, 144 hold buffers), resized 1,706
and moved 916, all of them resized cells that no longer fitted where they
stood.

The miss that remains is the round's own: repair sees no wire on a net
that it creates, because the extracted parasitics and an estimate can't be
combined (E08), so the long nets that it buffers read as if they were
short. The next steps are a round on the global routes' parasitics of the
changed nets, after the full global route and before detailed routing, or a
second round on E09's routed database with its sign-off parasitics.

5. Own check of the shares
==========================

``scripts/eco_share`` reads both databases and fails beyond 8% of
standard-cell area in hold buffers or 3% of the base's placed standard
cells moved or removed. On a copy of the base with every 25th standard cell
moved by one site (made for the purpose in the work folder) it fails::

   cells moved                      2167
   moved share                     4.000 %  (limit 3.0)
   hold-buffer share               2.120 %  (limit 8.0)
   2167 of 54180 base cells moved or removed
   ECO SHARE FAIL

and on the base against itself it passes with no cell moved.

6. E10: the script on D06, with the routing procedures of the base
===================================================================

The script now takes its repair figures, its clock-tree hold, its record
of the base's cells, its locked legalization, the choice of touched nets,
the detailed route and the antenna rounds from ``flow/reroute.tcl``, the
procedures that the base's closure stage uses too. It opens the
incremental global route before the repair, so that the router follows
each change, and destroys the touched nets' wires before it closes it.

E10 ran ``make eco`` on three threads on D06's ``6_final.odb`` with S02's
parasitics (runs/signoff.rst, section 4). The script's own lines read:

==============================  =========================================
Step                            Result
==============================  =========================================
Base, slew and load at 1.0 ns   6,334 violators
After the repair                setup +0.042 ns, hold +0.311 ns (ss) and
                                +0.051 ns (ff), 278 violators
Cells                           261 added, 1,558 resized, 768 moved
Reroute                         6,842 nets' wires destroyed; the
                                incremental global route rerouted 1,494
Detailed route                  no violation in the first pass's first
                                tenths, then cut off
==============================  =========================================

The 768 moved cells are resized cells that no longer fitted where they
stood. E10 reached no routed result, so the antenna rounds, the fill and
its sign-off were not run.

7. E11 and E12: the script on D07
=================================

E11 ran ``make eco`` (commit 0b479bd's script) on one thread on D07's
``6_final.odb`` with S03's parasitics, while the base's closure runs used
the other cores. Its figures before repair equal S03's, with hold at ff
20 ps less for the ECO's wider uncertainty (setup and TNS at ss, hold at
ff)::

   ECO base         slow  setup   -1.434  tns     -21.40  hold    0.319  tns     0.00
   ECO base         fast  setup    4.138  tns       0.00  hold    0.038  tns     0.00
   ECO base slew and capacitance violators 9866, 23:18:38
   ECO hold         slow  setup    0.132  tns       0.00  hold    0.341  tns     0.00
   ECO hold         fast  setup    4.136  tns       0.00  hold    0.053  tns     0.00
   ECO hold slew and capacitance violators 512, 23:20:10
   reroute: cells 324 added, 1551 resized, 859 moved, 3183 reconnected of 114198; 7430 nets touched
   Total          1995296        158262            7.93%            15 / 13 / 20580

On D07 the ECO's repair is no small change: the 1.0 ns transition limit
puts 9,866 pins over, and 7,430 nets are touched. Its incremental global
route, on the routes read back from the routed database, ended with an
overflow of 20,580, as K04's and K05's had (runs/route.rst, section 24),
and the detailed route's first pass left 57,194 violations; at one thread
the run was stopped in its second pass.

E12 ran a copy of the script with the incremental session left out (not
committed): the touched nets' wires destroyed, then ``global_route`` with
50 congestion iterations, on six threads. The router kept the other nets' wires and
routed the rest among them, and ended with an overflow of 2,095 at
2,174,983 um, against 160 for a global route of the whole design with no
wires (K06); the repair's figures on those routes read -7.514 ns at ss::

   Total          2155455        248008           11.51%             7 /  6 / 2095
   ECO groute       slow  setup   -7.514  tns    -164.22  hold   -0.035  tns    -0.08

In the closure stage, by contrast, incremental global routes opened in the
session that had routed the whole design afresh ended with no overflow
(K08). So a round on a routed database reads its global routes back badly
in a new session, with or without the incremental mode. E12's detailed
route left 30,879 violations after its first pass (E11: 57,194) and was
stopped in its second.

8. E13: what the global router reads in a new session
=====================================================

E13 probed the global router on D08's routed database (54,365 nets with
wires) in new sessions with two threads, the flow's layers and adjustments
set (``flow/fastroute.tcl``). A plain ``global_route`` routed no net, since
every net had wires (``Routed nets: 0``). With the wires of every 25th
signal net destroyed (2,140 nets), it routed those nets alone, and its
demand was theirs alone::

   Total          2007058         21640            1.08%             1 /  1 /  5
   [INFO GRT-0018] Total wirelength: 199596 um
   [INFO GRT-0014] Routed nets: 2140

With every layer's adjustment set to 0, the resources that it reported
equalled the layers' full resources (met1 1,007,358, reduction 0.00%),
so the kept wires take no capacity away either. The global router
therefore routes the touched nets of a round as if no other net had
wires, and their guides lead through space that the kept detailed routes
already fill. That explains the first detailed-route passes of E11 and
E12 (57,194 and 30,879 violations) better than the reading back of global
routes assumed in section 7. E11's overflow of 20,580 came from the
touched nets' own demand (7.93% of the resources, 1,864 nets rerouted at
1,368,221 um), which the probe does not explain; E12's 2,095 likewise.
In the closure stage every net is routed globally afresh in the session
before its incremental routes, and those ended with no overflow (K08).

So a round on a routed database can route its touched nets among the kept
wires only if the global router is given their usage, which this version
does not read; or it routes the whole design again, as the closure stage
does (K07, K08: every detailed route converged), at the cost of a whole
detailed route and a second repair on the new wires. The script now takes
the second way: after its repair on sign-off's parasitics it routes the
whole design again (``route_whole``, shared with the closure stage), then
repairs twice on its own extraction of the new wires, rerouting only what
each repair touches (``repair_routed``). That form has not been run yet.

9. E14: the round's new form on K12
===================================

E14 is ``make eco`` of commit 5fccb9d (eco/cdec_eco.tcl: repair on
sign-off's parasitics with every wire destroyed first, then the closure
stage's whole route and two repairs on its own extraction) on K12's final
database with S04's parasitics, in the same copy of the project, with 14
threads. Its lines up to the whole route::

   ECO base         slow  setup   -0.206  tns      -0.21  hold    0.190  tns     0.00
   ECO base         fast  setup    4.248  tns       0.00  hold    0.024  tns     0.00
   ECO base slew and capacitance violators 5939, 17:36:34
   reroute: wires of 54654 further nets destroyed
   ECO clock tree held: 1656 nets and drivers
   [INFO RSZ-0034] Found 1315 slew violations.
   [INFO RSZ-0039] Resized 1098 instances.
   [INFO RSZ-0038] Inserted 208 buffers in 856 nets.
   ECO design       slow  setup    0.079  tns       0.00  hold    0.086  tns     0.00
   ECO design       fast  setup    4.246  tns       0.00  hold   -0.078  tns    -0.18
   ECO design slew and capacitance violators 493, 17:36:57
   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   ECO hold         slow  setup    0.079  tns       0.00  hold    0.190  tns     0.00
   ECO hold         fast  setup    4.246  tns       0.00  hold    0.055  tns     0.00
   ECO hold slew and capacitance violators 493, 17:37:01
   reroute: cells 222 added, 1098 resized, 614 moved, 2183 reconnected of 117274; 5845 nets touched

On the unchanged base the ECO's values read setup -0.206 ns (as S04),
hold +0.024 ns at ff with the ECO's 60 ps of hold uncertainty, and 5,939
pins over the 1.0 ns transition limit or their load limit. The repair,
with the wires destroyed first, ran without the signal 11 of the earlier
form (runs/route.rst, section 28), met setup (+0.079 ns) and hold
(+0.055 ns at ff) on its estimates, and left 493 violators, which the
whole route and the two repairs after it take up. The 614 moved cells
are resized cells that legalization placed again; the moved-cell share
is counted by ``make eco-share`` on the finished revision.

The whole route then ran as the closure stage's does: the global routes
ended with an overflow of 280 (K12: 177), diodes went on first, and the
detailed route converged, violations after each pass::

   Total          2452342        483122           19.70%             4 /  3 / 280
   ECO predicted diodes: 1113 on 381 nets, margin 20%
   E14  41658 22502 20631 5951 2008 891 445 271 204 138 28 13 12 12 0
   reroute: detailed route ends with 0 violations, 18:15:36
   ECO antenna nets after routing 82

E14 then stopped in its first diode round, at 18:15, with the log's
last line::

   Error: cdec_eco.tcl, 188 invalid command name "NULL"

The diode procedure (flow/reroute.tcl) named its diodes ``added_diode_``
and a count that starts at 0 in each session. The closure stage, one
session, never met a name twice, but K12's database already holds its
own ``added_diode_`` cells, so ``odb::dbInst_create`` returned NULL for
the ECO's first diode. Diodes and renamed cells now take the next name
that the block does not hold, and a cell that cannot be made or renamed
stops the stage with its own message (commit a82c3a2). The two repairs
on the round's own extraction, fill and output were not reached, so
E14 has no result. E15 (section 10) is the same round after the fix.

10. E15: E14 again after the name fix
=====================================

E15 was E14's round on K12 with S04's parasitics after commit a82c3a2
(``make eco ROUTE_CORES=6``; the long-net repair of commit bc3c5e8 was
not yet in its procedures). Its first repair and whole route read as
E14's (493 violators after the first repair, setup +0.079 ns, hold
+0.055 ns at ff; whole route 0 violations, 82 antenna nets), and its
diode rounds took the antenna nets from 82 to 9 and put 37 and 26
diodes. The machine was then stopped, with every run on it, before the
round's second repair; its work folder went with the machine, so E15
has no result beyond these log lines, which were read while it ran.

11. E16: the round on K15
=========================

E16 is ``make eco`` of commit ee55eda (eco/cdec_eco.tcl with the
closure stage's procedures: repair on sign-off's parasitics with every
wire destroyed first and each net still over a limit repaired alone,
then the whole route and two repairs on the round's own extraction) on
K15's final database with S05's parasitics, in the copy of the project
that built K15, with 14 threads. It started at 06:05. Its lines up to
the whole route::

   ECO base         slow  setup   -0.725  tns      -4.69  hold    0.221  tns     0.00
   ECO base         fast  setup    4.189  tns       0.00  hold    0.017  tns     0.00
   ECO base slew and capacitance violators 6229, 06:06:02
   reroute: wires of 54664 further nets destroyed
   ECO clock tree held: 1654 nets and drivers
   ECO long nets: 64 repaired alone, 9 buffered at a macro pin
   ECO design       slow  setup   -0.461  tns      -0.77  hold    0.119  tns     0.00
   ECO design slew and capacitance violators 99, 06:06:57
   ECO setup        slow  setup    0.056  tns       0.00  hold    0.119  tns     0.00
   ECO hold         slow  setup    0.056  tns       0.00  hold    0.325  tns     0.00
   ECO hold         fast  setup    4.187  tns       0.00  hold    0.051  tns     0.00
   ECO hold slew and capacitance violators 99, 06:07:06
   reroute: cells 338 added, 1106 resized, 610 moved, 2677 reconnected of 117237; 6123 nets touched

On the unchanged base the ECO's values read setup -0.725 ns (as S05),
hold +0.017 ns at ff with the ECO's 60 ps of hold uncertainty, and
6,229 pins over the 1.0 ns transition limit or their load limit. The
first repair left 99 of them (E14 on K12: 493), met setup (+0.056 ns)
and hold (+0.051 ns at ff) on its estimates. The whole route's global
routes ended with an overflow of 468 (E14: 280), its detailed route
converged to 0 violations in 30 passes at 07:14, and its diode rounds
then ran::

   ECO antenna nets after routing 90
   ECO antenna round 1:: 162 diodes added to 53 nets that had diodes
   ECO antenna round 1: diodes: 96 on 59 nets, margin 10%
   reroute: detailed route ends with 0 violations, 07:30:42
   ECO antenna nets after round 1 6
   ECO antenna round 2:: 34 diodes added to 3 nets that had diodes
   [WARNING DPL-0011] Padding check failed (1).
    u_dec1/u_macro_101
   [ERROR DPL-0033] detailed placement checks failed.
   Error: cdec_eco.tcl, 189 DPL-0033

The round stopped at 07:31 in the placement check after the second
diode round's legalization, which had moved only its 33 new cells. The
failing cell is an unchanged one, ``u_dec1/u_macro_101``, which the
legalization held locked: the diodes that the round puts beside each
pin of a net still over the ratio are legalized around locked cells,
and one came to stand within the padding of its neighbour, a tie cell
(``sky130_fd_sc_hd__conb_1`` at (1,429.68, 930.24) um in K15's final
database, which keeps one site free on each side, flow/padding.tcl). The
closure stage stopped on the same check in K06 (``u_ring3/u_macro_142``,
runs/route.rst, section 24), where the repair's own diodes were then
legalized with the padding. The round's own diodes go through the
general legalization, and the likeliest reading, not confirmed, is that
it keeps no padding beside a locked neighbour. A tie
cell left unlocked in that legalization, or a diode kept a site away
from a tie cell when it is placed, would remove the cause; neither has
been run. E16 has no result
beyond these lines, and ``make eco-share`` and the ECO's sign-off were
not run on it.

12. E17: the round with kept clock wires, on D12
================================================

E17 is ``make eco`` of commit 80b7eda, the round that keeps the base's
clock routing (eco/clock_wires.tcl), on 8 threads, as a trial at full
size. No closed base of the new writer exists, so its base is D12, the
detailed route of K15's commit 3856763 on this machine (runs/route.rst,
section 34), before any closure stage, and its parasitics come from the
closure stage's extraction rules (OpenRCX, maximum rules for ss and
minimum for ff) written with plain names as sign-off writes them, not
from a sign-off run. Its figures are therefore those of a routed database
without the closure stage's repairs. It started at 23:29::

   ECO base         slow  setup   -2.053  tns     -97.24  hold   -0.500  tns   -13.02
   ECO base slew and capacitance violators 9566, 23:29:44
   clock wires: 842 clock nets, 43790 shapes, 7313 cells on them
   clock wires kept: 842 nets, 43790 shapes
   reroute: wires of 53523 further nets destroyed
   ECO long nets: 254 repaired alone, 0 buffered at a macro pin
   ECO long nets: 165 buffers made buf_4
   ECO hold         slow  setup    0.022  tns       0.00  hold    0.205  tns     0.00
   ECO hold         fast  setup    4.339  tns       0.00  hold    0.052  tns     0.00
   ECO hold slew and capacitance violators 805, 23:31:10
   reroute: cells 1283 added, 1088 resized, 712 moved, 5172 reconnected of 114489; 10206 nets touched

The whole global route, with the 842 clock nets' 43,790 shapes standing
as obstructions, took 13.5 minutes and ended with an overflow of 73 (E16
on K15 with every net rerouted: 468) and 4,110,040 um of wire, on 2,420,121
resources against the base's 2,452,199::

   met1            629049        131964           20.98%             1 /  0 / 16
   met2            652257        146234           22.42%             0 /  1 / 23
   met3            696850        120176           17.25%             1 /  0 / 21
   met4            441965         56224           12.72%             0 /  1 / 13
   Total          2420121        454598           18.78%             2 /  2 / 73

Its detailed route went from 39,695 violations after the first pass to
78 after the twelfth (D12 on the same base with every net free: 41,969 to
20 after its twelfth, and none at its end), all of them on met1, 62 shorts
and 16 spacing violations. It then stayed between 39 and 63 from the 14th
pass on (48 after the 28th, 43 shorts and 4 spacing violations on met1 at
the last count that the log breaks down), and it was still running when
its machine was stopped. So the kept clock wires routed around
at full size, but some met1 shorts beside them are not cleared; which
cells and pins they touch was not read, since the router writes its
report only at its end. The round's own comparison of the clock wires,
its repairs after the whole route and its fill were not reached.

While the wires were kept, the cells on the clock nets held their masters
because every family on a clock net was dont-use in the repairs, and the
log lists twelve, among them ``inv``, ``clkbuf``, ``bufinv`` and
``diode``, which the repairs could not use either.

13. E18: E17's round again, stopped after 12 passes
===================================================

E18 is E17's round again on the same base and parasitics, on 4 threads,
with its whole route's detailed route ended after 12 passes and the
database written there, so that the router's report of what stays could
be read. Its repairs, legalization and global route repeat E17's lines.
After the twelfth pass it left 78 violations on met1, as E17 did. A
script read each one against the kept shapes and the cells under it:

- 45 lie between a kept met1 clock wire or via pad and a signal pin. 44
  of them are at cells that the round added, resized or moved: 18 new
  buffers (``eco_buf_52``, ``eco_buf_477``, ``eco_buf_651`` and
  ``eco_buf_762`` among them) and 5 resized cells, such as
  ``u_viterbi/u_branch_metric/_4561_``, a ``nand3_1`` made ``nand3_2``
  and moved one row down, whose pins A, B and C lie under a clock wire
  from x 1,612.92 to 1,620.88 um at y 716.82 um. One is at the
  scan-enable pin of an unchanged register,
  ``u_viterbi/u_acs/level2_metric[8]``. All 23 cells are members of the
  ACS fence's group.
- 26 lie between signal nets, 20 of them in one window of
  ``u_depuncture/u_combine`` at x 1,864 to 1,869 um and y 882 to 889 um,
  and 7 are shorts of signal wires to the rails beside cell pins.

The cells on the kept wires were placed there by the legalization of
the round, although the wrapper of ``detailed_placement`` puts a
placement blockage under every kept li1 and met1 shape. On the routed
gcd the legalizer moved a cell off a blockage 0.14 um high across its row,
but left the same cell in place once it was a member of a region's
group, inclusive or exclusive, and also when a locked cell overlapped
it: for the cells of a region it passes over blockages. Since commit 416e41c every cell that is neither locked nor
fixed and still stands on a kept li1 or met1 shape, or within met1
spacing beside one, is moved after legalization to the nearest free
sites off the shapes, in its own region and outside the others
(``move_off_clock_shapes`` in eco/clock_wires.tcl). ``make eco-smoke``
now sets a cell of a fence region on a kept met1 wire and checks that
legalization moves it off; with that procedure made to return at once
the smoke test fails at that check, and with it the test passes (one
cell moved there, one after the first repair and two after the second).

14. E19: the round with cells moved off the kept shapes, on D12
================================================================

E19 is E18's trial again with the procedure that moves cells off the
kept shapes (``move_off_clock_shapes``, commit de8a37f, before the line
that logs the farthest move was added), on 6 threads, ended after the
whole route's detailed route. A first form of the procedure, which
looked only 3 rows and 60 um away and moved every cell whose span held a
kept shape, stopped at once on a cell of the branch-metric group that
found no free sites in the ACS fence; the form of commit de8a37f moves
only the cells with a signal pin within 0.3 um of a kept shape and looks
up to 20 rows and 200 um away. Its repairs repeat E17's figures::

   ECO hold         slow  setup    0.022  tns       0.00  hold    0.205  tns     0.00
   ECO hold         fast  setup    4.339  tns       0.00  hold    0.052  tns     0.00
   clock wires: 169 movable cells on kept shapes
   clock wires: 169 movable cells moved off kept shapes
   reroute: cells 1283 added, 1088 resized, 724 moved, 5172 reconnected of 114489; 10206 nets touched
   Total          2420119        456638           18.87%             3 /  2 / 56
   clock wires: 321 movable cells on kept shapes
   clock wires: 321 movable cells moved off kept shapes
   reroute: detailed route ends with 0 violations, 05:35:07

The legalization after the repairs left 169 cells with a pin beside a
kept shape, and the placement of the 1,879 predicted diodes 321; each was
moved off. The whole global route overflowed by 56 (E17: 73), and the
detailed route went from 38,723 violations after the first pass to 0
after the 28th, in about 52 minutes::

   38723 22176 19955 5855 2039 979 567 417 345 255 141 51 27 24 23 21 21 21 19 19 19 1 1 1 1 1 1 0

So at full size the kept clock wires and a whole route of every other
net now meet with no violation. The trial stopped there: its later
repairs, the comparison of the clock wires with the base, fill and
sign-off were not run, and how far the moved cells went was not logged
(the line that logs it came after this run).

15. E20: the round on K20, stopped in its whole route
=====================================================

E20 is ``make eco`` of commit 16f162e's tree on K20's final database
(``ECO_BASE`` a copy of it, since the base's own path would have made the
flow run the closure stage again) with S06's parasitics, on 14 threads,
beside K21 and S07 and from 06:28 at a lower priority than they. Each
detailed route runs in a process of its own (runs/route.rst, section
39). Its lines::

   ECO base         slow  setup   -2.175  tns     -34.34  hold   -0.091  tns    -0.09
   ECO base         fast  setup    0.647  tns       0.00  hold   -0.099  tns    -6.70
   ECO base slew and capacitance violators 6129, 05:13:32
   clock wires kept: 867 nets, 46836 shapes
   ECO clock tree held: 1704 nets and drivers
   ECO hold         slow  setup    0.033  tns       0.00  hold    0.207  tns     0.00
   ECO hold         fast  setup    0.647  tns       0.00  hold    0.050  tns     0.00
   ECO hold slew and capacitance violators 490, 05:15:13
   clock wires: 161 movable cells moved off kept shapes, the farthest by 12.76 um
   reroute: cells 1312 added, 761 resized, 515 moved, 4462 reconnected of 116326; 9721 nets touched
   Total          2417068        511643           21.17%             8 / 10 / 3234
   Total          2417068        512543           21.21%             7 / 10 / 2416
   routed_repair: 17 nets with global routes over a macro left: ...
   clock wires: 205 movable cells moved off kept shapes, the farthest by 35.36 um
   ECO predicted diodes: 1432 on 466 nets, margin 20%

The first repair took the 6,129 pins over the ECO's limits to 490, with
setup +0.033 ns at ss and hold +0.207 ns at ss and +0.050 ns at ff on its
estimates. The whole global route, with the 867 clock nets kept as
obstructions, overflowed by 3,234 and by 2,416 after the mend's rounds,
which left 17 nets with guides over a macro (E19 on D12: 56, with 1,283
cells added). Its detailed route went down to 246 violations in 23
passes, about two hours::

   45169 26257 24210 10349 5629 3879 2849 2315 2130 1936 1598 1155 850 668 522 445 423 781 472 360 277 271 246

and was stopped there at 07:49, so that the session could end. Its
antenna rounds, later repairs, the comparison of the clock wires, fill
and sign-off did not run. K20 is no longer the base (K21 is), and no
round of K21 has run.

16. E21: the round on K22, stopped in its legalization
======================================================

E21 is ``make eco ECO_SPEF_DIR=build/signoff/full/parasitics`` of commit
4657bcb on K22's final database (the base's own ``6_final.odb``, whose
stamps matched, so no stage of the base ran again) with S08's
parasitics, on 14 threads, from 03:11. Its first repair::

   ECO base         slow  setup   -0.188  tns      -0.20  hold    0.098  tns     0.00
   ECO base         fast  setup    0.647  tns       0.00  hold    0.031  tns     0.00
   ECO base slew and capacitance violators 6046, 03:12:11
   clock wires: 866 clock nets, 46077 shapes, 7415 cells on them
   ECO long nets: 145 repaired alone, 1 buffered at a macro pin
   ECO setup        slow  setup    0.160  tns       0.00  hold    0.098  tns     0.00
   ECO hold         fast  setup    0.647  tns       0.00  hold    0.051  tns     0.00
   ECO hold slew and capacitance violators 332, 03:14:18
   clock wires: 103 movable cells moved off kept shapes, the farthest by 8.62 um
   [WARNING DPL-0011] Padding check failed (1).
    u_viterbi/u_branch_metric/branch_metric_cs\[35\]$_SDFF_PN0__94
   Error: cdec_eco.tcl, 171 DPL-0033

The round stopped at the placement check after its legalization. The
cell named is a tie cell (``sky130_fd_sc_hd__conb_1``) of the ACS fence,
which legalization leaves free and kept on a kept met1 clock wire, as it
does for every cell of a region. ``move_off_clock_shapes`` then moved it
to the nearest free span off the shapes, which was exactly its width,
beside another cell, where the padding of one site on each side that
tie cells keep (flow/padding.tcl) did not fit. Since commit b574b18 the
procedure seeks a tie cell's span one site wider at both ends and sets
the cell one site in. ``make eco-smoke`` now sets a tie cell of a fenced
region over the end of a kept met1 wire of the routed gcd, with the
nearest free span off the shapes exactly its width and closed by a locked
cell, and checks that legalization moves it off the shapes with a free
site on each side. With the procedure of commit 4657bcb the smoke test
stops there with DPL-0011 on the locked cell (the tie cell moved
1.38 um, into the span); with commit b574b18's it passes (the tie cell
went to the next row).

17. E22: the round on K22, stopped in its whole route
=====================================================

E22 is E21's ``make eco`` again after commit b574b18 (the tie cell's
padding), on the same base, parasitics and threads, from 03:35. Its
first repair repeats E21's figures, and its lines from legalization on::

   clock wires: 103 movable cells moved off kept shapes, the farthest by 13.68 um
   reroute: cells 803 added, 757 resized, 505 moved, 3821 reconnected of 115798; 8051 nets touched
   Total          2417900        493647           20.42%             8 / 10 / 2616
   routed_repair: 39 nets with global routes over a macro, round 1: ...
   Total          2417900        495789           20.50%             8 / 10 / 1870
   routed_repair: 13 nets with global routes over a macro left: net5133 u_dec3/net5116 u_dec1/net5113 ...
   clock wires: 164 movable cells moved off kept shapes, the farthest by 27.24 um
   ECO predicted diodes: 1164 on 408 nets, margin 20%

The first repair met setup (+0.160 ns at ss) and hold (+0.051 ns at ff)
on sign-off's parasitics and took the 6,046 pins over the ECO's limits
to 332. The whole global route, with the 866 clock nets' 46,077 shapes
standing as obstructions, took 42 minutes (its runtime line) and overflowed by 2,616 (met2
1,232, met1 740), and by 1,870 after the mend's four rounds, which left
13 nets with guides over a macro (E20 on K20: 3,234, 2,416 and 17). The
detailed route started at 04:36. Its violations after each pass::

   42105 24786 22408 8991 4681 3123 2375 2006 1869 1720 1480 1275 914 664 519 510 495 849 609 514 367 294 281

The 23 passes took 3 h 10 min: 2 to 8 minutes each up to the 15th; the 16th took 14,
the 17th 23 and the 19th 45, with the 14 threads mostly idle (52
minutes of processor time in the 19th's 45), since what is left lies in
few places. It was stopped at
07:59 after its 23rd pass, at 281 violations (E20 on K20: 246 after its
23rd), so that the session's records could land. Where the 281 lie was
not read: the router writes its report only at its end. Its antenna
rounds, the two later repairs, fill, the comparison of the clock wires
and sign-off did not run, and E22 has no database after its whole
route's global route.

18. E23 to E26: the whole global route of K22 with and without kept wires
==========================================================================

E23 to E26 are global routes of K22's final database alone, with none of
the round's repairs, made by ``scripts/eco_route_probe.tcl`` on two
threads each while E22 ran: fill removed, every signal wire destroyed,
the flow's layers and adjustments, 50 congestion iterations and no mend
of the routes over macros. E23 keeps the clock wires as the round does,
E24 keeps none and routes every net, E25 keeps them without their via
pads on met1 and met2 (33,109 pads), and E26 keeps them with the pins of
the database's 8,710 connected diodes taken off their nets. The
congestion reports give the overflow on edges over a macro (capacity 0)
and the nets on them; the overflow on the other edges lies almost all
in and beside the ACS region (x 1,500 to 2,500 um, y 750 to 1,000 um:
826 of E23's 851, 570 of E24's 595). The layers' overflow and the total
are the router's own lines, and the last column sums the report's edges
over a macro::

   Run  Kept wires            Resources   Demand  met1  met2  met3  met4  Total  Over macros
   E23  clock, as the round   2,417,925  491,713   587   921   240   222  1,970  1,119 (43 nets)
   E24  none                  2,452,343  514,099   285   485   402   309  1,481    663 (30 nets)
   E25  clock, pads left out  2,422,491  488,735   539   798   179   204  1,720  1,061 (40 nets)
   E26  clock, diodes off     2,417,925  476,488   251   297   116   108    772    326 (23 nets)

The kept wires add 489 to the overflow (E23 against E24): it moves from
met3 and met4, where the clock nets no longer take routes, to met1 and
met2, and the routes over macros rise from 663 to 1,119. About half of
it, 250, comes from the wires' via pads on met1 and met2 (E25): the
layer adjustments of ``flow/fastroute.tcl`` keep back the capacity that
pin access takes on those layers, and in the base's global route the
clock pins' via stacks took no other, while as obstructions their pads
take it again. Since commit 0a74e3f the round's global routes see no
via pad of the kept wires on met1 or met2 (``lift_clock_pads`` in
eco/clock_wires.tcl), and the pads stand again for the detailed router
and the placement as soon as each global route ends. ``make eco-smoke``
counts the pads standing at each global route of the whole route: with
the procedures of commit b574b18 it stops there (167 of 167 pads at
each of the three global routes); with commit 0a74e3f's it passes (0
at each, all 167 standing again after). An earlier form of E25, which
left out every kept shape on met1 and met2 within 1 um square (38,225
shapes, short wires among them), overflowed by 1,509. No round has run with commit 0a74e3f yet.

The diodes weigh more: with their pins off the nets the overflow falls
from 1,970 to 772 (E26 against E23). K22's final database holds
8,823 diodes on 1,860 nets: 6,370 on 1,138 nets came with the route
stage (D18's ``5_2_route.odb``), and the closure stage's diode rounds
added the rest (8,735 on 1,852 nets in ``5_2_closure_routed.odb``). The
closure stage's whole route started from the route stage's diodes and
overflowed by 593 (K22); the round's whole route reroutes every net with
every diode that the base put on for its own routes, each a pin that the
new route must reach, and adds its own predicted diodes after the global
route (1,164 in E22). The requirements let the ECO only add buffers or
resize cells (item 7), so the round removes no diode. A round
that reroutes only the nets that its repairs touch, with the other nets'
wires kept and their usage given to the global router as the clock
wires' is, would leave those diodes on their routes; that form has not
been written.

19. Not run or not checked
==========================

- No ECO round reached a finished database (E10 to E12; E14 stopped in
  its first diode round, E16 in its second, E17 to E19 were trials on
  a base without the closure stage, E20 and E22 were stopped in their
  whole route, and E21 in its legalization), so sign-off (timing,
  electrical, frozen, equiv, antenna, routing, ir, drc, lvs), the finish
  stage, the GDS, ``make eco-share``, ``make clock-wires`` and
  ``make eco-clock-tree`` were not run on an ECO revision, and no clock
  figure of one exists.
- No round has run with the via pads of the kept wires left out of its
  global routes (commit 0a74e3f); E25 shows its effect on a global
  route alone.
- In E17 to E19 the round's own timing could not find some instances that
  the parasitics name, gated-clock buffers such as
  ``clkbuf_0_u_check/datapath_clk`` (STA-1648, over 1,000 lines before
  the message limit), so those nets had no parasitics in the round's
  repairs. E21 and E22, on S08's parasitics, logged no STA-1648.
- Shift mode is not repaired by the round and was timed only on the base.
  The script takes ``ECO_MODE=shift`` for a round of its own.
- ``signoff/cdec_eco.toml`` was validated, and on the unchanged base only
  electrical and slack were run. Its frozen figures (``cells_moved``,
  ``cells_removed``) and equivalence have not been judged.
