.. ============================================================
.. design_review.rst  Review findings of the plan and their cover
.. ============================================================

==============================
Nisqually-CDEC design review
==============================

1. Scope
========

The plan of the block was reviewed once before design work, against the
requirements alone, by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
clock and power plans, and the design's own hazards. Each finding below had
a failing case. The plan and this specification were changed as the fix
column states. The last column names the bench run (doc/verification.rst)
or the flow run that covers the finding.

2. Findings
===========

The findings are listed with their failing case, severity, fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - ``rst_n`` falls just before a clk edge. The reset tree clears a
       writer's skid register before ``eqP_ready`` falls, so a beat is taken
       and lost. ``dec_valid`` stays high while ``dec_data`` clears, and the
       cut block never gets ``dec_last``.
     - serious
     - The raw reset reaches only a synchronizer, which asserts and releases
       the internal reset on clk edges. The output stream gains
       ``dec_first`` (specification, section 6.2).
     - Bench run core_reset: resets at several phases of a burst and of an
       output block, checks that no beat is taken in reset and that a cut
       block has no ``dec_last``.
   * - DR-2
     - The core raises its acknowledge with the read data, the register
       side's first synchronizer stage catches it, and ``rst_n`` clears
       both. ``reg_ack`` rises a cycle later and returns zero.
     - serious
     - The holding registers of the crossing have no reset, and an access
       acknowledged before a core reset completes with its data.
     - Bench run core_reset: ``rst_n`` in each phase of a register read.
   * - DR-3
     - ``reg_rst_n`` clears the held address and data after the core has
       caught the request, and the core writes zero to address 0. After a
       short reset the register side samples a stale acknowledge and
       completes a new read with the previous data.
     - serious
     - Request fields are not reset. After a register-port reset no request
       is accepted until the synchronized acknowledge has been low for four
       reg_clk cycles.
     - Bench run reg_reset: one-cycle ``reg_rst_n`` pulses in each phase of
       a write and a read, each followed by an access in the first cycle
       after the reset.
   * - DR-4
     - A missing burst, or bursts of one context on both carriers, let the
       fourth burst complete a radio block whose slot still holds an older
       burst, which is decoded and added into an IR slot.
     - serious
     - Burst records per context, a carrier binding in the context table,
       and queueing of complete radio blocks only. A burst that does not
       follow drops the incomplete radio block with an error status word
       (interface specification, section 2.3).
     - Bench run drops: missing, repeated and out-of-order bursts, a burst
       on the wrong carrier, length errors.
   * - DR-5
     - An MCS-7 to MCS-9 radio block carries a retransmitted RLC block at P2
       and a new one at P1, and a new block on an IR context must not add
       into the slot of an older failed block. The register port is too
       slow to change this per block.
     - serious
     - ``eqP_rlc`` carries two RLC-block descriptors (puncturing scheme, IR
       slot, combine or replace) with the fourth burst. Each IR slot has an
       empty or holding flag.
     - Bench run ir: an MCS-9 radio block with mixed schemes, and a fail,
       new block, retransmission and pass sequence.
   * - DR-6
     - Both RLC blocks of an MCS-9 radio block end on the same beat, and the
       second leaves about 878 cycles after it, against 600.
     - serious
     - The 600-cycle bound applies to a block without contention. The
       second block is contention and is held to the timeslot bound
       (specification, section 5.1).
     - Bench run workload: prints block_latency_cycles and
       timeslot_latency_cycles with that definition.
   * - DR-7
     - Macro control pins lie on the side faces. The 32x256 banks have
       ``addr1[3:1]`` and ``csb1`` on the east face, so a middle row flush
       with the east edge leaves u_dec3 unreadable.
     - serious
     - A routing channel of at least 60 um on every face that carries pins,
       including the die edge beside the westmost macros and the east end
       of the middle row.
     - The floorplan check in CI: 34 pin faces with 60 um or more (run
       P08). Global route G05 of the frozen RTL has no overflow, after the
       fence kept a channel at the pin faces (G01) and the channels between
       macros were kept free of cells (G03, G04; runs/cts.rst). The first
       full pass routes globally without overflow (G14, G17) and in detail
       with no violation (D04 before its antenna round, D05); the whole
       sign-off run S01 on D05's final database finds no open, short or
       rule violation in routing, and passes drc and lvs (runs/signoff.rst).
   * - DR-8
     - The SRAM Liberty sets 0.04 ns on address and mask pins. At ss even
       buf_16 gives 0.046 ns, so repair stops (RSZ-0090) and the electrical
       check fails on all 158 such pins.
     - serious
     - The flow reads a run-time copy of the Liberty views with 0.10 ns in
       place of the 0.04 ns limit, since OpenSTA takes no pin in
       set_max_transition. Sign-off reads the kit's own view and lists
       those pins as macro pins held to the SDC's limit, with the reason.
       Each pin is driven by its wrapper's request register beside the
       macro.
     - No repair stopped on an SRAM pin (RSZ-0090) in placement, tree or
       global route of P08 to G05 with the 0.10 ns view. In the whole
       sign-off run S01 the electrical check held the 212 listed pins to
       the SDC's 1.5 ns; the worst, 0.44 ns at ss (``u_dec2/u_macro/addr1[6]``),
       is over the flow's 0.10 ns, since no repair ran after global
       routing. Six SRAM data-in pins, which keep the kit's 1.5 ns, are
       over it at ss (worst ``u_dec0/u_macro/din0[16]``, 2.50 ns), among the
       electrical misses listed for the ECO revision (runs/signoff.rst).
   * - DR-9
     - The scan flop's clock-to-output and setup are 1.20 ns at ss, and the
       array fits the band only as a region about 800 um wide, so the
       fan-out is about 1.3 ns. The margin of the ACS loop is about 1.9 ns,
       not 2.55.
     - minor
     - Budget corrected and the region's shape given (specification,
       section 8).
     - Placed timing at ss.
   * - DR-10
     - The utilization count left out tap cells.
     - minor
     - Utilization counts standard cells, taps and macros over the core
       less the keep-out, measured by the project's own script. The outline
       estimate moves to about 2,940 x 2,262 um.
     - The floorplan check.
   * - DR-11
     - A south row flush with the edge puts its top edge 2.5 um above a
       multiple of 6.9 um, an offset at which global routing has overflowed
       beside sky130 SRAM macros.
     - minor
     - Every row's top edge lies about 0.8 um above a multiple of 6.9 um,
       with a placement blockage over any sliver row beneath.
     - The floorplan check (macro_top_edges, run P08) and global routes
       G05, G14 and G17, which have no overflow beside any macro; detailed
       routes D04 (before its antenna round) and D05 with no violation
       (runs/route.rst); S01's placement check, every cell within 13.8 um
       of a tap, and its routing check, clean (runs/signoff.rst).
   * - DR-12
     - TS 45.003 spreads each RLC block of MCS-8 and MCS-9 over two bursts.
     - minor
     - First taken as a departure, with every block spread over the four
       bursts. Replaced after the second review by the placement of TS
       45.003 (DR-14).
     - See DR-14.
   * - DR-13
     - With one value per bank read, the 1,248 values of an MCS-5 or MCS-6
       block take at least 312 cycles, a few more than the ACS needs.
     - minor
     - The depuncture unit reads whole words of each burst in order and keeps
       a window of two words for each bank, so ring reads limit no scheme.
     - Bench run workload, latency figures (MCS-6 blocks).

3. Second review
================

A second reading of the plan and the requirements, with nothing run, gave
the cases below. Each was turned into a test and run on the design as it
stood. Only DR-14 failed, and its fix is in the specification. The other
three passed unchanged, and their tests stay in the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-14
     - A handset sends MCS-9 with each RLC block in two bursts, as TS 45.003
       places it. A decoder that takes the values of each block from all
       four bursts mixes the two blocks, and both CRCs fail on clean blocks.
     - serious
     - The two RLC blocks of MCS-8 and MCS-9 lie in bursts 0 and 1 and in
       bursts 2 and 3 (specification, section 2.5). The first block is
       queued and decoded at the end of burst 1 with its own descriptor
       (interface specification, sections 2.1 and 2.3).
     - Model tests of the placement written from the specification text,
       bench runs schemes and workload (the earlier RTL fails both).
   * - DR-15
     - A context loses burst 2, and its burst 3 lands in the carrier's
       landing slot as a broken radio block. If the slot stayed owned, a
       later context's burst 3 on that carrier would wait for it forever.
     - serious
     - None needed: a broken radio block owns no slot, and its queue room
       is returned at the burst's last beat (interface specification,
       section 2.4).
     - Bench run drops: contexts 0 and 4 on carrier 0, context 0 without
       burst 2, then context 4's radio block and more traffic. A copy of the
       RTL that keeps the landing slot hangs there.
   * - DR-16
     - A three-cycle core reset right after the core's acknowledge makes
       the core repeat the access while the request is still high, and the
       late acknowledge could complete the master's next request with
       stale data.
     - serious
     - None needed: after every access the register side waits until its
       request is low and the synchronized acknowledge has stayed low for
       four reg_clk cycles (specification, section 6.2, which now states it
       and derives the count).
     - Bench run ack_reset (120 reset placements and phases), and the
       register-port sweep (``make regport-sweep``) with crossing delays up
       to the 12 ns bound. A copy without the guard fails ack_reset, and
       one with a guard of two cycles fails the sweep.
   * - DR-17
     - Two MCS-9 blocks on one IR slot overlap, the first passes its CRC
       after the second has claimed the slot, and the pass clears the flag
       that the second needs for its retransmission.
     - serious
     - None needed: a block whose IR slot is in use by an earlier block
       without a CRC result waits at the depuncture unit (specification,
       section 3.1), so the flag updates are taken in order.
     - Bench run ir: the two blocks back to back from the two carriers, the
       second failing, then its retransmission combining into a holding
       slot. A copy of the RTL without the wait reads IR_FLAGS as 0.


4. Floorplan review
===================

The floorplan, the loop budget and the size sections were reviewed again
after the first routed database, from the requirements and the kit's views
alone, while a taller ACS region was under trial. Each finding was worked as
a concrete case with the kit's pitches, LEF views and Liberty. The table
gives each finding with its fix and the run that covers it, where one has
been made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-18
     - A squarer region of the same area (856.5 x 522.2 um) moves the
       shortage from the horizontal tracks to the vertical ones. A 4 x 8
       grid of units sends 320 path-metric bits and the 480 branch-metric
       bits across each midline, up to 96% of the vertical midline's
       tracks at the router's observed 1.35 tracks a wire.
     - serious
     - The floorplan stays as in the first layout (specification, section
       7.3). The next candidates enlarge the region and group the units
       by quadrant (200 to 240 path-metric bits a midline).
     - Runs G19 to G22: both taller regions overflowed 5 to 6 times as
       much as the first layout at the fifth congestion iteration.
   * - DR-19
     - The best-state search holds S01's worst path inside the array
       (-3.82 ns at ss) and has no row in the loop budget. Two tree levels
       of compare and select take 9.20 ns of the 12.82 ns period before
       any wire.
     - serious
     - Open. The search lies outside the path-metric loop, so it may be
       registered at every second level without changing the loop. The
       repair after global routing is judged first (section 8).
     - Open until a routed run of the base flow with repair.
   * - DR-20
     - Every unit receives the full 480-bit branch-metric broadcast, which
       takes 38 to 78% of the region's 2.38 m of track, depending on the
       arrangement of the units.
     - moderate
     - Open. To be weighed with DR-18: a larger region, or branch metrics
       computed in each quadrant from the soft values.
     - Open.
   * - DR-21
     - The loop budget's 1.30 ns for 800 um of wire is not derived. At ss
       a buf_4 chain over 800 um takes 0.76 ns and over 1,379 um 1.07 ns,
       and the added 0.94 ns of the section also takes the 5% derate.
     - moderate
     - The section now applies the derate and states that the figure is
       conservative for buf_4 and larger.
     - Specification, section 8.
   * - DR-22
     - Eight of the 42 port-1 pins of each decision bank are not on its
       north face: addr1[7:4] lie on the south face, in the ACS channel,
       and addr1[3:1] and csb1 on the east face.
     - moderate
     - Open. The request registers of those pins stand beside them and
       are fed from the traceback through the gaps.
     - Open.
   * - DR-23
     - The depuncture unit has no stated place. Its sources lie 557 to
       1,950 um from the best site (west of the region), and the north
       row's traffic to it crosses the middle row's 60 um gaps (143
       tracks each) at up to 90% of a gap.
     - moderate
     - The next candidates place it west of the region (section 7.3).
     - Runs G19 to G22 overflowed at the middle row's gaps.
   * - DR-24
     - The plan column of the size table summed to 37,500, not 35,500.
     - minor
     - Corrected (section 10).
     - Specification, section 10.
   * - DR-25
     - The core less the keep-out is 6.410 mm2, since only 483.7 um of
       the keep-out's side lies in the core, and utilization is 46.0%.
     - minor
     - Corrected (section 7.1).
     - Specification, section 7.1.
   * - DR-26
     - The SRAMs' 10% derate on their typical view is below the ss/tt
       ratio of the standard cells (1.52 to 1.86), which would give 0.74
       to 0.98 ns of access time instead of about 0.6 ns. It still fits
       the half cycle of 6.41 ns.
     - minor
     - Open. Figures that rest on the SRAM views are marked as estimates.
     - Open.
   * - DR-27
     - The met5 straps cut by the keep-out are fed from one end and drop
       2.79 times as much as a strap fed at both ends.
     - minor
     - None needed while the static drop stays within its limit.
     - Run S01: 0.81% on VSS and 0.79% on VDD against 3%.
   * - DR-28
     - The 6.9 um grid of the macro top edges is not the 2.72 um row
       grid, so each row leaves a sliver under its macros.
     - minor
     - None needed: the grid is the one at which the SRAM rows routed
       without overflow (section 7.2), and each sliver is blocked.
     - Runs G05 to G18.
   * - DR-29
     - The east end of the middle row stands 60 um from the die edge,
       which leaves 50 um of core for its channel.
     - minor
     - Open.
     - Open.
