.. ============================================================
.. checks.rst  The project's own checks and their failing inputs
.. ============================================================

=====================================
Run record: the project's own checks
=====================================

Each check that the project writes was run once on an input that it must
reject, and it failed there as it should. The table names the check, the
bad input and what the check printed.

==========================  ===========================================  =============================================
Check                       Bad input                                    Result
==========================  ===========================================  =============================================
check_floorplan,            P04's database with UTILIZATION_MAX=40       FAIL utilization, 46.7% against 40.0%
utilization
check_floorplan,            P04's database, whose fence stood 19.6 um    FAIL acs_channel, nearest macro u_dec1 at
acs_channel                 from the decision banks                      19.6 um, limit 60
clock_tree.tcl              P05's placed database, before the tree       FAIL: every sink of clk and reg_clk without
                                                                         a clock buffer (CLOCK TREE FAIL)
scan_shift                  the chain list of P05 with one flop of       SCAN SHIFT FAIL, chains failed: 1 (chain 0
                            chain 0 left out                             shifts 727 flops where the list has 726)
reset_xcheck_tb.sv          a copy of the RTL whose ``dec_valid`` has    XCHECK FAIL, unknown control output after
(``make xcheck``)           no reset                                     reset
coverage                    an exclusion whose text is on no line, a     COVERAGE FAIL for each
                            run renamed to one without a case file,
                            an exclusion on a line without a point,
                            a malformed line in the coverage data
regport_tb.sv               a copy of the register port with a guard     FAIL in 1,269 trials of each access kind:
(``make regport-sweep``)    of two reg_clk cycles after an access        the next read returns the old access's data
==========================  ===========================================  =============================================

A guard of three cycles still passes the sweep, so the four cycles of the
specification (section 6.2) keep one cycle of margin. The coverage and
register-port failures were run in scratch folders on copies, and the
others on the databases named.
