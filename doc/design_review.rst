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

