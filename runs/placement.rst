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

P04 is the flow as committed, run by .ci/run on a clean clone. Detailed
placement moved cells by 1.3 um on average (HPWL +5%), and the placed
design meets the clock at ss with the placement estimate of the wires:

.. code-block:: text

   worst slack max 0.01
   tns max 0.00
   Design area 2942387 um^2 45% utilization.

The worst endpoints are the check unit's output word, from ``dec_ready``
(6.4 ns of input budget) through the header and chunk select:

.. code-block:: text

   Endpoint                               Required  Actual   Slack
   u_check/dec_data[18]$_DFF_PN0_/D          12.12   12.11    0.01 (MET)
   u_check/dec_data[17]$_DFF_PN0_/D          12.12   12.04    0.07 (MET)
   u_depuncture/g_stream[3].u_stream/word0[27]$_DFFE_PP_/DE
                                             11.72   11.00    0.71 (MET)
   u_viterbi/u_acs/g_unit[12].predecessor_metric[28]$_SDFF_PP1_/D
                                             11.93    9.97    1.96 (MET)

The path-metric loop has 1.96 ns of slack, close to the 1.92 ns of margin
in its budget (specification, section 8). The crossings to and from the
register port are bounded at 12 ns and have 4.4 ns of slack or more.

The project's floorplan check reads 46.7% utilization (standard cells 0.409
mm2, taps 0.063 mm2 and macros 2.470 mm2 over 6.306 mm2 of core less the
keep-out), every macro face with pins has a channel of 60 um or more, the
keep-out holds no cell, row, strap or pin, and the ACS fence (840 x 397 um)
holds 27,329 cells. The scan check finds 5,779 scan flops in eight chains
of 722 or 723 flops, two lockup latches, and no chain ending on a
synchronizer's first stage. The constraint gate reads the SDC in both modes
without a warning, check_setup is clean, the ten macros are placed legally
and every supply pin is on VDD or VSS. ``signoff run --early`` passes lock,
exceptions, constrained, sdc and taps.

``make scan-shift`` on P04's database shifted 160 bits through each of the
eight chains in the netlist written from it, at 40 ns with scan_mode and
scan_en high, and every bit left its chain after exactly the chain's length:

.. code-block:: text

   chain lengths from the list: 722 723 722 723 722 722 723 722
   chain 0: 160 bits out after 722 shifts
   chains failed: 0
   SCAN SHIFT PASS

5. P05: frozen RTL on the fixed outline
=======================================

P05 is ``make place`` on the frozen RTL (run R11, 50,214 cells) with the
outline fixed for 46% utilization (die 2,962 um wide, specification section
7.1) and the ACS fence of 1,300 x 321 um, which keeps a 60 um channel at the
pin faces of the decision banks and the south row (runs/cts.rst, G01).
Detailed placement reports setup WNS +0.31 ns and TNS 0 at ss. The worst
path runs from the input ``eq1_ctx[0]`` into ``u_writer1/record_ctx[0]``;
the worst register-to-register path of the clk group has 0.18 ns.

The floorplan check reads 46.1% utilization (cells 0.412 mm2, taps 0.065
mm2, macros 2.470 mm2 over 6.401 mm2), 28 pin faces with 60 um or more (the
tied clocks of the unused ports left their faces), the fence 61.5 um from
the nearest macro, and every other rule as in P04. The scan check finds
5,816 flops in eight chains of 727, two lockup latches, and 5,844 scan-enable
pins on ``scan_en``.

6. Later stages
===============

The slack above is the placement estimate, before the clock tree and
extraction. The clock tree and routing of P05 are recorded in cts.rst and
route.rst.
