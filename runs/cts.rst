.. ============================================================
.. cts.rst  Records of the clock tree runs
.. ============================================================

=================
Clock tree runs
=================

The runs below start from the placed database of P04 (trial netlist, 50,180
cells, die 2,940 um wide). Arrivals are clock arrivals at the clock pins in
func mode, wires estimated from placement, from ``scripts/clock_tree.tcl``
with one corner loaded a session, unless a line says otherwise.

1. C01: stock tree
==================

``make cts`` with the stock tree. The tool's report before repair::

   Clock clk
      7.85 source latency u_depuncture/u_combine/flush$_DFF_PN0_/CLK ^
     -3.50 target latency u_depuncture/u_data_gate/u_cell/CLK ^
   -4.86   slack (VIOLATED)   scan_out[2]

The SRAMs and the clock gates formed the tree builder's macro tree, and the
register tree (``clk_regs``) was delayed behind seven delay buffers (2.7 ns)
to match it. The clock port's driver (buf_2, as the sign-off limits give)
drove 0.35 pF to a root in the middle of the die, 1.94 ns with a 2.63 ns
slew. Repair then stalled at -2.84 ns on scan-enable pins
(``u_regport/quiet_count[1]/SCE``), which the flow timed with the
equalizers' 5.1 ns input delay. The run was stopped.

Fixes: the SRAM clock pins leave the clock net before the tree is built and
join the nearest leaf of the free register tree after it
(``flow/pre_cts.tcl``, ``flow/sram_clocks.tcl``); a clkbuf_16 beside each
clock pin drives the wire to the root; the flow times ``scan_en`` and
``scan_mode`` from the start of the cycle. The unused port 1 of the ring and
IR banks has its clock on the far face of the macro, up to 840 um from a
leaf. The RTL tied that pin low for runs P05 to P07, but the constraint
gate then failed in both modes (``check_setup``: six unclocked register
pins, ``u_ring*/u_macro/clk1`` and ``u_ir*/u_macro/clk1``), and neither case
analysis nor a disabled arc on the pin cleared it. From P08 the pin is on
clk again and hangs on the leaf nearest it.

2. C02: SRAMs on the register tree
==================================

The first C02 attempt matched leaf nets by a name pattern that also took the
leaves of gated branches (``clknet_leaf_30_u_depuncture/data_clk``), which
would have clocked SRAMs behind a unit's clock gate. It was stopped, and
the script now takes only leaves of the free tree. After the tree and
repair::

   repair_timing  WNS -0.541 -> +0.006 ns, 36 setup endpoints
   [INFO RSZ-0032] Inserted 1220 hold buffers.

==========  =================  ========  =========  =========================
Corner      clk arrival ns     Mean ns   Spread ns  SRAM clock pins ns
==========  =================  ========  =========  =========================
slow        4.140 to 6.894     5.250     2.754      5.056 to 5.412
typical     2.407 to 3.980     3.031     1.573      2.943 to 3.144
fast        1.681 to 2.749     2.093     1.069      2.036 to 2.173
==========  =================  ========  =========  =========================

``reg_clk`` spread 0.08 to 0.16 ns. The SRAM pins sit with their wrappers'
registers, but the gated branches are not balanced: the ACS array's
branches arrive at 6.1 to 6.9 ns at ss while the depuncture unit's arrive
at 4.1 to 4.9. The tree builder clustered the 26 clock gates in groups of
four with a diameter of 1,366 um (CTS-0029), so gates far apart shared one
arrival although their branches differ by up to 1.5 ns.

3. Tree builder settings
========================

Each trial built the tree alone on the P04 database at the slow corner and
timed it at once (register clock pins, slow corner, no legalization), so
its figures are higher than C02's but comparable with each other.

===========================================================  ==============
Settings beside the flow's                                   clk arrival ns
===========================================================  ==============
none (macro clusters of 4 within 1,366 um)                   5.87 to 7.32
-balance_levels                                              5.87 to 7.32
-sink_clustering_levels 1                                    5.87 to 7.32
-no_insertion_delay                                          4.35 to 7.78
-macro_clustering_size 2 -macro_clustering_max_diameter 300  5.29 to 7.98
-macro_clustering_size 4 -macro_clustering_max_diameter 400  5.54 to 6.93
-macro_clustering_size 4 -macro_clustering_max_diameter 200  4.92 to 6.57
-macro_clustering_size 1 -macro_clustering_max_diameter 50   crashed
===========================================================  ==============

Clusters of four gates within 400 um give the smallest spread, with every
branch's mean between 5.85 and 6.88 ns. The flow uses them (``CTS_ARGS``).
The remaining spread lies within the free tree itself: a few wrapper
registers hang on a level-4 net (``clknet_4_8_0_clk_regs``) at 6.11 ns
while most leaves arrive at 6.5 to 6.9 ns.

4. G01: global route of C02
===========================

Global routing of the C02 database ran 25 of its 30 extra iterations
(GRT-0101) and still had 8,693 overflow in 5,118 gcells. Counted in 200 um
squares, the overflow lies at x 1,400 to 2,200 um and y 400 to 1,200 um,
under and over the ACS fence (840 x 397 um at 46% density), whose top and
bottom edges stood 19.6 um from the pin faces of the decision banks and of
the south row. The run was stopped.

Fix: the fence keeps a full 60 um channel at both pin faces and grows to
1,300 um to hold its cells at about 37% density (``flow/floorplan.tcl``).
``scripts/check_floorplan.tcl`` gained the check ``acs_channel``, which
fails on the P04 database (19.6 um against 60).

5. C03: the flow on P05
=======================

``make cts`` on the placed database of P05 (frozen RTL, fixed outline) with
the settings of section 3. Fourteen SRAM clock pins left the net before the
tree (the six tied clocks of unused ports stay tied) and joined leaves of
the free tree 52 to 190 um from their buffers. Timing repair after the tree
found no setup violation and inserted 647 hold buffers for 734 endpoints
(0.2% of the area). ``scripts/clock_tree.tcl``, wires estimated from
placement:

==========  =================  ========  =========  ===================  ======
Corner      clk arrival ns     Mean ns   Spread ns  SRAM clock pins ns   Result
==========  =================  ========  =========  ===================  ======
slow        3.855 to 5.293     4.548     1.439      4.608 to 5.174       pass
typical     2.227 to 3.050     2.625     0.823      2.681 to 3.004       pass
fast        1.543 to 2.091     1.811     0.549      1.856 to 2.069       pass
==========  =================  ========  =========  ===================  ======

``reg_clk`` arrives at 1.72 to 1.89 ns at ss. Every sink lies within 0.75 ns
of its clock's mean at every corner, against the specification's 1.0 ns
(section 6.1). On the placed database, before any tree, the same script
fails: every sink of both clocks is driven without a clock buffer.

6. G02: global route of C03
===========================

Global routing of C03 still overflowed: 3,930 after 10 extra iterations and
3,215 in 2,045 gcells after 25, with no sign of reaching zero, so the run
was stopped. The overflow had moved from the fence's edges to the middle
row, at x 1,600 to 2,000 um and y 800 to 1,400 um. Counting cells by unit
showed why: 1,985 of the 4,041 cells of the branch-metric unit, and the
Viterbi unit's own step registers, sat in the 60 um channel between
``u_dec1`` and ``u_dec2``, the free space nearest the middle of the fence,
and the nets of the branch metrics (2,457 overflowing gcells) and of the
top level (2,260) crowded through it.

Fix: the branch-metric unit joins the ACS array's fence, which it feeds
with every branch metric, and the fence grows to 1,400 x 321 um to hold
both at about 41% density (run P06).

7. P06, C04 and G03: branch metrics in the fence
================================================

P06 placed the frozen RTL with the branch metrics in the fence (30,588
cells in 1,400 x 321 um): WNS +0.69 ns at placement, 46.1% utilization.
C04 built its tree (851 hold buffers for 830 endpoints); the clock check
passes at every corner, with clk at 3.96 to 5.47 ns at ss (spread 1.52 ns),
2.27 to 3.17 ns at typical and 1.56 to 2.18 ns at ff.

Global routing of C04 (G03) overflowed more than G02: 6,098 in 4,263
gcells after 10 extra iterations, again around x 1,800 um, y 1,200 um, and
it was stopped. The depuncture unit, now the nearest unit to the channels,
had 1,864 of its 5,790 cells in the band of the middle row, and its nets
were in 5,755 of the overflowing gcells. In all, 1,730 cells stood in the
three channels between the decision banks.

Fix: soft placement blockages over every channel between the macros of a
row (``flow/floorplan.tcl``). In the next global placement 14 cells were
left in the middle row's channels.

8. P07 and G04: channels kept free
==================================

P07 placed the R11 netlist with the channel blockages: WNS -0.75 ns at
placement (a depuncture path, its cells now spread on both sides of the
middle row), +0.055 ns after the tree's repair (914 hold buffers). Its
global route (G04) overflowed far less than G03: 2,761 after 5 extra
iterations (against 9,563 for G03), 1,583 after 10 and 1,217 after 15.
What remained lay along the 60 um strip between the fence and the decision
banks' pin faces (x 1,400 to 2,200 um, y 800 to 1,000 um), two thirds of
it horizontal, in the nets of the ACS array (5,735 of the gcells) and of
the depuncture unit (2,456).

Fix: the global router's adjustment of met1 falls from 0.45 to 0.30, set
again before global routing (``flow/pre_global_route.tcl``), since the
floorplan stores the adjustments in the database.

9. P08 and C05: the frozen RTL
==============================

P08 is the frozen RTL (R12) with the settings above: WNS +0.08 ns and TNS 0
at placement. C05, its tree, took all 20 SRAM clock pins off the net and
hung them on leaves; repair found 204 setup endpoints (to +0.072 ns) and
inserted 939 hold buffers for 923 endpoints. ``scripts/clock_tree.tcl``:

==========  =================  ========  =========  ===================  ======
Corner      clk arrival ns     Mean ns   Spread ns  SRAM clock pins ns   Result
==========  =================  ========  =========  ===================  ======
slow        3.746 to 5.210     4.563     1.463      4.695 to 5.210       pass
typical     2.167 to 3.051     2.635     0.884      2.724 to 3.051       pass
fast        1.494 to 2.123     1.816     0.629      1.887 to 2.123       pass
==========  =================  ========  =========  ===================  ======

``reg_clk`` arrives at 1.68 to 1.75 ns at ss, 0.92 to 0.96 ns at typical and
0.62 to 0.65 ns at ff.

``make scan-shift`` on C05's database (``scripts/scan_shift`` with the chain
list written at stitching) shifted 160 bits through each of the eight
chains of 727 flops, and every bit left its chain after exactly 727 shifts
(SCAN SHIFT PASS).

10. C12: clock-pin slew at the tree stage
=========================================

S02 read 390.85 ps of clock-pin slew at typical on the extracted wires,
worst ``u_viterbi/held_values[13]/CLK``, against sign-off's 150 ps. The
same pin is the worst on the tree stage's database of the current flow
(R13's placement rebuilt, the tree C10's settings), read with placement
estimates, one corner a session, by a probe script in the work folder:

====================================  ==================  ==================
Figure (placement estimates)          typical             ss
====================================  ==================  ==================
Register clock pins over 0.15 ns      40 of 5,849         568 of 5,849
Worst register clock pin              0.405 ns            0.554 ns
Clock nets with an input over 0.15    63 of 773           156 of 773
Worst clock net                       0.478 ns            0.715 ns
                                      ``clknet_4_12_0``   ``clknet_4_12_0``
                                      ``_clk_regs``       ``_clk_regs``
====================================  ==================  ==================

So the miss is made by the tree, not by routing. The worst nets are the
last level of the register tree's H-tree and the depuncture unit's gated
tree, each driven by a ``clkbuf_16`` that drives 10 to 28 leaf
``clkbuf_16`` (7.4 fF each at typical) and sometimes a register directly.
``held_values[13]`` hangs on ``clknet_4_3_0_clk_regs``, whose driver
stands at (1,054, 624) um while its 13 leaf buffers, a dummy load and the
register lie 250 to 300 um north of it over 700 um of width.

Three changes of the tree builder's options were tried on the same
placement, each on two threads in a work folder of its own, against the
flow's ``CTS_ARGS``:

=================================================  ==========================
Option added                                       Result at the tree stage
=================================================  ==========================
``-distance_between_buffers 100`` (and 200)        945 (797) clock nets;
                                                   worst net 0.467 (0.472) ns
                                                   and 49 (55) nets over
                                                   0.15 ns at typical;
                                                   register pins not read
``-sink_clustering_levels 2`` (and 3)              the same tree as C10
``-sink_buffer_max_cap_derate 0.03``               the same tree as C10
``-buf_list`` with ``clkbuf_4``, ``_8``, ``_16``   773 buffers, 559 register
                                                   pins over 0.15 ns at ss
=================================================  ==========================

None of them moves the last level's branch buffers towards their sinks or
splits those nets, so the tree stays as C10's and the miss stays open. A
fix must split each last-level net whose estimated slew is over 0.25 ns at
ss into groups of nearby sinks, each behind a buffer at its group's centre,
and rebalance the tree; that has not been tried.

11. C13: last-level clock nets split among copies of their buffer
==================================================================

C13 is a trial at commit 4c1ec2d, where ``flow/clock_split.tcl`` (run by
``flow/post_cts.tcl`` before the port budgets and the repair) takes each clock net whose input slew at ss is
over the SDC's 0.25 ns clock-path limit and whose driver is a tree
``clkbuf_16``, groups its sinks by place (k-means, five sinks a group, at
least two groups), moves the driver to the first group's centre and gives
each other group a copy of the driver, on the same input net, at its
centre. No level is added. The pass runs twice, since a net that feeds
the copies may go over the limit in turn. Figures on the tree stage's
database with placement estimates, one corner a session (probe script and
``scripts/clock_tree.tcl``), against the same placement's tree without
the split (C10's settings, rebuilt):

==========================================  =================  =================
Figure                                      C10 rebuilt        C13
==========================================  =================  =================
Nets split in the two passes, copies        --                 56 and 36, 137
Register and SRAM clock pins over 0.15 ns   40 of 5,849        3
at typical
Worst clock pin at typical                  0.405 ns           0.172 ns
Pins over 0.25 ns at ss                     29                 1
Worst clock pin at ss                       0.554 ns           0.262 ns
clk spread below and above the mean, ss     0.506, 0.572 ns    0.959, 0.799 ns
clk spread, typical                         0.304, 0.317 ns    0.550, 0.425 ns
clk spread, ff                              0.217, 0.231 ns    0.371, 0.280 ns
Latest clk insertion at ss                  5.213 ns           5.870 ns
Hold endpoints and buffers after the tree   792, 47            904, 835
==========================================  =================  =================

Two earlier forms of the step were read the same way. A probe on C10's
final tree database with groups of eight left 6 pins over 0.25 ns at ss
(55 copies), and with groups of five 2 (108 copies). In the flow, the
first form split only nets with two groups or more: 101 copies, worst
pin 0.228 ns at typical on ``u_ir0/u_macro/clk1`` (24 pins over 0.15 ns),
since an SRAM clock pin hung on a leaf up to 465 um from its buffer sits
on a net with few sinks. C13's form splits such a net in two, or moves a
one-sink net's driver beside its sink.

The split meets the clock-pin slew at the tree stage but widens the
spread: the groups it takes off slow nets now arrive earlier than the
rest, and the heavier parent nets make the others later, so at ss the
spread below the mean is 0.959 ns against the project's 1.0 ns, and
hold repair adds 835 buffers where C10 added 47.

G32 ran the global-route hook on C13's tree (eight threads) and was
stopped after the second antenna round. Against G31 on C10's tree, the
hook's own lines (setup at ss, hold at ff, overflow after the step):

=========================================  =====================  =====================
Step                                       G31 (C10)              G32 (C13)
=========================================  =====================  =====================
First antenna round                        -4.636 ns              -3.463 ns
Slew and capacitance                       -2.434, -0.198, 46     -2.359, -0.911, 57
Setup                                      -0.062, -0.198, 56     -0.181, -0.911, 186
Hold                                       -0.144, +0.150, 53     -1.806, -0.035, 191
Setup                                      +0.048, +0.150, 53     +0.003, -0.035
Second round's violations                  296, 87, 50            372, 98, 76
After the second round                     -2.742 ns              -2.541 ns
=========================================  =====================  =====================

The wider spread turns into hold misses that the repair cannot meet
without giving up setup, and the hold buffers raise the overflow from 53
to 191. So the split stays out of the flow, and the clock-pin slew stays
open (signoff/pending). A split that keeps the spread would have to
rebalance the tree after it, for example by delaying the groups that it
made early; that has not been tried.

12. C14: split with the tree rebalanced
=======================================

C14 reads C10's tree pin by pin before changing it. Of the 40 register and
8 SRAM clock pins over 0.15 ns at typical, 30 register pins and all 8 SRAM
pins sit on five leaf nets that also carry an SRAM clock pin 465 to 617 um
from the leaf buffer, 7 are registers that the tree builder hung straight
on a last-level net, at the end of its long wires, and 3 are on one branch
metric leaf at 0.154 ns. C13 lost its balance in two ways: the copies at
the group centres loaded the parent nets (0.42 ns later on the median in a
probe), and the light groups then arrived early with nothing to bring them
back.

Two forms were first tried by hand on C10's tree. Groups behind a buffer
of their own, one level down, came out 0.33 ns early to 0.5 ns late, and a
late group cannot be mended afterwards. Copies beside the driver left
every group early (0 to 0.6 ns) and the parent only 0.08 ns later, and an
early group can be delayed back. ``flow/clock_split.tcl``, run by
``flow/post_cts.tcl`` before the port budgets and the repair, is built on
the second form:

- The ss arrival of every register, SRAM and clock gate clock pin is read
  first.
- An SRAM clock pin more than 150 um from its leaf buffer gets a
  ``clkbuf_16`` of its own on the leaf's input net, 150 um short of the pin.
- A register hung straight on a net that is split joins the nearest leaf
  buffer of that net.
- A tree ``clkbuf_16`` whose net is over 0.25 ns at ss, with more than five
  sinks and most of them buffers, keeps one group of five and copies of it
  beside it, on its input net, drive the others.
- Each early group gets delay cells in front of its buffer (``clkbuf_2``,
  ``clkdlybuf4s18_2``, ``clkdlybuf4s25_2`` and pairs of them, 0.26 to
  0.95 ns at ss), chosen so that its mean arrival returns to that of its
  pins before the split, in two rounds. Every group is read before any
  cell is added, since an added cell leaves its nets without estimates
  until the next estimate.
- A group still early by more than 0.04 ns is driven by a ``clkbuf_8``,
  unless that takes its net over 0.25 ns.

Four forms were run through the tree stage on R13's placement (four
threads), each read with placement estimates one corner a session
(``scripts/clock_tree.tcl`` and a probe of the clock nets' slew). C14a
added a level, C14b the copies and delays, C14c also turned every early
group's buffer into a ``clkbuf_8``, and C14d, the form in the flow, does so
only where the net stays within 0.25 ns:

==========================================  ==============  ==============  ==============  ==============  ==============
Figure                                      C10 rebuilt     C14a            C14b            C14c            C14d
==========================================  ==============  ==============  ==============  ==============  ==============
Register and SRAM pins over 0.15 ns, tt     40 and 8        4 and 0         1 and 0         1 and 0         1 and 0
Worst clock pin, tt                         0.405 ns        0.170 ns        0.153 ns        0.153 ns        0.153 ns
Worst clock pin, ss                         0.554 ns        0.257 ns        0.226 ns        0.227 ns        0.226 ns
clk spread below and above the mean, ss     0.506, 0.572    0.552, 0.525    0.485, 0.613    0.526, 0.572    0.489, 0.609
clk spread, tt                              0.304, 0.317    0.318, 0.333    0.297, 0.345    0.318, 0.324    0.299, 0.343
clk spread, ff                              0.217, 0.231    0.221, 0.234    0.212, 0.231    0.224, 0.221    0.213, 0.230
Latest clk insertion, ss                    5.213 ns        5.217 ns        5.215 ns        5.215 ns        5.215 ns
Hold cells left after the tree's repair     178             152             155             153             158
Hold before repair, WNS and TNS             -0.348, -23.6   -0.417, -27.9   -0.360, -17.4   -0.354, -21.0   -0.360, -17.6
Clock cells added                           --              156             210             210             210
Clock nets over 0.25 ns at ss (worst)       63 (0.715)      37 (0.503)      51 (0.503)      78 (0.721)      55 (0.503)
==========================================  ==============  ==============  ==============  ==============  ==============

C14d adds 73 ``clkbuf_16``, 16 ``clkbuf_8`` and 121 delay cells (99
``clkbuf_2``, 18 ``clkdlybuf4s18_2``, 4 ``clkdlybuf4s25_2``) and makes 7
tree buffers ``clkbuf_8``. Its one pin over 0.15 ns at typical is
``u_viterbi/u_branch_metric/branch_metric_cs[37]/CLK`` (0.153 ns), on the
branch metric leaf that had three such pins in C10. Its worst clock net,
``delaynet_13_clk``, is a long two-sink net that no grouping shortens. The
earliest and latest clk pins lie within 0.02 ns of C10's, and the wider
spread above the mean at ss (0.609 against 0.572 ns) is a lower mean: the
smallest delay cell is 0.26 ns at ss, so groups left slightly early pull
the mean down by 0.035 ns. C14c matches C10's spread at ss but leaves 78
clock nets over 0.25 ns. The repair's own count of hold buffers in the
log is not comparable between runs (it climbs to 683 to 706 in every run
and is reset in some); the hold cells left in each database are.

Not measured at the tree stage: extracted wires (S02 read 0.391 ns at
typical where the estimates of C10's tree read 0.405 ns), hold and setup
after the repair beyond the repair's own lines, and the 7 registers moved
onto leaves, which now arrive 0.4 to 0.6 ns later, near the mean.

G33 ran the global-route stage on C14d's tree (eight threads). The global
route itself was clean (no overflow after 48 extra iterations, 13 min
29 s), and the first antenna round left -3.507 ns where G31's left
-4.636 ns on C10's tree. The hook's slew repair then inserted 224 buffers
and resized 212 cells, and its legalization stopped::

   [INFO RSZ-0038] Inserted 224 buffers in 323 nets.
   reroute: 60 cells joined a region
   [ERROR DPL-0017] cannot place instance u_viterbi/u_branch_metric/branch_metric_cs\[2\]$_SDFF_PN0_.

The split's copies and delay cells stand beside their drivers, and those
inside the fenced ACS and branch metric region joined its group, so the
region had no room left for the repair's buffers. C14 therefore stays out
of the flow (the trial stays at commit 809b8a6),
and the clock-pin slew stays open. The next form must keep the added clock
cells out of the fence, or leave them no group, and be judged at global
route again.

13. C15: far clock sinks onto leaf buffers
==========================================

C14's reading of C10's tree found that 45 of the 48 register and SRAM
clock pins over 0.15 ns at typical have one of two causes that need no
split: an SRAM clock pin 465 to 617 um from the leaf buffer that also
drives 30 of those registers, and 7 registers hung straight on a
last-level net. C15 keeps only the two steps that mend them
(``flow/clock_leaves.tcl``, run by ``flow/post_cts.tcl`` before the port
budgets and the repair):

- An SRAM clock pin more than 150 um from its leaf buffer gets a
  ``clkbuf_16`` of its own on the leaf's input net, 150 um short of the
  pin (5 pins).
- A register hung straight on a last-level net over 0.25 ns at ss, with
  more than five sinks and most of them buffers, joins the nearest leaf
  buffer of that net (7 registers on 41 such nets).

It adds five cells and no group, so the fenced region keeps its room.
Figures at the tree stage (R13's placement, four threads, placement
estimates, one corner a session), against C10 and C14d from section 12::

   slow: clk: 5805 ins 4.135 to 5.252 ns, mean 4.656 | 0.520 below and 0.597 above the mean, limit 1.00
   typical: clk: 5805 ins 2.376 to 3.062 ns, mean 2.688 | 0.312 below and 0.373 above the mean, limit 1.00
   fast: clk: 5805 ins 1.632 to 2.108 ns, mean 1.853 | 0.221 below and 0.256 above the mean, limit 1.00
   typical: register clock pins 5849, worst 0.154 at u_viterbi/u_branch_metric/branch_metric_cs[37]$_SDFF_PN0_/CLK, over 0.15: 3
            SRAM clock pins worst 0.141 at u_dec1/u_macro/clk1, over 0.15: 0

==========================================  ==============  ==============  ==============
Figure                                      C10 rebuilt     C14d            C15
==========================================  ==============  ==============  ==============
Register and SRAM pins over 0.15 ns, tt     40 and 8        1 and 0         3 and 0
Worst clock pin, tt                         0.405 ns        0.153 ns        0.154 ns
clk spread below and above the mean, ss     0.506, 0.572    0.489, 0.609    0.520, 0.597
clk spread, tt                              0.304, 0.317    0.299, 0.343    0.312, 0.373
clk spread, ff                              0.217, 0.231    0.213, 0.230    0.221, 0.256
Latest clk insertion, ss                    5.213 ns        5.215 ns        5.252 ns
Hold endpoints before the tree's repair     792             778             802
Clock cells added                           --              210             5
==========================================  ==============  ==============  ==============

The three pins left over 0.15 ns at typical (0.154 ns) are those of the
branch metric leaf that C10 already had there. The spread above the mean
at typical grows by 0.056 ns, since the 7 registers now arrive with their
leaf, 0.4 to 0.6 ns later than before.

G34 ran the global-route stage on C15's tree (four threads, 4,418 s). The
hook's own lines, against G31 on C10's tree (setup at ss, hold at ff)::

   post_global_route: after slew and capacitance      worst slack max -1.762  min -0.272
   post_global_route: after setup                     worst slack max -0.073  min -0.272
   post_global_route: after hold                      worst slack max -1.530  min -0.000
   post_global_route: after setup after hold          worst slack max  0.002  min -0.000
   post_global_route: after setup after antennas      worst slack max  0.006  min  0.026
   [INFO ANT-0002] Found 0 net violations.

==========================================  ==============  ==============
Figure at the end of the hook               G31 (C10)       G34 (C15)
==========================================  ==============  ==============
Setup at ss                                 +0.042 ns       +0.006 ns
Hold at ff                                  +0.145 ns       +0.026 ns
Antenna nets over the ratio                 1               0
Overflow                                    93              144
==========================================  ==============  ==============

Unlike G33, the slew repair legalized, and setup and hold are met at the
end. The hold repair met its 0.15 ns margin only in part (RSZ-0064), and
its buffers cost setup (-1.530 ns until the repair after it), so hold is
left with 0.026 ns where G31 had 0.145 ns; the closure stage repairs hold
again on the extracted routes. C15 is the flow's tree from commit c280398
on.

D08 routed G34 in detail and K08 ran the closure stage on it
(runs/route.rst, section 26). On K08's closed database, with each corner
extracted by the stage's rules, ``make clock-tree`` reads::

   FAIL clk spread                 0.550 below and 1.301 above the mean, limit 1.00
   PASS clk spread                 0.300 below and 0.741 above the mean, limit 1.00
   PASS clk spread                 0.201 below and 0.470 above the mean, limit 1.00

at ss, typical and ff (D07 with S03's parasitics: 1.455 above at ss). The
latest sink is still ``u_dec1/read_valid1``: at ss its clock passes
``clkbuf_4_9_0_clk_regs``, which drives 0.742 pF at a slew of 1.11 ns
(0.930 ns of delay) to leaf buffers far from it, and the leaf
``clkbuf_leaf_73_clk_regs`` then takes 0.897 ns. C15 moved sinks onto
leaves but left the level above them as the builder made it. The
clock-pin slew and port skew of C15's tree have no sign-off figure yet.
