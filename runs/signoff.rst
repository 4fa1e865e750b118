.. ============================================================
.. signoff.rst  Records of the whole sign-off runs
.. ============================================================

===============================
Run record: whole sign-off runs
===============================

1. S01: the first full pass
===========================

S01 is ``make signoff`` (signoff 1.6d, ``-j 11``, ``--record``) on the final
database, netlist and GDS of G17 and D05 (runs/route.rst, section 14): both
modes, all three corners, every check. It took 58.5 minutes, of which the
KLayout deck took 3,510 s. Its figures are in runs/signoff.csv. The tool's
own lines, without the notes (the failing items follow in section 2)::

   signoff 1.6d: cdec (block, sky130hd)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  bench        14 of 14 items passed, 56 s
   FAIL  structure    4 of 7 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  crossings    8 of 8 items passed, 219 s
   PASS  gatesim      20 of 20 items passed, 341 s
   FAIL  antenna      0 of 1 items passed, 449 s
   PASS  grid         7 of 7 items passed, 482 s
   PASS  mutants      2 of 2 items passed, 531 s
   PASS  parasitics   3 of 3 items passed, 604 s
   FAIL  electrical   7 of 19 items passed, 606 s
   FAIL  slack        38 of 45 items passed, 610 s
   PASS  macros       11 of 11 items passed, 612 s
   PASS  corners      12 of 12 items passed, 613 s
   PASS  placement    4 of 4 items passed, 620 s
   PASS  power        4 of 4 items passed, 621 s
   PASS  constrained  19 of 19 items passed, 796 s
   FAIL  clocks       12 of 16 items passed, 796 s
   PASS  sdc          23 of 23 items passed, 798 s
   PASS  ir           2 of 2 items passed, 978 s
   PASS  routing      6 of 6 items passed, 1040 s
   FAIL  rtl          4 of 6 items passed, 1294 s
   PASS  lvs          11 of 11 items passed, 2145 s
   PASS  drc          3 of 3 items passed, 3510 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cdec (not signed off): 22 passed; failed: rtl, structure,
   antenna, slack, clocks, electrical; open: goals; not applicable: frozen,
   rebuilt, levels, faults, record

The layout passes: placement (every cell within 13.8 um of a tap,
45.2% utilization of cells, taps and macros over the core), macros, grid,
routing (no open, short or rule violation on 54,206 signal nets, 3.29 m of
wire), drc (236 KLayout rules, no marker; the SRAMs are the kit's black
boxes and density was not checked) and lvs (549,279 instances, 58,196 nets
and 231 ports compared). Power on the workload is 141.7 mW at typical, of
which 120.0 mW is the macros' stated figure; the static drop is 0.81% on
VSS and 0.79% on VDD, against 3%.

2. S01's misses
===============

Each failing item stands in signoff/pending with its figure, but for
structure, whose configuration was mended after S01.

structure
   ``[[allow]]`` named ``reg_wdata[31:4]``, and the tool reads a bus range
   as no name, so the 28 unread write-data bits and the 9 read-data bits
   that no register sets (constant outputs) were not listed. The
   configuration now names each bit, with the reason from the interface
   specification, section 4.2, and ``signoff run --only structure`` on the
   same netlist passes::

      PASS  structure    7 of 7 items passed, 43 s
              note: latches that are listed: 2
              note: constant outputs that are listed: 9
              note: unread inputs that are listed: 28

antenna
   240 nets over the ratio (worst ``core_reset_n`` on met1, 1,412.6 against
   400), the same count as the router's own check after D05: global
   routing's round left 214, and the round after detailed routing is
   skipped.

electrical
   Slew over 1.5 ns on 2,822 pins at ss, 645 at typical and 241 at ff;
   capacitance over the limit on 388, 67 and 24 pins; the same in both
   modes. The worst slew, 8.39 ns at ss, is on
   ``u_dec1/write_data_q[14]``, a net with eleven antenna diodes; the
   worst load, 879 fF against 198.7, on ``u_dec2/place5263``. 752 of the
   pins over the slew limit at ss are in the ACS array. The 212 SRAM
   address and mask pins, listed as macro pins and held to the SDC's
   1.5 ns, are within it (worst 0.44 ns); six SRAM data-in pins are not
   (worst ``u_dec0/u_macro/din0[16]``, 2.50 ns).

slack
   Setup at ss in func mode: -7.95 ns, 778 of 14,399 endpoints, -1,202 ns
   in all, worst ``u_depuncture/rlc_index`` to ``u_depuncture/desc[2]``
   (G14's path). Inside the ACS array the worst is -3.82 ns
   (``level2_metric[113]`` to ``level4_metric[31]``). Hold in func mode:
   -2.33 ns at ss, -1.46 at typical, -0.83 at ff, 24 to 36 endpoints,
   worst into ``u_viterbi/u_acs/decisions[49]``, whose clock comes late
   behind the decision clock's root net. Hold in shift mode: -2.72, -1.61
   and -1.09 ns, 112 to 124 endpoints, worst ``u_regport/request`` to
   ``u_regport/u_request_sync/stage1``: shift mode times the two clocks
   as one, and at ff the capturing register's clock arrives at 1.94 ns,
   the launching one's at 0.57 ns. No hold or setup repair ran after the
   tree had its routed wires.

clocks
   Registers on port paths up to 0.93 ns from the clk mean at ss (12 of
   273, limit 0.5) and 0.51 ns at typical (1 of 273); clock-pin slew of
   949.6 ps at typical on 21 of 5,818 pins (limit 150), both modes. The
   tool's figure clock_skew_ns is 3.06 ns; ``make clock-tree`` on the same
   parasitics reads a spread of 3.210 ns at ss (runs/route.rst,
   section 14).

rtl
   5 of 70 outputs and 686 of 5,800 registers differ from the RTL or have
   no partner. The outputs are ``reg_rdata[18]``, ``[19]``, ``[22]``,
   ``[24]`` and ``[30]``: synthesis merged the read-data registers of bits
   18, 22, 24, 25 and 30, which only ID sets and which are equal from
   reset, into one flop named ``reg_rdata[25]$_DFF_PN0_`` that drives the
   net ``reg_rdata[18]``, and bits 19 and 20 into one named
   ``reg_rdata[20]$_DFF_PN0_`` (netlist ``1_2_yosys.v``). The check starts
   both designs from matched states, in which the RTL's merged registers
   may differ. 144 registers of the RTL and 109 of the netlist have no
   partner (the latter carry generated names such as
   ``u_depuncture._2050_``), and 62 registers in ``u_depuncture.u_walk``
   and ``u_scheduler.g_record`` differ from matched states. equiv (the final
   netlist against synthesis) and gatesim (the bench on both netlists, from
   three random starts and from all ones) pass. Whether a real difference
   hides among these points has not been settled; the points are in the
   check's points.txt, which was read only as far as the names above.

goals
   Block and timeslot latency, 761 and 2,032 cycles against the locked 600
   and 1,800, stand in the pending list since the bench runs B03
   (runs/bench.rst).

3. Own checks on the final database
===================================

``make scan-shift`` on ``6_final.odb``: all eight chains of 727 flops shift,
SCAN SHIFT PASS. ``make clock-tree`` with S01's parasitics: fails at ss and
typical on the clk spread, passes at ff (runs/route.rst, section 14).

4. S02: groups of sign-off on D06
=================================

S02 ran ``signoff run signoff/cdec.toml --only logic,layout,decks,timing,goals``
(signoff 1.6d) on D06's final database, netlist, extraction and GDS
(runs/route.rst, section 18), with ``-D base=`` pointing at the work folder
of that run. Function and project groups were left out, so goals could not
be judged (no bench figure) and the verdict is partial. Per check:

============  ======  ===========================================================
Check         Result  What failed, or what was read
============  ======  ===========================================================
slack         FAIL    setup -1.2519 ns at ss in func mode, 103 endpoints, TNS
                      -37 ns, worst ``branch_metric_mcs[114]`` to ``u_viterbi``
                      ``u_acs`` ``g_unit[12].predecessor_metric[29]``; the flow's
                      own final report read -0.948 ns. Hold passes in both modes
                      at every corner (worst +0.031 ns).
electrical    FAIL    slew over 1.5 ns on 740 pins at ss, 30 at typical, 1 at ff
                      (worst ``u_depuncture`` ``entry[114]/D``, 3.70 ns);
                      capacitance on 158 and 4 pins; no port buffer on
                      ``scan_out[7]``
antenna       FAIL    837 nets over the ratio, the worst the input nets of output
                      buffers on met1 (ratio about 1,000 against 400)
clocks        FAIL    registers on port paths up to 0.541 ns from the clk mean
                      (3 of 274, limit 0.5); clock-pin slew 390.85 ps at typical
                      on 30 pins (limit 150), worst ``u_viterbi``
                      ``held_values[13]/CLK``
rtl           PASS    outputs and registers (with the ``[[retimed]]`` list below)
drc, lvs      PASS
routing, ir   PASS
power, grid   PASS
macros        PASS
placement     PASS
crossings     PASS
equiv         PASS
structure     PASS
sdc           PASS
constrained   PASS
exceptions    PASS
corners       PASS
parasitics    PASS
============  ======  ===========================================================

The rtl row is that of a run of the rtl check alone on the same netlist
after ``[[retimed]]`` in ``signoff/cdec.toml`` listed the 20 registers that
synthesis removes (six constant from their first load, ``carry[7:0]`` and
six bits of ``residue`` that nothing reads; ``make removed-registers``
proves both on the RTL). Its notes: 296 of 18,202 compare points rest on
20,000 random cycles rather than a proof, and 43 registers behind the
listed ones never changed in those cycles (among them ``best_entry[4]``,
``[5]``, ``[10]``, ``[11]`` and ``tail_soft[10]``), so for those the
random part of the check compared nothing.

The flow's static timing at ss on the same extraction reads twelve clock
nets with more than 0.25 ns of slew, the worst the trunk nets
``clknet_4_{2,3,6,7,10,11,13}_0_clk_regs`` (up to 0.566 ns), each already
driven by a ``clkbuf_16`` with 10 to 16 sinks.

5. S03: whole sign-off run on D07
=================================

S03 is ``signoff run signoff/cdec.toml -j 10 --record`` (signoff 1.6d) on
D07's final database, netlist, extraction and GDS (runs/route.rst,
section 22): commit 352f3de's flow without the closure stage, whose fill
ran with ``PRE_FILLCELL_TCL`` empty. It was run from a copy of the project
in a work folder with no lock folder beside it, so lock had nothing to
compare (CI runs lock). It took 58 minutes, of which the KLayout deck
took 3,451 s. Its figures are in runs/signoff.csv. The tool's lines,
without the notes::

   signoff 1.6d: cdec (block, sky130hd)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  bench        14 of 14 items passed, 49 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  crossings    8 of 8 items passed, 347 s
   PASS  gatesim      20 of 20 items passed, 372 s
   PASS  grid         7 of 7 items passed, 397 s
   OPEN  antenna      0 of 1 items passed, 427 s
   PASS  parasitics   3 of 3 items passed, 582 s
   OPEN  electrical   12 of 19 items passed, 585 s
   OPEN  slack        44 of 45 items passed, 589 s
   PASS  corners      12 of 12 items passed, 590 s
   PASS  placement    4 of 4 items passed, 594 s
   PASS  macros       11 of 11 items passed, 596 s
   PASS  power        4 of 4 items passed, 599 s
   PASS  mutants      2 of 2 items passed, 608 s
   PASS  exceptions   3 of 3 items passed, 835 s
   OPEN  clocks       13 of 16 items passed, 835 s
   PASS  constrained  19 of 19 items passed, 835 s
   PASS  sdc          23 of 23 items passed, 840 s
   PASS  routing      6 of 6 items passed, 1004 s
   PASS  ir           2 of 2 items passed, 1005 s
   PASS  rtl          7 of 7 items passed, 1261 s
   PASS  lvs          11 of 11 items passed, 2077 s
   PASS  drc          3 of 3 items passed, 3451 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cdec (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Everything that failed stands in signoff/pending, so the verdict is OPEN
and the block is not signed off. The items:

=============  =================================================================
Check          What failed (S03), against S02 on D06
=============  =================================================================
slack          setup -1.4345 ns at ss in func mode, 79 endpoints, TNS -21.4 ns
               (S02: -1.2519 ns, 103, -37 ns). The worst path runs from
               ``u_viterbi/u_traceback/queue_count[2]`` to the enable of the
               ACS metric clock gate, ``u_viterbi/u_acs/u_metric_gate/u_cell/GATE``,
               whose clock comes from near the tree's root. The flow's own final
               report read -0.65 ns. Hold passes in both modes at every corner,
               worst +0.058 ns.
electrical     slew over 1.5 ns on 1,154 pins at ss and 52 at typical in both
               modes (S02: 740 and 30; worst ``u_depuncture/u_combine/_1300_/C``,
               2.614 ns); capacitance on 134 pins at ss (S02: 158); no port
               buffer on ``scan_out[7]``
antenna        86 nets over the ratio (S02: 837), worst
               ``decision_write_data[23]`` on met3 (3,242 against 2,778)
clocks         port registers up to 0.630 ns from the clk mean at ss, 12 of 274
               (S02: 0.541 ns, 3); clock-pin slew 390.46 ps at typical on 39 of
               5,831 pins (S02: 390.85 ps, 30), worst
               ``u_viterbi/held_values[13]/CLK``
=============  =================================================================

rtl passes with the ``[[retimed]]`` list (its notes as in S02: 296 of
18,202 compare points rest on random cycles, and 43 registers behind the
listed ones never changed in them). The bench, coverage, mutants (notes:
survivors 1, 6, 97 and 110, as before), gate-level simulation, equivalence,
drc, lvs, routing, IR drop, power, grid, placement, macros, crossings and
the constraint checks pass, and the goals pass: block latency 761 and
timeslot latency 2,032 cycles, die area 6,748,800 um2. The exceptions
check notes that the false path at ``constraints/cdec.sdc`` line 83 (hold
into the held scan inputs) needs the project's proof, which
``make shift-exceptions`` gives: its script on D07's netlist ends SHIFT
EXCEPTIONS PASS (8,149 pins named in the one exception).

Own checks on D07's final database: ``scripts/scan_shift`` (``make
scan-shift``) shifted 160 bits through each of the eight chains (728 and
729 stages, as the chain list gives them), every bit left its chain after
exactly its length in shifts, and it ended SCAN SHIFT PASS.
``scripts/check_shift_exceptions.tcl`` passed as above. ``make
clock-tree`` with S03's parasitics, one corner a session, fails at ss on
the spread above the mean and passes at typical and ff (clk, its 5,805
sinks; reg_clk passes everywhere, within 0.09 ns)::

   clk: 5805 sinks, insertion 4.347 to 6.337 ns, mean 4.882, skew 1.990, SRAMs 4.876 to 5.871
   FAIL clk spread                 0.535 below and 1.455 above the mean, limit 1.00
   clk: 5805 sinks, insertion 2.410 to 3.573 ns, mean 2.729, skew 1.163, SRAMs 2.757 to 3.308
   PASS clk spread                 0.319 below and 0.843 above the mean, limit 1.00
   clk: 5805 sinks, insertion 1.561 to 2.328 ns, mean 1.790, skew 0.767, SRAMs 1.831 to 2.172
   PASS clk spread                 0.230 below and 0.538 above the mean, limit 1.00

The latest clk sink at every corner is ``u_dec1/read_valid1``. The
floorplan and four-state reset checks were not run on D07.

6. S04: whole sign-off run on K12
=================================

S04 is ``make signoff``'s first step, ``signoff run signoff/cdec.toml -j 14
--record`` (signoff 1.6d), on K12's final database, netlist, extraction
and GDS (runs/route.rst, sections 28 and 29): commit 5f16389's flow from
synthesis in an empty build folder, with commit 5fccb9d's closure
procedures. It ran from a copy of the project with no lock folder beside
it, so lock had nothing to compare (CI runs lock). It took 24 minutes,
the KLayout deck most of it. The ECO step and the own checks that
``make signoff`` runs after it were stopped, and the own checks below
were run by hand on the same database. The tool's lines, without the
notes::

   signoff 1.6d: cdec (block, sky130hd)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        14 of 14 items passed, 25 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  crossings    8 of 8 items passed, 96 s
   FAIL  antenna      1 of 2 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  placement    4 of 4 items passed, 150 s
   PASS  gatesim      20 of 20 items passed, 174 s
   PASS  macros       11 of 11 items passed, 199 s
   PASS  parasitics   3 of 3 items passed, 217 s
   FAIL  electrical   7 of 20 items passed, 217 s
   PASS  corners      12 of 12 items passed, 218 s
   OPEN  slack        44 of 45 items passed, 218 s
   PASS  power        4 of 4 items passed, 249 s
   PASS  mutants      2 of 2 items passed, 291 s
   OPEN  clocks       13 of 16 items passed, 339 s
   PASS  constrained  19 of 19 items passed, 339 s
   PASS  exceptions   3 of 3 items passed, 340 s
   PASS  sdc          23 of 23 items passed, 340 s
   PASS  ir           2 of 2 items passed, 404 s
   PASS  routing      6 of 6 items passed, 450 s
   PASS  rtl          7 of 7 items passed, 560 s
   PASS  lvs          11 of 11 items passed, 858 s
   PASS  drc          3 of 3 items passed, 1437 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cdec (not signed off): 24 passed; failed: antenna, electrical; open: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

antenna and electrical fail only on two pending rows that nothing fails
any more (``nothing fails under the pending row cdec:antenna:nets: remove
the row``, and the same for ``cdec:electrical:port_buffers``): no net is
over the antenna ratio, and ``scan_out[7]`` has its port buffer. Both rows
are removed. What stays open:

=============  =================================================================
Check          What failed (S04), against S03 on D07
=============  =================================================================
slack          setup -0.2057 ns at ss in func mode, 1 of 14,431 endpoints
               (S03: -1.4345 ns, 79, -21.4 ns), from
               ``u_viterbi/u_branch_metric/branch_metric_cs[7]`` to
               ``u_viterbi/u_acs/g_unit[10].predecessor_metric[15]``; the
               stage's own extraction read -0.209 ns. The path crosses
               ``u_viterbi/u_acs/net3236``, a long net of the slew list:
               its ``clkbuf_8`` drives 572 fF with 16 diodes, and the
               inverter after it takes 2.36 ns. Hold passes in both modes
               at every corner, worst +0.044 ns.
electrical     slew over 1.5 ns on 168 pins at ss, 94 at typical and 37 at ff,
               in both modes (S03: 1,154 and 52 at ss and typical), worst
               ``u_depuncture/u_combine/_1393_/A1`` at 4.853 ns and
               ``ANTENNA_2450/DIODE`` at 4.426 ns; capacitance on 11 pins at ss
               and tt and 10 at ff (S03: 134 at ss), worst
               ``u_depuncture/u_combine/carry[21]$_DFFE_PP_/Q``, 581.4 fF
               against 194.1, and SRAM read-data pins such as
               ``u_dec2/u_macro/dout1[6]``, 83.55 fF against 27.56
clocks         port registers up to 0.787 ns from the clk mean at ss, 3 of 274
               (S03: 0.630 ns, 12), worst ``u_regport/event_crc_fail`` at
               5.923 ns against a mean of 5.136; clock-pin slew 217.19 ps at
               typical on 54 of 5,831 pins (S03: 390.46 ps, 39), worst
               ``u_viterbi/u_acs/g_half_array.hold_metric[119]/CLK``
=============  =================================================================

The slew pins lie on 15 nets, long routed wires behind strong drivers,
most with many diodes (runs/route.rst, section 29). The figures (S04's
``--record``, in runs/signoff.csv): cell area 485,658 um2, wire
3,250,990 um, power 142.62 mW, setup -0.2057 ns, hold +0.0437 ns, block
latency 761 and timeslot latency 2,032 cycles, die area 6,748,800 um2.

Own checks on K12's final database, run one by one in the same copy:

- ``make clock-tree`` on S04's parasitics: fails at ss, passes at
  typical and ff. The latest sink at every corner is now the SRAM clock
  pin ``u_ir1/u_macro/clk0``::

     corner slow, wires extracted (.../parasitics/ss_100C_1v60.spef)
     clk: 5805 sinks, insertion 4.848 to 6.485 ns, mean 5.394, skew 1.637, SRAMs 5.133 to 6.485
     FAIL clk spread                 0.545 below and 1.091 above the mean, limit 1.00
     corner typical, wires extracted (.../parasitics/tt_025C_1v80.spef)
     PASS clk spread                 0.298 below and 0.609 above the mean, limit 1.00
     corner fast ...
     PASS clk spread                 0.201 below and 0.398 above the mean, limit 1.00

  (S03 on D07: 1.455 ns above the mean at ss; K08's own extraction:
  1.301 ns.)

- ``make scan-shift``: 160 bits through each of the eight chains (728
  and 729 stages), every bit out after exactly its chain's length,
  ``SCAN SHIFT PASS``.
- ``make shift-exceptions`` on K12's netlist: ``pins named: 8149, in 1
  exceptions``, ``SHIFT EXCEPTIONS PASS``.
- ``make removed-registers`` (on the RTL): ``REMOVED REGISTERS PASS``;
  ``make xcheck`` (four-state reset, Icarus): ``XCHECK PASS``.
- ``make check-floorplan``: its first run stopped on the routed database
  (``Wrong # args.:odb::dbWire_getShape self shape_id argument 3``, the
  script's wire walk, which CI runs only on placed databases without
  wires); with the walk rewritten on OpenDB's path iterator it ran to its
  end, and then counted the fill as standard cells (99.1%). With fill left
  out, every rule passes (keep-out empty of cells, rows, straps, pins and
  wires; pins, macros, channels, layers, ACS region; the scan rules) but
  utilization. On a copy of the database with one met2 wire drawn 100 um
  inside the keep-out (net ``keepout_probe``), the rewritten walk finds
  it: ``FAIL keepout_empty 1 objects inside, first {keepout_probe wire}``.
  On K12 itself: ``FAIL utilization 47.2% (cells 485658, taps 65211, macros
  2470081 um2 over 6400639 um2), limit 47.0%``. The limit is the one the
  check holds the placed database to (46% at RTL freeze, specification,
  section 7.1); the closure stage's repair cells and diodes add the rest.

7. S05: whole sign-off run on K15
=================================

S05 is ``signoff run signoff/cdec.toml -j 14 --record --out
build/signoff/full`` (signoff 1.6d), the first step of ``make signoff``,
run by itself on K15's final database, netlist, extraction and GDS
(runs/route.rst, section 33): commit ee55eda's flow from synthesis in an
empty build folder. It ran from a copy of the project with no lock folder
beside it, so lock had nothing to compare (CI runs lock). It took 25
minutes, the KLayout deck most of it. The own checks below were run one
by one after it on the same database, and the ECO round (E16,
runs/eco.rst) from its parasitics. The tool's lines, without the
notes::

   signoff 1.6d: cdec (block, sky130hd)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        14 of 14 items passed, 24 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  crossings    8 of 8 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  gatesim      20 of 20 items passed, 145 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  antenna      1 of 1 items passed, 169 s
   PASS  placement    4 of 4 items passed, 203 s
   PASS  parasitics   3 of 3 items passed, 241 s
   OPEN  electrical   7 of 19 items passed, 242 s
   PASS  corners      12 of 12 items passed, 242 s
   OPEN  slack        44 of 45 items passed, 242 s
   PASS  macros       11 of 11 items passed, 245 s
   PASS  power        4 of 4 items passed, 270 s
   PASS  mutants      2 of 2 items passed, 283 s
   OPEN  clocks       13 of 16 items passed, 362 s
   PASS  constrained  19 of 19 items passed, 362 s
   PASS  exceptions   3 of 3 items passed, 362 s
   PASS  sdc          23 of 23 items passed, 363 s
   PASS  ir           2 of 2 items passed, 410 s
   PASS  routing      6 of 6 items passed, 447 s
   PASS  rtl          7 of 7 items passed, 560 s
   PASS  lvs          11 of 11 items passed, 864 s
   PASS  drc          3 of 3 items passed, 1529 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cdec (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every miss stands under a pending row, so the verdict is OPEN. What stays
open, against S04 on K12:

=============  =================================================================
Check          What failed (S05), against S04 on K12
=============  =================================================================
slack          setup -0.7252 ns at ss in func mode, 12 of 14,431 endpoints,
               TNS -4.686 ns (S04: -0.2057 ns, 1), from
               ``u_depuncture/release_ctx[0]`` to
               ``u_depuncture/fetch_word[4]``, through the first repair's
               long-net buffers on ``u_depuncture/net7109`` (a ``clkbuf_1``
               among them, runs/route.rst, section 33); next
               ``u_viterbi/u_acs/g_unit[12].predecessor_metric[25]`` at
               -0.6017 ns and ``u_depuncture/fetch_word[0]``, ``[3]`` and
               ``[2]`` at -0.43 ns. The stage's own extraction read
               -0.715 ns. Hold passes in both modes at every corner, worst
               +0.037 ns.
electrical     slew over 1.5 ns on 130 pins at ss, 33 at typical and 3 at ff,
               in both modes (S04: 168, 94, 37), worst
               ``u_depuncture/u_combine/_1043_/A`` at 3.94 ns (S04: 4.853 ns),
               then ``u_viterbi/u_acs/g_half_array.hold_metric[94]/D`` at
               2.78 ns and the diodes ``ANTENNA_2366`` to ``ANTENNA_2376`` at
               2.56 ns; capacitance on 9 pins at ss, 8 at typical and 7 at ff
               (S04: 11, 11, 10), worst the SRAM read-data pins
               ``u_dec0/u_macro/dout1[13]``, 70.28 fF, and
               ``u_dec3/u_macro/dout1[26]``, 65.79 fF, against the macro's
               27.56
clocks         port registers up to 0.681 ns from the clk mean at ss, 3 of 274
               (S04: 0.787 ns, 3), worst ``u_regport/event_crc_fail`` at
               5.296 ns against a mean of 4.616; clock-pin slew 202.68 ps at
               typical on 39 of 5,831 pins (S04: 217.19 ps, 54), worst
               ``u_viterbi/u_branch_metric/branch_metric_cs[37]/CLK``
=============  =================================================================

The figures (S05's ``--record``, in runs/signoff.csv): cell area
485,597 um2, wire 3,258,226 um, power 142.50 mW, setup -0.7252 ns, hold
+0.0372 ns, block latency 761 and timeslot latency 2,032 cycles, die area
6,748,800 um2. IR drop 0.815% on VSS and 0.788% on VDD, both at
``u_ir0/u_macro``.

Own checks on K15's final database, run one by one in the same copy
(``CHECK_ODB`` and ``CLOCK_ODB`` its ``6_final.odb``, ``CLOCK_SPEF``
S05's parasitics):

- ``make clock-tree``: fails at ss, passes at typical and ff; the latest
  sink is ``u_dec1/read_valid1/CLK`` at every corner::

     corner slow, wires extracted (.../parasitics/ss_100C_1v60.spef)
     clk: 5805 sinks, insertion 4.311 to 5.981 ns, mean 4.848, skew 1.669, SRAMs 4.541 to 5.825
     FAIL clk spread                 0.537 below and 1.133 above the mean, limit 1.00
     corner typical ...
     PASS clk spread                 0.297 below and 0.666 above the mean, limit 1.00
     corner fast ...
     PASS clk spread                 0.214 below and 0.416 above the mean, limit 1.00

  (S04 on K12: 1.091 ns above the mean at ss.)
- ``make check-floorplan``: every rule passes but utilization,
  ``FAIL utilization 47.2% (cells 485597, taps 65211, macros 2470081 um2
  over 6400639 um2), limit 47.0%``, as on K12; the scan rules pass
  (``SCAN PASS``).
- ``make scan-shift``: ``chains failed: 0``, ``SCAN SHIFT PASS``.
- ``make shift-exceptions``: ``pins named: 8149, in 1 exceptions``,
  ``SHIFT EXCEPTIONS PASS``.
- ``make removed-registers``: ``28 of 28 proved``, ``REMOVED REGISTERS
  PASS``; ``make xcheck``: ``XCHECK PASS``.

8. S06: whole sign-off run on K20
=================================

S06 is ``signoff run signoff/cdec.toml -j 10 --record --out
build/signoff/full`` (signoff 1.6d) on K20's final database, netlist,
extraction and GDS: the closure stage of commit db3a425 on D17
(runs/route.rst, section 39), then the final stage and GDS. It took
about 25 minutes, beside another closure run. The tool's lines, without the
notes::

   signoff 1.6d: cdec (block, sky130hd)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   FAIL  structure    5 of 7 items passed, 20 s
   PASS  bench        16 of 16 items passed, 22 s
   FAIL  equiv        5 of 7 items passed, 41 s
   PASS  crossings    8 of 8 items passed, 60 s
   ERROR power        0 of 1 items passed, 69 s
   ERROR ir           0 of 1 items passed, 69 s
   ERROR gatesim      12 of 13 items passed, 69 s
   PASS  antenna      1 of 1 items passed, 90 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  macros       11 of 11 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 188 s
   OPEN  electrical   7 of 19 items passed, 188 s
   PASS  corners      12 of 12 items passed, 189 s
   FAIL  slack        38 of 45 items passed, 189 s
   PASS  mutants      2 of 2 items passed, 217 s
   PASS  constrained  19 of 19 items passed, 275 s
   OPEN  clocks       12 of 16 items passed, 275 s
   PASS  exceptions   3 of 3 items passed, 276 s
   PASS  sdc          23 of 23 items passed, 277 s
   PASS  routing      6 of 6 items passed, 354 s
   FAIL  rtl          4 of 7 items passed, 357 s
   PASS  lvs          11 of 11 items passed, 747 s
   PASS  drc          3 of 3 items passed, 1276 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cdec (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, power, ir, slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The layout itself passes DRC, LVS, antennas, routing and placement. The
failures of structure and equivalence and the errors of gate-level
simulation, power and IR drop name one cause: the closure stage buffered
the outputs
``eq0_ready`` and ``eq1_ready`` (driven by an ``a21boi`` gate) and left the
port's name on the driver's net, so the written netlist holds that net
and the port as one signal, driven by the gate and by the buffer that it
feeds (``structure``: loops through ``closure_port_buffer_1`` and ``_2``,
nets with drivers that can fight; the simulators: "Wire inputs its own
output"). ``rtl`` names the same loops, and 294 of 5,886 registers whose
next states differ, among them ``u_viterbi.u_traceback.best_entry[10]``;
those were not examined apart from the loops. Since commit 16f162e the
driver's net gets a name of its own.

=============  =================================================================
Check          What failed (S06)
=============  =================================================================
slack          setup -2.1748 ns at ss in func mode, 79 of 14,426 endpoints,
               TNS -34.34 ns, from
               ``u_viterbi/u_acs/g_half_array.hold_metric[234]`` to
               ``u_viterbi/u_acs/level2_metric[46]``, whose net has 4,743 um
               of wire over pins 486 um apart and 14 diodes; hold -0.2259 ns
               at typical (150 endpoints), -0.0791 ns at ff (107) and
               -0.0706 ns at ss (1), worst into scan inputs of the ACS
               array's hold registers
electrical     slew over 1.5 ns on 345 pins at ss, 190 at typical and 33 at
               ff, worst ``u_viterbi/u_acs/place5081/A`` at 5.352 ns (on the
               same net); capacitance on 14, 4 and 2 pins, among them
               ``clkbuf_0_u_viterbi/u_acs/g_half_array.hold_clk/X`` at
               1,400 fF against 1,017
clocks         port registers up to 1.0734 ns from the clk mean at ss, 73 of
               274, worst ``u_viterbi/u_branch_metric/pair_sum[10]``;
               clock-pin slew 479.81 ps at typical on 60 of 5,831 pins, worst
               ``u_regport/hold_address[1]/CLK``
=============  =================================================================

The own checks were not run on K20.

9. S07: whole sign-off run on K21
=================================

S07 is ``signoff run signoff/cdec.toml -j 12 --record --out
build/signoff/full`` (signoff 1.6d) on K21's final database, netlist,
extraction and GDS: the closure stage of commit 16f162e on D17
(runs/route.rst, section 39), the final stage and GDS. It ran from a
second checkout of that commit with no lock folder beside it, so lock had
nothing to compare (CI runs lock), and took about 21 minutes. The tool's
lines, without the notes::

   signoff 1.6d: cdec (block, sky130hd)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        16 of 16 items passed, 21 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  crossings    8 of 8 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  placement    4 of 4 items passed, 114 s
   FAIL  antenna      0 of 1 items passed, 148 s
   PASS  gatesim      24 of 24 items passed, 154 s
   PASS  grid         7 of 7 items passed, 157 s
   PASS  parasitics   3 of 3 items passed, 187 s
   OPEN  electrical   7 of 19 items passed, 187 s
   PASS  corners      12 of 12 items passed, 187 s
   OPEN  slack        44 of 45 items passed, 187 s
   PASS  power        4 of 4 items passed, 212 s
   PASS  macros       11 of 11 items passed, 212 s
   PASS  mutants      2 of 2 items passed, 250 s
   PASS  constrained  19 of 19 items passed, 279 s
   OPEN  clocks       12 of 16 items passed, 279 s
   PASS  sdc          23 of 23 items passed, 291 s
   PASS  exceptions   3 of 3 items passed, 296 s
   PASS  routing      6 of 6 items passed, 336 s
   PASS  ir           2 of 2 items passed, 341 s
   PASS  rtl          7 of 7 items passed, 435 s
   PASS  lvs          11 of 11 items passed, 708 s
   PASS  drc          3 of 3 items passed, 1240 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cdec (not signed off): 24 passed; failed: antenna; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

=============  =================================================================
Check          What failed (S07)
=============  =================================================================
antenna        one net over the ratio: ``net6951`` on met4 at
               ``u_dec2/u_macro/din0[3]``, 12,795.33 against 12,371.84; the
               closure stage's last diode round left one net (its own check)
slack          setup -0.1878 ns at ss in func mode, 2 of 14,426 endpoints,
               TNS -0.199 ns, from
               ``u_viterbi/u_branch_metric/branch_metric_mcs[308]`` to
               ``u_viterbi/u_acs/g_unit[14].predecessor_metric[27]``; hold
               passes in both modes at every corner, worst +0.0512 ns
electrical     slew over 1.5 ns on 264 pins at ss, 136 at typical and 6 at ff,
               in both modes, worst ``u_depuncture/u_combine/_1149_/B1`` at
               5.193 ns; capacitance on 4, 2 and 1 pins, worst
               ``u_viterbi/u_acs/g_half_array.hold_metric[234]/Q`` at
               610.7 fF against 341.5 and the SRAM read-data pin
               ``u_ring2/u_macro/dout0[2]``
clocks         port registers up to 1.0823 ns from the clk mean at ss, 36 of
               274, worst ``u_viterbi/u_branch_metric/pair_sum[10]``;
               clock-pin slew 600.81 ps at typical on 93 of 5,831 pins,
               worst ``u_regport/hold_address[3]/CLK``
=============  =================================================================

The figures (S07's ``--record``, in runs/signoff.csv): cell area 484,570
um2, wire 3,559,920 um, power 142.82 mW, setup -0.1878 ns, hold
+0.0512 ns, block latency 761 and timeslot latency 2,032 cycles. IR drop
0.817% (14.7 mV) at worst.

Own checks on K21's final database, run one by one after S07 in the same
checkout (``CHECK_ODB`` and ``CLOCK_ODB`` its ``6_final.odb``,
``CLOCK_SPEF`` S07's parasitics):

- ``make clock-tree``: fails at ss, passes at typical and ff; the latest
  clk sink is ``u_check/u_fifo/entry_data[15]/CLK`` at every corner::

     corner slow, wires extracted (.../parasitics/ss_100C_1v60.spef)
     clk: 5805 sinks, insertion 4.253 to 6.042 ns, mean 4.849, skew 1.788, SRAMs 4.589 to 5.147
     FAIL clk spread                 0.595 below and 1.193 above the mean, limit 1.00
     corner typical ...
     PASS clk spread                 0.338 below and 0.665 above the mean, limit 1.00
     corner fast ...
     PASS clk spread                 0.222 below and 0.416 above the mean, limit 1.00

- ``make check-floorplan``: every rule passes but utilization, ``FAIL
  utilization 47.2% (cells 484570, taps 65211, macros 2470081 um2 over
  6400639 um2), limit 47.0%``, as on K15; the scan rules pass (``SCAN
  PASS``).
- ``make scan-shift``: ``chains failed: 0``, ``SCAN SHIFT PASS``.
- ``make shift-exceptions``: ``pins named: 8145, in 1 exceptions``,
  ``SHIFT EXCEPTIONS PASS``.
- ``make removed-registers``: ``28 of 28 proved``, ``REMOVED REGISTERS
  PASS``; ``make xcheck``: ``XCHECK PASS``.
- ``make eco-share``, ``make clock-wires`` and ``make eco-clock-tree``
  need an ECO revision of K21, which does not exist, and were not run.

10. S08: whole sign-off run on K22
==================================

S08 is ``signoff run signoff/cdec.toml -j 14 --record --out
build/signoff/full`` (signoff 1.6d) on K22's final database, netlist,
extraction and GDS: the closure stage of commit 925894c on D18
(runs/route.rst, section 40), the final stage and GDS. It ran in the
project's checkout, so lock compared it with the locked limits, and took
about 42 minutes, 37 of them in the KLayout DRC deck (own checks ran
beside it). The tool's lines, without the notes::

   signoff 1.6d: cdec (block, sky130hd)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  crossings    8 of 8 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  gatesim      24 of 24 items passed, 224 s
   PASS  antenna      1 of 1 items passed, 238 s
   PASS  placement    4 of 4 items passed, 265 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  mutants      2 of 2 items passed, 301 s
   PASS  macros       11 of 11 items passed, 319 s
   PASS  parasitics   3 of 3 items passed, 365 s
   OPEN  electrical   7 of 19 items passed, 366 s
   PASS  corners      12 of 12 items passed, 367 s
   OPEN  slack        44 of 45 items passed, 367 s
   PASS  power        4 of 4 items passed, 375 s
   PASS  constrained  19 of 19 items passed, 502 s
   OPEN  clocks       12 of 16 items passed, 502 s
   PASS  exceptions   3 of 3 items passed, 503 s
   PASS  sdc          23 of 23 items passed, 505 s
   PASS  ir           2 of 2 items passed, 577 s
   PASS  routing      6 of 6 items passed, 694 s
   PASS  rtl          7 of 7 items passed, 789 s
   PASS  lvs          11 of 11 items passed, 1309 s
   PASS  drc          3 of 3 items passed, 2232 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cdec (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

=============  =================================================================
Check          What is open (S08)
=============  =================================================================
slack          setup -0.1879 ns at ss in func mode, 2 of 14,426 endpoints,
               TNS -0.198 ns, from
               ``u_viterbi/u_branch_metric/branch_metric_mcs[308]`` to
               ``u_viterbi/u_acs/g_unit[14].predecessor_metric[27]``; hold
               passes in both modes at every corner, worst +0.0513 ns
electrical     slew over 1.5 ns on 264 pins at ss, 136 at typical and 6 at ff,
               in both modes, worst ``u_depuncture/u_combine/_1149_/B1`` at
               5.193 ns; capacitance on 4, 2 and 1 pins, worst
               ``u_viterbi/u_acs/g_half_array.hold_metric[234]/Q`` at
               610.7 fF against 341.5
clocks         port registers up to 1.0831 ns from the clk mean at ss, 36 of
               274, worst ``u_viterbi/u_branch_metric/pair_sum[10]``, and
               0.5566 ns at typical, 1 register; clock-pin slew 600.81 ps at
               typical on 93 of 5,831 pins, worst
               ``u_regport/hold_address[3]/CLK``
=============  =================================================================

Each of these stands under its row of signoff/pending. Antenna passes:
``0 nets break an antenna rule`` (S07 on K21: ``net6951``, 12,795.33
against 12,371.84). The figures (S08's ``--record``, in runs/signoff.csv):
cell area 484,605 um2, wire 3,559,740 um, power 142.82 mW, setup -0.1879
ns, hold +0.0513 ns, block latency 761 and timeslot latency 2,032 cycles.
IR drop 0.817% (14.7 mV) at worst.

Own checks on K22's final database, run one by one beside S08 in the same
checkout (``CHECK_ODB`` and ``CLOCK_ODB`` its ``6_final.odb``,
``CLOCK_SPEF`` S08's parasitics):

- ``make clock-tree``: fails at ss, passes at typical and ff; the latest
  clk sink is ``u_check/u_fifo/entry_data[15]/CLK``::

     corner slow, wires extracted (.../parasitics/ss_100C_1v60.spef)
     clk: 5805 sinks, insertion 4.254 to 6.043 ns, mean 4.849, skew 1.788, SRAMs 4.589 to 5.147
     FAIL clk spread                 0.594 below and 1.194 above the mean, limit 1.00
     corner typical ...
     PASS clk spread                 0.338 below and 0.665 above the mean, limit 1.00
     corner fast ...
     PASS clk spread                 0.221 below and 0.416 above the mean, limit 1.00

- ``make check-floorplan``: every rule passes but utilization, ``FAIL
  utilization 47.2% (cells 484605, taps 65211, macros 2470081 um2 over
  6400639 um2), limit 47.0%``; the scan rules pass.
- ``make scan-shift``: ``chains failed: 0``, ``SCAN SHIFT PASS``.
- ``make shift-exceptions``: ``pins named: 8145, in 1 exceptions``,
  ``SHIFT EXCEPTIONS PASS``.
- ``make removed-registers`` (on the RTL): ``28 of 28 proved``, ``REMOVED REGISTERS PASS``; ``make xcheck``:
  ``XCHECK PASS``.
- ``make eco-share``, ``make clock-wires`` and ``make eco-clock-tree``
  need an ECO revision of K22, which does not exist, and were not run;
  nor were the ECO steps of ``make signoff``.
