.. ============================================================
.. placement.rst  Placement runs of the full design
.. ============================================================

==========================
Run record: placement
==========================

1. Setting
==========

The full RTL at 32 states per cycle (50,180 cells after synthesis) went
through ``make place``: hierarchical synthesis with ABC, the floorplan hook
(outline 2,940 x 2,261.54 um, northeast keep-out of 490 um, three macro
rows, 60 um channels on every face with pins), scan flop replacement, taps,
the met4 and met5 grid, global placement with the ACS fence, scan stitching
by location with the scan-enable tree, repair, and detailed placement, on
eight threads.

2. P01: the fence left no way out
=================================

Detailed placement stopped:

.. code-block:: text

   [INFO DPL-0035]  u_viterbi/u_acs/place3761
   [INFO DPL-0035]  u_viterbi/u_acs/g_unit\[15\].u_unit/place3338
   [INFO DPL-0035]  u_ir1/wire5684
   [ERROR DPL-0036] Detailed placement failed.

The fence held 26,793 cells at 42% of its 0.359 mm2, so it was not full.
The 33 cells that failed were buffers that repair had inserted inside the
ACS array's hierarchy, or on nets across it. Repair buffers join no
placement group, so the legalizer had to move them out of the exclusive
fence. In this run the fence, 820 x 440 um, filled the lower band from the
south macro row to the middle row, and the legalizer's reach (500 sites, 100
rows) ended at the macros above and below before it left the fence.

The fence is now 840 x 400 um, which leaves 19 um of rows between it and
the macro rows above and below, so that a cell inside it that belongs
elsewhere can leave it.

3. P02 and P03: fence membership made legalization move everything
===================================================================

P02 and P03 also added cells to the fence's group before each
legalization, by hierarchy name (649 cells, P02) or by place inside the
fence (540 cells, P03). Legalization then moved the fence's cells by 68 um
on average and up to 1,214 um, the wire length more than doubled, and
timing collapsed:

.. code-block:: text

   average displacement       23.6 u
   original HPWL         2162901.6 u
   legalized HPWL        4816720.1 u
   delta HPWL                  123 %
   worst slack max -11.53
   tns max -4200.47

The same placed database legalized without the added members moved cells by
1.3 um on average, for 5% more wire length, with no failure, since the
margins alone let the stray cells leave the fence. The group additions were
removed.

4. P04
======

P04_TEXT
