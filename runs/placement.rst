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

Two fixes followed. The fence is 840 x 400 um, which leaves 19 um of rows
between it and the macro rows. Before each legalization, flow/padding.tcl
adds every cell of the ACS array's hierarchy that is in no group to the
fence (799 cells in P01's database).

3. P02
======

P02_TEXT
