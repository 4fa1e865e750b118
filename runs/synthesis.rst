.. ============================================================
.. synthesis.rst  First synthesis, sizing and synthesis style
.. ============================================================

=====================================
Run record: first synthesis and size
=====================================

1. Question
===========

The size of the block is set at the first synthesis by STATES_PER_CYCLE, 64
or 32, whichever gives a cell count nearest 36,000. The synthesis style of
the flow had to be chosen first, since it moves the count as much as the
parameter does.

2. Runs
=======

All counts are standard cells after the flow's synthesis (yosys with ABC
and the sky130_fd_sc_hd library), before scan, buffering and taps, from
``make cells`` (scripts/count_cells.tcl). Placed slack is at ss, 1.60 V,
100 C, after the placement stage's repair, with 0.4 ns uncertainty and 5%
derate. R01 to R07 ran on earlier states of the RTL, before the best-state
search and the registered front-end handshakes.

=====  ==========================================  ======  =======  =========  ==========
Run    Synthesis                                   States  Cells    WNS (ns)   TNS (ns)
=====  ==========================================  ======  =======  =========  ==========
R01    hierarchical, without ABC (-noabc)          64      76,886   --         --
R02    hierarchical, ABC                           64      64,504   --         --
R03    hierarchical, without ABC                   32      51,683   -1.00      -2.97
R04    hierarchical, ABC                           32      44,784   -0.84      -6.44
R05    flat, ABC speed script                      32      31,665   -5.28      -7,641
R06    flat, ABC speed script                      64      39,834   diverged   --
R07    flat, ABC speed script                      32      32,393   --         --
R07    flat, ABC speed script                      64      40,933   --         --
R09    hierarchical, ABC (the flow)                32      50,180   see below  see below
R10    hierarchical, ABC (the flow)                64      70,199   --         --
R11    the flow, unused SRAM clocks tied low       32      50,214   +0.31 P05  0.00
R12    the flow, frozen RTL                        32      50,214   see P08    see P08
=====  ==========================================  ======  =======  =========  ==========

R06 stopped in global placement with ``[ERROR GPL-0307] RePlAce divergence
detected``. In R05 ABC's speed script rebuilt the ACS units' prefix adders
from majority gates, and the path-metric loop alone missed by 0.70 ns:

.. code-block:: text

   u_viterbi.u_branch_metric.branch_metric_cs[79]  ->  u_viterbi.u_acs.g_half_array.hold_metric[108]
   0.88    6.73 v _32955_/X (sky130_fd_sc_hd__maj3_1)
   0.87    7.61 v _32956_/X (sky130_fd_sc_hd__maj3_1)
   1.02    8.62 v _32957_/X (sky130_fd_sc_hd__maj3_1)
          -0.70   slack (VIOLATED)

3. Decision
===========

The flow synthesizes hierarchically with ABC (R04 and R09): it placed far
closer to the clock than flat synthesis, and it keeps every unit's cells
under the unit's name, so that they can be counted and the ACS array
fenced. At that style 32 states per cycle give 50,180 cells on the present
RTL, 14,180 (39%) above the planned 36,000, and 64 give 70,199 (R10), so
STATES_PER_CYCLE is 32. Flat synthesis would also choose 32, at
32,393 against 40,933 (R07).

Cells of each unit at 32 states per cycle (R09) against the plan's
estimates at 64:

==========================  =======  =======
Unit                        Plan 64  R09 32
==========================  =======  =======
Burst writers, two          3,000    1,578
Bank scheduler              2,500    3,767
Depuncture unit             3,000    5,455
Viterbi unit                24,000   34,914
Check unit                  1,500    2,447
Register port               2,500    996
Wrappers and synchronizers  1,000    1,023
Total                       35,500   50,180
==========================  =======  =======

The count is above the plan at 32, and far above it at 64, for three
reasons found in the reports. Hierarchical synthesis maps each of the 32
ACS units alone, at 629 cells a unit against the plan's 350, because
the prefix adders and six modulo comparators are kept whole for speed. The
best-state search that the traceback needs (specification, section 3.4)
adds about 2,400 cells. The depuncture unit and the scheduler carry the
registered handshakes and write buffers that placed timing called for
(R04). No function was cut or padded to move the count.

R11 is the RTL with MCS-8 and MCS-9 in the placement of TS 45.003 and the
clock pins of the ring and IR banks' unused ports tied low. It has 34 cells
more than R09: the writers, the scheduler and the depuncture unit gained
the per-block queueing and the two-bank walk (+334), and the check unit and
the Viterbi unit came out 300 smaller. Its
placed slack is run P05's (runs/placement.rst). R12, the frozen RTL, puts
those clock pins back on clk (runs/cts.rst, section 1) and has the same
count, since the tie cell stays for the ports' select pins.

