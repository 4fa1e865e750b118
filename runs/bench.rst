.. ============================================================
.. bench.rst  Bench runs, latency figures and mutants
.. ============================================================

==============================
Run record: bench and figures
==============================

1. Bench
========

``signoff run signoff/cdec.toml --only lock,design,bench`` builds the bench
with Verilator and runs its runs on the RTL (nine until B02, ten from B03).
The workload run prints ``FIGURE block_latency_cycles`` and
``FIGURE timeslot_latency_cycles``, which sign-off reads as the figures
``bench_block_latency_cycles`` and ``bench_timeslot_latency_cycles`` that
its goals bound. Each is the largest figure of the run, over the blocks
without contention and over the timeslots whose RLC blocks all left with a
status word.

=====  ======  =====================  =========  ============  ==============
Run    States  Result                 Block      Timeslot      Bench time
=====  ======  =====================  =========  ============  ==============
B01    64      13 of 13 items passed  509        1,570         74 s
B02    32      13 of 13 items passed  761        2,600         49 s
B03    32      14 of 14 items passed  761        2,032         71 s
B04    32      workload run passed    761        2,032         76 s
B05    32      16 of 16 items passed  761        2,032         26 s
=====  ======  =====================  =========  ============  ==============

B05 is the writer of commit ca742fa, in which a first beat shown inside an
open burst sees ``eqP_ready`` low at once and is held and decided like any
other first beat, with the runs cuts and stalled_drops (twelve runs, commit
f723d66, 8 threads). On the writer of commit 3856763 the runs cuts,
stalled_drops and drops fail::

   fail run/test=cuts: BENCH FAIL at 22570000 ps: cycle 1743: eq0_ready low for more than 4 cycles at beat 1 of a burst of context 1
   fail run/test=stalled_drops: BENCH FAIL at 84606000 ps: block 10, decided by the first beat of burst record 17 of carrier 0 in cycle 1913, leaves after block 9, decided in cycle 2222
   fail run/test=drops: BENCH FAIL at 86131000 ps: cycle 6701: eq0_ready low for more than 4 cycles at beat 1 of a burst of context 2

A probe outside the repository, bound into the testbench, counted the
cycles for which each first beat of B05's runs was shown before it was
accepted, less the cycles in which its open event waited for a slot or
queue room: at most 9 (6 in the workload run), within the 20 that the
interface specification (section 2.4) gives for closing the previous
burst.

B03 is the frozen RTL, with MCS-8 and MCS-9 in the placement of TS 45.003
and the latency of each RLC block counted from its own last burst
(specification, section 5.1). The worst block without contention is a
612-step block (MCS-6 or MCS-9) at 761 cycles, against 765 in the budget of
section 5.2.

The bounds are 600 and 1,800 cycles at 64 states per cycle, and 800 and
3,000 at 32 (requirements, item 2), which the design uses. The locked
limits hold the bounds at 32 states per cycle, which B03's figures meet.

1.1 Timeslot latency
--------------------

The requirements (item 2) bound the timeslot in which both carriers'
MCS-9 blocks end. The first RLC block of MCS-9 ends with burst 1 and the
second with burst 3, so such a timeslot completes one 612-step block on
each carrier. The workload has six of these timeslots, and each measures
1,374 cycles. The worst timeslot that the workload contains ends MCS-7 on
both carriers and completes four 468-step blocks, at 2,032 cycles. The goal
``bench_timeslot_latency_cycles`` takes the largest figure over all
timeslots, so it measures this MCS-7 case, not the requirements' MCS-9
case. Both are within 3,000 cycles.

The bench prints only the largest timeslot figure. B04 is the workload run
on the frozen RTL, built from a copy of the bench with one display line
added to print the figure of every measured timeslot, and its block and
timeslot figures equal B03's. The following table gives the cases of
interest. The budget is that of section 5.2, 153 cycles plus the recursion
of each block (612 cycles for MCS-9, 468 for MCS-7).

=================================  ======================  ========  ======  ====
Timeslot completes                 Workload timeslots      Measured  Budget  Run
=================================  ======================  ========  ======  ====
one MCS-9 block on each carrier    8, 24, 41, 47, 57, 63   1,374     1,377   B04
two MCS-7 blocks on each carrier   59                      2,032     2,025   B04
two MCS-9 blocks on each carrier   none since B03          2,600     2,601   B02
=================================  ======================  ========  ======  ====

Until B02 every RLC block of MCS-8 and MCS-9 was spread over all four
bursts, so a timeslot with MCS-9 on both carriers completed four 612-step
blocks. That case no longer occurs on the frozen RTL.

Before B01 the model showed that a traceback warm-up started in state 0
fails the CRC of noiseless MCS-3, MCS-4, MCS-8 and MCS-9 blocks (20 of 48
blocks of those schemes), since the survivors of a code punctured to near
rate 1 do not merge within 24 words. The warm-up now starts in the best
state (specification, section 3.4). An earlier RTL passed the check unit two
bits a cycle and measured 617 cycles at 64 states per cycle against 600,
because the last segment drained two bits at a time after its traceback.
The bits stream now carries 32-bit chunks.

2. Mutants
==========

``signoff run signoff/cdec.toml --only mutants`` (about four minutes) on
the RTL of B02 first caught 25 of 30 mutants over all modules, against 26
needed, and 17 of 20 in control logic, against 14 (run M01). The cases
gained the tests in section 3, and the same draw then gave 28 of 30 and 18
of 20 (run M02), which passes. On the frozen RTL the draw left two new
survivors (all 14 and all 26 below); with their tests the run gave 28 of 30
and 18 of 20 again (run M03, 453 s on four threads). On B05's RTL and
cases the draw gave 28 of 30 again and 19 of 20 in control, with every
mutant of the writers caught or shown to change no output, and the same
three survivors as below (run M04, commit f723d66, 182 s on four threads;
the control survivor is numbered 98 in that draw).

3. Survivors
============

Each survivor of M01 and M03 was answered with a test where its change
reaches the outputs. Four change only timing, or nothing at the ports.

=======  ============================================  ==================================================
Mutant   Change                                        Answer
=======  ============================================  ==================================================
all 20   context 3 carrier bit written as 1            caught (registers: every field of every context
                                                       written at both values and read back)
all 26   writer 1 skid buffer count bit inverted       caught (schemes: both carriers on one ring bank
                                                       at full beat rate, so both writers stall)
ctl 99   writer 0 skid buffer tail flag inverted       caught (schemes, as above)
all 27   context 0 broken flag stuck at 1              caught (drops: context 0 moved to the other
                                                       carrier during a fourth burst)
all 1    depuncture stream word count bit stuck at 1   survives: one read in flight instead of two, still
                                                       faster than the values are used, timing only
ctl 97   depuncture one-value bank case stuck at 0     survives: a step waits for two words instead of
                                                       one, timing only
ctl 110  scheduler write priority inverted             survives: only the first winner after reset
                                                       changes, which the specification leaves free
all 6    check unit block register without reset       survives: every use after a reset follows a
                                                       reload, so no output changes
M03 14   best-state search metric of states 44 to 47   caught (noise: a warm-up start in each pair of
         taken from 46 and 47                          every group of four states, with bits that
                                                       depend on that pair's metric)
M03 26   context 15 burst 2 slot seen owned on         caught (schemes: every context bound to each
         carrier 0                                     carrier in turn)
=======  ============================================  ==================================================

While writing the drops test, the model was found to report a dropped radio
block with the carrier of the burst that dropped it, where the interface
specification (section 3.2) gives the carrier of the dropped radio block.
The model was corrected, and the earlier cases did not change.
