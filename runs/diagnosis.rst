.. ============================================================
.. diagnosis.rst  Run G18, wires of the global routes
.. ============================================================

==========================================
Run record: G18, the global routes of C05
==========================================

1. Setting
==========

G18 repeats G17's global route of the tree C05 (``4_cts.odb`` and
``4_cts.sdc`` of the build) on three threads, with the flow's own
``do-5_1_grt`` target and the project's settings. Only
``POST_GLOBAL_ROUTE_TCL`` was set on the make command line, to a hook that
writes the database before the antenna round (``grt_pre.odb``), sources
``flow/post_global_route.tcl``, writes the database after it
(``grt_post.odb``) and reports again. Both databases stand in
``/var/cache/cdec-diag``. Pin access took
944 s and global routing 380 s, and the router reached G07's and G17's
final congestion report to the figure::

   met1            637653        130274           20.43%             0 /  0 /  0
   met2            659703        140373           21.28%             0 /  0 /  0
   met3            706740        126221           17.86%             0 /  0 /  0
   met4            448028         61503           13.73%             0 /  0 /  0
   Total          2452124        458371           18.69%             0 /  0 /  0

The antenna round found 1,493 violations, inserted 482 jumpers on 442 nets
and 5,134 diodes, and left 214 nets and 253 pins over the ratio, as in G14
and G17. It took 969 s, and the stage 41 minutes. The script reads the same
figures on ``grt_post.odb`` as on G17's ``5_1_grt.odb``.

Every figure below comes from ``scripts/route_diagnosis.tcl`` with
``CHECK_ODB`` on one of the two databases: ss corner (``ss_100C_1v60`` and
the SRAMs' run-time Liberty), the project's constraints in flow mode with
propagated clocks, and wires from the global routes (``estimate_parasitics
-global_routing``). Lengths are taken from the route guides that the
router stores: each guide is one segment widened to whole GCells (6.9 um),
and its length along the layer less one GCell is counted as wire. This
undercounts the router's own total (4,123,053 um, GRT-0018), which also
holds the pin and via stubs. The figures of ``grt_pre.odb`` were made
with ``DIAG_CONGESTION_REPORTS`` on the router's overflow reports of this
run (``congestion-5.rpt`` to ``congestion-25.rpt``), and ``DIAG_NET_FILE``
lists every net examined. Bands are the floorplan's:

=============  ==============================================================
Band           Extent
=============  ==============================================================
ACS region     x 1,152.30 to 2,552.08, y 552.16 to 873.12 um
channel        the region's width, y 873.12 to 935.00 um (decision banks)
upper band     y 1,332.50 to 1,785.36 um, between middle and north rows
lower band     y 490.70 to 935.00 um outside the region and the channel
row gaps       between macros of a row, at the row's height
row ends       beside a row, at its height, outside its first and last macro
die edge       below the south row (y < 74.16 um) or above the north row
=============  ==============================================================

2. Timing on the same routes
============================

The flow's stage script writes its report (``report_metrics``) before it
calls the post-route hook, so the report that G14 and G17 quoted
(``wns max -7.55``, ``tns max -407.50``, 764 slew and 220 capacitance
violations) was made before the antenna round, not after it. G18's
report reads the same, and the script gives the same figures on
``grt_pre.odb``. A second report that the hook made after the round
reads::

   tns max -656.35
   wns max -7.93
   max slew violation count 1989
   max cap violation count 274
   setup violation count 612

The antenna round thus costs a further 0.39 ns. The script's figures on
the two databases:

=================================  ==============  ===============
Figure (ss, global routes)         grt_pre.odb     grt_post.odb
=================================  ==============  ===============
setup WNS ns                       -7.548          -7.934
setup TNS ns                       -407.505        -656.552
slew violations                    764             1,989
capacitance violations             219             273
total wire capacitance pF          645.9           661.3
antenna nets / pins over ratio     980 / 1,261     214 / 253
of them on SRAM input pins         8               1
diodes                             0               5,134
=================================  ==============  ===============

Wire capacitance counts the wires alone, so the diodes' own input
capacitance comes on top of the 15.4 pF that the round added.

3. Where the wires go
=====================

Over the whole design the routes are 1.21 times the half-perimeter wire
length (HPWL) of their pins (3,162,753 um against 2,604,476 um on
``grt_pre.odb``). The excess is concentrated in a few hundred nets. Detour is counted as the wire that
lies outside the box of a net's pins, widened by one GCell::

   284 nets detoured (route >= 2 x half-perimeter + 100 um), 220121 um beyond
   their half-perimeter, 36 of them along the die edge
   their wire outside the pins' box by band (um): acs:58733,channel:13082,
   middle-gaps:35252,upper:43256,lower:27110,middle-ends:3002,edge:36536,
   south-gaps:15256,south-ends:15214,macro:800

The router resolved the overflow of its first iterations by taking these
nets out of the ACS region and the channel. Its overflow reports during
the congestion iterations place the overflow there first:

=========  ================  =====  =======  ===========  ==========  =====
Iteration  Overflow entries  ACS    Channel  Lower band   Upper band  Other
=========  ================  =====  =======  ===========  ==========  =====
5          718               447    91       62           41          77
10         163               70     42       29           21          1
15         68                14     23       15           8           8
20         8                 2      1        4            1           0
25         1                 0      0        0            1           0
=========  ================  =====  =======  ===========  ==========  =====

Two ways out appear in the guides. Nets of the channel and the region go
south through the region and the lower band, down the 60 um gap between
``u_ring3`` and ``u_ir1``, east along the die's south edge below the south
row (about 1,450 to 1,520 um there) and back up beside the row's east end.
Nets of the depuncture unit and the decision banks go north through the
gaps between decision banks into the upper band and back. The 50 worst
slew pins (diode pins left out) sit on 16 nets, and 15 of them take one of
these two ways. The five worst on ``grt_pre.odb``, with the wire that each
runs along the die's south edge:

=============================  =======  =========  =========  =======  =======
Net                            Slew ns  HPWL um    Routed um  Wire pF  Edge um
=============================  =======  =========  =========  =======  =======
``u_dec0/write_data_q[15]``    5.94     555        4,237      0.691    1,456
``u_dec2/net5257``             5.74     497        4,250      0.730    1,477
``u_viterbi/u_acs/_00024_``    5.66     587        3,933      0.651    1,484
``u_viterbi/u_acs/net4947``    5.44     622        4,085      0.671    1,497
``u_viterbi/u_acs/net3292``    5.31     618        3,988      0.659    1,477
=============================  =======  =========  =========  =======  =======

Over the 16 nets the route is 5.52 times the half-perimeter (56,759 um
against 10,284 um), on met1 (18,623 um) and met2 (19,389 um) more than on
met3 and met4. The nets of the 50 worst setup paths (144 signal nets, slack
-7.548 to -2.225 ns) are 2.50 times their half-perimeter; their wire
outside the pins' box lies in the upper band (7,204 um), the ACS region
(5,237 um), the gaps of the middle row (4,699 um) and along the die edge
(4,437 um). After the antenna round 318 nets are detoured, by 280,308 um,
and 46 of them run along the die edge.

4. Congestion by band
=====================

The router stores each GCell's capacity and usage per layer in the
database. Capacity there is the raw track count, and usage holds what the
layer adjustment, obstructions and pins take as well as the wires, so a
GCell whose usage equals its capacity has no track left. The script adds
these over every GCell whose centre lies in a band. Beside them stands the
wire demand alone: the GCell edges that the guides cross, against the
capacity less the layer adjustment (0.45, 0.35, 0.10, 0.10). The table
below gives router usage in percent, full GCells, and wire demand in
percent, on ``grt_pre.odb``:

===========  ======  =================  =================  =================  =================
Band         GCells  met1               met2               met3               met4
===========  ======  =================  =================  =================  =================
ACS region   9,541   93.0  3,937  51.8  88.1  3,090  63.3  80.8  2,263  70.6  76.5  1,900  53.8
channel      1,827   94.4    879  44.0  78.4    402  40.4  85.8    632  71.8  54.6    231  22.8
upper band   28,314  68.0  1,575   8.6  54.4    913   9.6  25.4     95   8.7  32.2    652   3.0
lower band   16,517  68.2    769  10.8  53.9    548   8.9  30.1    315  14.1  35.0    402   6.1
middle gaps  1,539   65.2    115   2.2  92.9    438  64.3  27.2    168   1.2  81.9    280  52.9
middle ends  7,068   73.7    971  15.7  60.5    239  21.3  26.0     10  10.1  35.3     85   8.5
north gaps   1,020   61.9      0   0.4  50.6      0   4.8  22.1     54   0.4  28.9      0   0.0
south gaps   1,020   62.4      0   1.0  63.9      2  25.3  22.2     54   0.4  37.2      0   9.2
die edge     8,657   62.7    125   5.3  48.9    596   1.1  20.0     11   2.7  31.0    582   0.2
===========  ======  =================  =================  =================  =================

The region and the channel are the only bands where every layer is over
half used by the router, and they carry 70.6 and 71.8% of the met3 tracks
in wires alone, against 9 to 14% in the bands north and south of them.
The gaps between decision banks carry the vertical detours (met2 64.3%,
met4 52.9%). ``grt_post.odb`` reads within a point of these figures in
every band.

5. Across the ACS region
========================

Each midline of the region was moved to the nearest GCell boundary (x =
1,849.2 um, y = 710.7 um), and a guide counts as a crossing when it spans
GCells on both sides. Tracks are those of the layer's track grid across the
region's height (for the vertical line) or width (for the horizontal line);
the router's free capacity is capacity less usage over the GCells on the
line. On ``grt_pre.odb``:

=====  ==========  ======  =========  ===========  ========  =====  =====
Layer  Line        Tracks  Less adj.  Router free  ACS nets  Other  Use %
=====  ==========  ======  =========  ===========  ========  =====  =====
met1   vertical    944     519        77           264       30     56.6
met3   vertical    472     425        40           243       104    81.7
met2   horizontal  3,043   1,978      459          1,223     84     66.1
met4   horizontal  1,522   1,370      476          425       195    45.3
=====  ==========  ======  =========  ===========  ========  =====  =====

The vertical midline, which the region's 321 um height sets, has 944
adjusted horizontal tracks, and 641 wires cross it, 507 of them nets of
the ACS array and branch metrics. The router leaves 117 tracks free there
over both layers, 8% of met1 and 9% of met3. The horizontal midline has
3,348 adjusted vertical tracks for 1,927 crossings and leaves 935 free.
The trellis's wiring from each state to four successors across the state
range thus fills the horizontal tracks first.

6. The channel and the decision clock
=====================================

The nets that the decision registers (``u_viterbi/u_acs/decisions*``)
drive, 64 of them, run 11,903 um on ``grt_pre.odb`` for 9,419 um of
half-perimeter and 2.21 pF, with 5,968 um in the channel and 4,209 um in the
region. The decision clock's root net and its two branches read:

===============================================  ====  =======  =========  =======
Net                                              Pins  HPWL um  Routed um  Wire pF
===============================================  ====  =======  =========  =======
``clknet_0_u_viterbi/u_acs/decision_clk``, pre   3     664      2,484      0.418
``clknet_0_u_viterbi/u_acs/decision_clk``, post  3     669      4,492      0.756
``clknet_1_0_0_u_viterbi/u_acs/decision_clk``    5     359      483        0.098
``clknet_1_1_0_u_viterbi/u_acs/decision_clk``    5     334      400        0.084
===============================================  ====  =======  =========  =======

The root's pins stand in the channel, but its route does not. Before the
antenna round it runs 1,622 um in the region and 862 um in the lower band,
1,076 um of it on met1 and 310 um on met2, although ``flow/fastroute.tcl``
gives clocks met3 to met4. After the round it also runs 1,497 um along the
die's south edge. Over all 820 clock nets the route is 1.28 times the
half-perimeter (194,042 um against 151,156 um).

The worst setup path, ``u_depuncture/rlc_index`` to
``u_depuncture/desc[2]``, crosses 20 nets with 5,356 um of half-perimeter,
routed 14,319 um and 2.49 pF. Its longest nets have their centre in the
channel and leave it north through the middle row's gaps:
``u_depuncture/net3732`` (19 pins, 772 um half-perimeter, 3,616 um routed,
1,732 um of it in the upper band, 0.619 pF) and ``u_depuncture/_0658_``
(2 pins, 461 um, 2,726 um, 0.475 pF).

7. The antenna round
====================

The round's 5,134 diodes stand on 1,128 nets. The units they serve, by the
driver of each net (or its loads, for buffers placed at the top level):

=============================  ======  ====
Unit                           Diodes  Nets
=============================  ======  ====
``u_viterbi/u_acs``            1,222   326
``u_viterbi/u_branch_metric``  593     187
depuncture unit, all           765     117
decision banks ``u_dec0-3``    735     111
ring and IR banks              1,016   163
``u_scheduler``                238     45
``u_regport``                  227     40
other                          338     139
=============================  ======  ====

A net carries 30 diodes at most (``net5535``). Of the nets still over the
ratio, ``net4688`` carries 20 diodes and ``u_depuncture/net5512`` 16. The
register input of ``u_dec1/write_data_q[14]`` (``u_dec1/net5230``), whose
slew is the worst after detailed routing, ran 1,442 um before the round,
545 um of it on met4, and was over the ratio. After the round it carries
11 diodes and runs 4,271 um, 1,525 um of them along the die's south edge, with 0.707 pF and
5.92 ns of slew. The round's reroute thus lengthens the nets that it
repairs, and it runs after the timing report.

The check after the round leaves 214 nets and 253 pins over the ratio.
The first layer over the ratio is met3 on 160 pins, met4 on 62, met2 on 16
and met1 on 15, and met3 is the longest layer of 145 of those nets (99,312
um of their 219,392 um). They belong mostly to the ACS array (43), the
branch metrics (32), the decision banks (35) and the depuncture unit (28).
One of the 253 pins is an SRAM input pin (8 of 1,261 before the round).

8. Working hypotheses
=====================

The figures above decide the hypotheses as follows:

====  ======================================================  ==========
No.   Hypothesis                                              Verdict
====  ======================================================  ==========
a     ACS region too thin for the trellis wiring              confirmed
b     channel carries decision word, decision clock root      partly
      and depuncture traffic in one band
c     depuncture unit split across the die                    confirmed
d     clock trees without their rules, placement without      not decided
      routability
e     no repair on routed wires                               confirmed
f     the antenna round loads long nets and moves wires       partly
====  ======================================================  ==========

(a) The region held 447 of the 718 overflow entries at the fifth
iteration, its GCells are the most used on every layer, and its vertical
midline has 8 to 9% of its horizontal tracks free. Zero overflow was bought
with detours out of the region, down to the die's south edge.

(b) The channel is as full as the region (met3 71.8% in wires) and carries
half the decision word's wire and the worst path's depuncture nets. The
decision clock's root starts there but is routed through the region and
the lower band, and its 0.756 pF after the round comes from that detour
and from the round's reroute, not from the channel itself.

(c) The worst path already spans 5,356 um of half-perimeter over 20 nets
from the west end of the middle row to the channel, so its length is set
by placement. Routing then makes it 14,319 um through the congested
channel and the middle row's gaps.

(d) The clock nets route at 1.28 times their half-perimeter, close to the
design's 1.21. Before the round six of the 820 are detoured by the
measure of section 3, among them the decision clock's root and
``clknet_3_6_0_u_depuncture/data_clk`` (2,105 um for 604 um), and the
largest clock wire is 0.472 pF (``clknet_3_7_0_u_depuncture/data_clk``).
No route was made with the rules kept or after routability-driven
placement, since each needs another router run or another placement, so
neither part of the hypothesis was tested.

(e) The flow's report of -7.55 ns was made without any repair. In the
flow's stage script ``repair_design`` runs before ``repair_timing``, so
G07's -2.48 ns was read after slew repair, and G12's repair on the same
routes reached +0.01 ns. The 764 slew and 219 capacitance violations on
``grt_pre.odb`` stand unrepaired.

(f) The round moves the worst slew net to the die's edge and doubles the
decision clock root's wire, and it costs 0.39 ns of WNS, 249 ns of TNS and
1,225 more slew violations. The -7.55 ns itself comes before it.

9. Not measured
===============

Slew repair on these routes could not be read here. ``repair_design`` on
``grt_pre.odb``, loaded in a session without the flow's pin access, stopped
at once::

   [ERROR GRT-0029] Pin u_viterbi/u_acs/wire6993/X does not have geometries
   below the max routing layer (met4).

The fast corner, hold and the detailed routes were not examined, and no
route was made with another floorplan, layer adjustment or placement
setting. Why the clock root's route uses met1 and met2 against the clock
layer range was not examined.
