.. ============================================================
.. integration.rst  Nisqually-CDEC integration notes for the chip
.. ============================================================

==================================
Nisqually-CDEC integration notes
==================================

1. Block
========

Nisqually-CDEC is a hard block of 2,962.00 x 2,278.46 um in sky130hd, built
flat with ten SRAM macros and clocked at 78 MHz. Its ports, registers and
formats are given in the interface specification, and its function and
clocking in the specification.

The figures below come from the whole sign-off run S05 on the routed
database K15, the final database of commit ee55eda's flow (runs/route.rst,
section 33), and from the hand-off views H03 written from it
(runs/handoff.rst, section 3), unless a section names another run. A
figure that K15 does not give is kept from D07, its sign-off run S03 or its
views H01 and H02, and the run is named where it stands.

K15 is not signed off. S05's verdict is SIGNOFF OPEN, with every miss
under a row of the pending list (section 11). A later revision will change
its timing, so pin and supply positions are to be taken from the abstract
of each revision rather than from this document.

1.1 Views
---------

Each revision is handed off as the views below, written by
``make handoff`` from the revision's final database and its sign-off
extraction.

=================================  ==========================================================
File                               Content
=================================  ==========================================================
cdec.gds                           layout of the revision, SRAMs included
cdec.lef                           abstract: pins, supply pins, obstructions, keep-out,
                                   antenna areas of the pins
cdec_ss_100C_1v60.lib              timing model at ss, 1.60 V, 100 C
cdec_tt_025C_1v80.lib              timing model at tt, 1.80 V, 25 C
cdec_ff_n40C_1v95.lib              timing model at ff, 1.95 V, -40 C
cdec.v                             netlist of the cells that have signal pins
cdec_pg.v                          netlist of every cell, with supply pins
cdec_CORNER.spef                   parasitics of each corner, from the sign-off extraction
cdec_func.sdc, cdec_shift.sdc      constraints of each mode, as OpenSTA reads them
=================================  ==========================================================

2. Pins
=======

2.1 Signal pins
---------------

The 229 signal pins stand on three edges, as listed below. West and east
pins are 2.0 x 0.3 um on met3, south pins 0.3 x 2.0 um on met2. Positions
are pin centres in block coordinates, read from H03's abstract of K15.
They are the positions that the abstracts of S01's database and of D07
(H01) gave, and the abstract check of H03 counts 96 pins on the west edge,
36 on the east and 97 on the south.

==============================  =====  =====  ========  =============================
Ports                           Edge   Layer  Pitch um  Span um
==============================  =====  =====  ========  =============================
eq1_*                           west   met3   5.44      y 857.14 to 1,112.82
eq0_*                           west   met3   5.44      y 1,157.70 to 1,413.38
dec_*                           east   met3   5.44      y 1,460.98 to 1,651.38
clk, rst_n                      south  met2   18.40     x 1,686.13 and 1,704.53
reg_*, scan_*                   south  met2   4.60      x 2,488.37 to 2,920.77
==============================  =====  =====  ========  =============================

Each carrier's pins run upward in the order valid, ready, first, last, ctx,
burst, cs, rlc and soft, with buses in bit order. The link controller's
pins run valid, ready, first, last and data. The south group runs reg_clk,
reg_rst_n, reg_req, reg_we, reg_ack, reg_addr, reg_wdata, reg_rdata,
scan_en, scan_mode, scan_in and scan_out. The clock and core reset enter
between the south SRAMs u_ring3 and u_ir1 (K15's final database), and the
east pins lie below the keep-out.

2.2 Supply pins
---------------

The block has one supply, VDD and VSS at the core voltage. Its supply pins
are the ends of the met5 straps, 1.6 x 5.0 um, at the west and east edges.
Each net has a strap every 100 um, and the two nets alternate 50 um apart.
The table below gives them as H03's abstract of K15 has them.

=====  ====  ====  ===========================  ===========================
Net    West  East  West, lower edges um         East, lower edges um
=====  ====  ====  ===========================  ===========================
VDD    22    17    y 83.38 to 2,183.38          y 83.38 to 1,683.38
VSS    23    18    y 33.38 to 2,233.38          y 33.38 to 1,733.38
=====  ====  ====  ===========================  ===========================

The east pins stop below the keep-out, which cuts the straps there.

3. Power
========

The grid has met1 rails, met4 straps of 1.6 um at a 27.14 um pitch over the
standard cells, and met5 straps of 5.0 um at a 100 um pitch over the whole
core. The met5 straps reach the SRAMs' met4 supply rings (vccd1, vssd1)
by via4. The straps that the keep-out cuts have a west end alone, and every
other strap is fed at both ends, so the chip must connect every supply pin
on both edges.

S05 gives the figures below for the workload run at the typical corner on
K15, with an ideal supply at every pin. They are estimates, because
120.0 mW of the power is the SRAMs' stated figure rather than a
characterized one.

===============================  ===========  ==========================
Figure                           Value        Share of the 3% limit
===============================  ===========  ==========================
Power                            142.5 mW     (about 79 mA a rail)
Static drop, VSS                 14.7 mV      0.81% of 1.80 V, 27%
Static drop, VDD                 14.2 mV      0.79% of 1.80 V, 26%
===============================  ===========  ==========================

In S05 the worst drop on both rails is at the supply pins of u_ir0
(2,066.95, 1,993.63 um), where the keep-out cuts the straps, as it was in
S01. The chip's own drop up to the pins adds to these figures. Of a 3%
budget from the chip's supply to the cells, about 39 mV on VSS and 40 mV on
VDD are left for the chip.

4. Keep-out
===========

A square of 493.67 um at the northeast corner, from (2,468.33, 1,784.79) to
(2,962.00, 2,278.46) um, is kept free for the chip's fuse bank. It holds no
cell, wire or supply strap of the block. The abstract shows it as an
obstruction on li1 and met1 to met5, so that the chip's router also stays
out of it. The keep-out is a sixth of the die's width. H03's abstract check
finds the keep-out covered on met1 to met5, and the floorplan check on K15
finds no cell, row, strap or pin inside it.

5. Clocks
=========

The block has two clock inputs. Each drives one tree from a root buffer
beside its pin.

=========  ========  =========  =======================================
Clock      Period    Mode       Drives
=========  ========  =========  =======================================
clk        12.82 ns  func       every unit but the register side of
                                the register port (78 MHz)
reg_clk    25.0 ns   func       register-port handshake and holding
                                registers (40 MHz)
both       40 ns     shift      one tester clock on both pins, edges
                                together (25 MHz)
=========  ========  =========  =======================================

In func mode ``clk`` and ``reg_clk`` are asynchronous. Every crossing is a
synchronized handshake or data held stable under it, bounded to 12 ns inside
the block, so the chip needs no relation between the two clocks within the
period limits of the register-port guard (specification, section 6.2) and
should treat them as asynchronous. The block was closed with 0.40 ns of setup and
0.04 ns of hold uncertainty on both.

The insertion delay to the block's registers is given below as the mean,
earliest and latest arrival on K15 with S05's parasitics (``make
clock-tree``, one corner a session, runs/signoff.rst, section 7). The latest
clk sink is ``u_dec1/read_valid1`` at every corner. The wide range of clk
lies behind the misses on the port registers and the clock spread at ss
(section 11).

=========  ======  =================  =================  =================
Clock      Figure  ss                 tt                 ff
=========  ======  =================  =================  =================
clk        mean    4.848 ns           2.711 ns           1.778 ns
clk        range   4.311 to 5.981 ns  2.414 to 3.377 ns  1.565 to 2.194 ns
reg_clk    mean    1.741 ns           0.958 ns           0.644 ns
reg_clk    range   1.675 to 1.773 ns  0.938 to 0.972 ns  0.637 to 0.652 ns
=========  ======  =================  =================  =================

In shift mode the two trees are timed as one clock, so the difference in
their insertion delays falls on the paths between the domains. In H03's
models at typical the clock pins load the chip with 9.4 fF (clk) and
9.7 fF (reg_clk), and with 9.3 to 9.9 fF over the three corners.

6. Resets
=========

``rst_n`` resets the clk domain and ``reg_rst_n`` the register port. Both are
active low and asynchronous. Each reaches only a two-stage synchronizer in
its own domain, which asserts and releases the domain's internal reset on
that domain's clock, and the clock must run for three cycles of a reset.
Both clocks must run during the power-up reset, because a register side that
has not been reset can hold a request of random content, which the core
performs.
The path from each pin to its synchronizer is bounded to 12 ns and has no
hold check. What a reset of one domain alone does to the other is given in
the specification, section 6.2.

In shift mode ``scan_mode`` passes each raw reset straight to its domain, and
the tester must hold both resets inactive while shifting.

7. Port budgets
===============

Each budget is an external delay, referred to the block's register nearest
the mean arrival of its clock at every corner. On K15 these are
``u_regport/u_context_table/ctx_enable[14]`` for clk and
``u_regport/reg_rdata[20]`` for reg_clk. A chip that clocks its own
registers at that arrival therefore sees the budget unchanged. Minimum
delays are 0 ns throughout. The budgets below are those of H03's
cdec_func.sdc and cdec_shift.sdc.

==================================  =========  ===============  ===============
Ports                               Clock      Input, func      Output, func
==================================  =========  ===============  ===============
eq0_*, eq1_* (ready is an output)   clk        5.1 ns           6.4 ns
dec_* (dec_ready is an input)       clk        6.4 ns           6.4 ns
reg_*                               reg_clk    11.0 ns          11.0 ns
scan_en, scan_mode, scan_in,        clk        5.1 ns           6.4 ns
scan_out
every port, shift mode              one clock  16.0 ns          16.0 ns
==================================  =========  ===============  ===============

Every input is constrained as driven by a sky130_fd_sc_hd__buf_2 and every
output as loaded with 20 fF. ``eqP_ready`` falls in the cycle in which a
first beat is shown inside an open burst, so the path from ``eqP_first`` to
``eqP_ready`` is combinational and takes both budgets. It runs through one
input buffer and one gate placed at the pins. The block holds transitions to 1.5 ns. Sign-off
asks the port registers of clk to lie within 0.5 ns of the mean arrival, and
those of reg_clk within 0.75 ns.

8. Scan
=======

Scan is controlled from the south edge. Its ports are listed below.

==============  =====  ====================================================
Port            Dir    Function
==============  =====  ====================================================
scan_en         in     shift enable of every chain, and test enable of every
                       clock gate
scan_mode       in     bypasses the reset synchronizers
scan_in[7:0]    in     chain inputs
scan_out[7:0]   out    chain outputs
==============  =====  ====================================================

Two modes are constrained, as listed below.

=======  =========  ===========  ==================================
Mode     scan_en    scan_mode    Clocks
=======  =========  ===========  ==================================
func     0          0            clk 12.82 ns, reg_clk 25.0 ns
shift    1          1            both 40 ns from one tester clock
=======  =========  ===========  ==================================

There are eight chains of 728 or 729 flops, 5,829 in all, as the scan
rules of the floorplan check count them on K15. Every chain starts and
ends on clk registers, and a chain passes between the domains through a
lockup latch, of which the block has two. No chain ends on a
synchronizer's first stage. All eight chains shift on K15's final database
(``make scan-shift``, runs/signoff.rst, section 7).

9. Timing models
================

The timing models are written one corner at a time, each with only that
corner's Liberty loaded, from the func mode's constraints and the sign-off
extraction of the corner. They contain the following.

- A setup and a hold constraint from each timed input to its clock.
- A clock-to-output table for each timed output, indexed by load.
- The earliest and latest insertion delay of each clock.
- The capacitance of each pin, with the wire inside the block.
- VDD and VSS as supply pins at the corner's voltage.

The arcs carry no derate: the chip applies its own on-chip variation to
the block's arcs as to any cell's, and with the block's 5% early and late
they equal flat timing of the block (H03). Inputs are taken undriven and
outputs unloaded, so the chip's own drivers and loads count on top of the
arcs; each output's capacitance includes the wire inside the block. The
clocks must be propagated at the chip, because with ideal clocks the models
take their insertion delay off every arc.

The models leave out the items below, which the flat netlist, the SPEF and
the SDC of each mode cover.

- Shift mode. ``scan_en`` and ``scan_mode`` are held at 0 and have no arcs,
  and scan_in and scan_out carry their func-mode arcs.
- Early clock-to-output delays. Each output has the late table only, which
  the chip's early derate scales. On the three outputs compared that equals
  flat timing within 0.0005 ns (H03), since each has one path. An output
  whose early path differs from its late one would get a hold check at the
  chip that is optimistic by the difference.
- The 12 ns bound on the raw resets. ``rst_n`` and ``reg_rst_n`` carry a setup
  arc to their own clock and no hold arc.
- Transition and capacitance limits, power and noise.
- The 28 write-data bits that no register reads (``reg_wdata[31:4]``) and the
  9 read-data bits that no register sets (interface specification, section
  4.2), which have no arcs.

On K15's views (H03), the models' late clock-to-output arcs of dec_valid,
eq0_ready and reg_ack lie within 0.0006 ns of flat timing at every corner,
once the block's derates are applied at the top. The flat late arrivals of
those outputs, unloaded and with the block's derates, are given below
(rise, fall).

=======  ======================  ======================  ======================
Corner   clk to dec_valid        clk to eq0_ready        reg_clk to reg_ack
=======  ======================  ======================  ======================
ss       6.739, 6.751 ns         6.009, 6.096 ns         2.802, 2.891 ns
tt       3.749, 3.708 ns         3.341, 3.353 ns         1.501, 1.533 ns
ff       2.462, 2.430 ns         2.203, 2.207 ns         0.991, 1.017 ns
=======  ======================  ======================  ======================

H01's models of D07 kept the SDC's port load inside their tables and lay
up to 0.269 ns from flat timing (runs/handoff.rst, section 1). H02 and H03
are written without that load.

10. SRAM timing
===============

The kit gives the SRAMs one Liberty view, at typical (1.8 V, 25 C). The block
is timed with that view at every corner, with 10% of early and late derate
on the SRAMs' delays. Every SRAM input is driven by a register of its
wrapper and every output is captured there, so no port arc of the models
passes through an SRAM. The internal paths into and out of the SRAMs, and
the block's power, rest on that view, and their figures are estimates.

11. State of the revision
=========================

K15 is not signed off. S05's verdict is SIGNOFF OPEN, with slack, clocks
and electrical open, and every miss stands under a row of the pending list
(signoff/pending) with its figure and cause. The misses that concern the
chip are listed below, with the spread of the clk tree from ``make
clock-tree`` on S05's parasitics (runs/signoff.rst, section 7).

===========================  =============================================  ==================================
Check                        S05 figure (K15)                               Pending row
===========================  =============================================  ==================================
Setup, func, ss              -0.7252 ns, 12 of 14,431 endpoints, total      cdec:slack:setup/func/ss_100C_1v60
                             -4.686 ns, worst from
                             ``u_depuncture/release_ctx[0]`` to
                             ``u_depuncture/fetch_word[4]``
Slew, both modes             130 pins over 1.5 ns at ss, 33 at typical      cdec:electrical:slew/*
                             and 3 at ff, worst 3.94 ns at ss
Capacitance, both modes      9 pins over their limits at ss, 8 at typical   cdec:electrical:capacitance/*
                             and 7 at ff, worst the SRAM read-data pin
                             ``u_dec0/u_macro/dout1[13]``, 70.28 fF
                             against 27.56 fF
Port registers of clk        up to 0.681 ns from the mean at ss (3 of       cdec:clocks:port_skew/func/*
                             274), against 0.5 ns
Clock pin transition, tt     202.68 ps on 39 of 5,831 pins, against 150 ps  cdec:clocks:slew/*
Clock spread, ss             clk 1.133 ns above its mean, against 1.00 ns   clock_tree
===========================  =============================================  ==================================

The setup path runs through buffers that the closure stage's first repair
put on the long net ``u_depuncture/net7109`` (runs/route.rst, section 33).
The slew and capacitance misses lie on long routed nets and on SRAM
read-data pins. The port-register and spread misses both come from the
spread of the clk tree on the detailed routes, which the repairs do not
change because the closure stage holds the tree.

Hold passes in both modes at every corner, worst +0.037 ns. Antenna, DRC,
LVS, routing, placement, the grid, IR drop and power pass, and every port
has its buffer. On K15's final database the scan shift, the shift
exceptions, the removed registers and the four-state reset checks pass.
The floorplan check fails only on utilization (47.2% against its 47.0%
limit), which does not concern the chip.
