.. ============================================================
.. floorplan.rst  Records of the floorplan candidates
.. ============================================================

=============================
Run record: floorplan trials
=============================

1. Candidates F1 and F2
=======================

G18 (runs/diagnosis.rst) found the ACS region's horizontal tracks nearly
used up: 641 wires across its vertical midline on 944 tracks. Two
candidates moved the middle row north, so that the lower band and the
region grew taller at the region's first area of 0.449 mm2, and were judged
at global routing. Both were made from the R12 netlist, on four threads
each, side by side (``LOWER_BAND`` and ``ACS_AREA`` in
``flow/floorplan.tcl``):

=========  ===========  ==================  ===========  ==============
Candidate  Lower band   ACS region          Placed WNS   Placement run
=========  ===========  ==================  ===========  ==============
F1         644.4 um     856.5 x 522.2 um    +0.885 ns    P09
F2         554.7 um     1,033.6 x 432.5 um  -0.482 ns    P10
=========  ===========  ==================  ===========  ==============

Their trees (C06, C07) were built with ``-distance_between_buffers 100``
added to the tree builder's arguments, for the clock-pin slew that S01
missed. That made every clock path seven or eight buffers deep instead of
two or three, and the clock tree script read 6.52 to 9.48 ns of insertion
at ss on F1 (spread 2.96 ns, latest over the 8 ns limit). Without the
option (C08, on P09) it read 4.11 to 6.15 ns, spread 2.04 ns, against C05's
3.75 to 5.21 ns on the first layout. The flow mode's 0.25 ns clock-path
slew limit changed nothing in the tree (C09 without it gave the same
figures to the picosecond), so it stays, and the option was dropped.

The first global routes (G19, G20) kept the tree's non-default rules on 97
and 88 trunk nets. Their overflow after the fifth congestion iteration was
8,085 and 6,168, against G18's 831 on the first layout, and they were
stopped in the router's extra iterations. Routed again with the rules taken
off as the flow does (G21, G22), they gave:

=========  ==================  ========  ========
Iteration  G18, first layout   G21, F1   G22, F2
=========  ==================  ========  ========
5          831                 5,033     4,472
10         166                 2,482     2,655
=========  ==================  ========  ========

Both were stopped at the twelfth extra iteration, still in overflow. The
router's congestion report after the fifth iteration places G21's overflow
in the region (1,654), at the gaps and edges of the middle row (2,228), and
in the channel above the region (1,101). Vertical overflow, which G18 hardly
had (224 of 831), is now half of it (2,447 in G21, 2,648 in G22). A
squarer region of the same area thus trades the horizontal shortage for a
vertical one, and the middle row moved north sends the north row's traffic
to the lower band through the row's 60 um gaps. Neither candidate meets the
criterion for detailed routing (no overflow at global routing), and the
floorplan stays as in the first layout. The next candidates enlarge the
region and group its units by quadrant (design review, DR-18 and DR-23).

2. R13 and the first layout again
=================================

R13 is the synthesis that keeps every register by name and apart
(``flow/synth.tcl``): 50,250 cells against R12's 50,214. P11 places it on
the first layout's floorplan, which ``flow/floorplan.tcl`` now gives when
no candidate setting is made, with +0.850 ns of setup after detailed
placement against P08's +0.08 ns.

3. Candidate F3: a wider region
===============================

F3 keeps the first layout's bands and widens the ACS region to 1,800 um
(``ACS_WIDTH``), 0.584 mm2 at about a third less density, on R13's
netlist. It placed with +0.718 ns of setup (P12), and its global route
(G25, on C11) overflowed 1,814, 1,296, 1,414, 1,304 and 3,536 after 5 to
25 iterations, against 731 to 5 for the first layout on the same netlist
(G24, runs/route.rst). It was stopped. Where its overflow stood was not
examined, so whether the smaller room left to the depuncture unit in the
lower band caused it remains open.
