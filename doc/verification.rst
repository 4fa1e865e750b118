.. ============================================================
.. verification.rst  Nisqually-CDEC verification plan and case format
.. ============================================================

=================================
Nisqually-CDEC verification
=================================

1. Approach
===========

A reference model of the block (model/) follows the specification and the
interface specification. It encodes, punctures, interleaves and adds noise
to make the equalizer streams of a case, and decodes them bit-exactly as the
block does to give the expected output stream. The self-checking top-level
testbench (tb/cdec_tb.sv) drives each case into the block, compares every
output word with the model's, checks the stream and register protocols, and
prints the throughput figures of the sustained workload.

Within a burst a writer may hold ``eqP_ready`` low only while its buffer is
full (interface specification, section 2.4). A ring write waits at most one
cycle for the other carrier or for a decode read (interface specification,
section 5), so the testbench fails a run in which ``eqP_ready`` stays low for
more than 4 cycles at a beat after the first of an open burst. The runs see
at most 1 cycle.

Queue order follows the deciding beats of the interface specification,
section 2.3. The bank scheduler takes each event between the cycle before its
deciding beat is accepted and 20 cycles after it (interface specification,
section 3.1), so a block decided more than 21 cycles after another must
leave after it. The close of a burst cut by a first beat is taken instead
within 20 cycles after the cutting beat is first shown, however long that
beat is then held for its slot or queue room. A block that such a close
queues or drops is therefore decided when the cutting beat is first shown,
and the model closes the cut burst in that cycle. The expected output names
the deciding beat of each block and the moment that counts (section 3.2).
The testbench notes the cycle in which the first beat of every burst record
is first shown outside a core reset, and the cycles in which its first and
last beats are accepted. A block that leaves before its deciding beat is
shown or accepted, or after a block decided more than 21 cycles later, fails
the run.

2. Bench runs
=============

The bench has the runs below, each selected by a plusarg. Together they take
less than 40 s.

=================  ==============================================================
Run                Content
=================  ==============================================================
workload           sustained two-carrier workload, prints the latency figures
schemes            every scheme CS-1 to CS-4 and MCS-1 to MCS-9, every puncturing,
                   both carriers on one ring bank at full beat rate, every
                   context on both carriers
ir                 IR combine and replace, mixed schemes in one MCS-9 radio block,
                   blocks of both carriers queued back to back on one IR slot
noise              noisy blocks that the code corrects, blocks whose CRC fails,
                   a warm-up start in each pair of every group of four states
drops              missing, repeated and wrong-carrier bursts, length errors, a
                   context moved to the other carrier inside a radio block, a
                   lost burst 2 of one context ahead of another context's burst 3
                   on the same landing slot
backpressure       ``dec_ready`` and ``eqP_valid`` held low at random
core_reset         ``rst_n`` in mid-traffic at several phases, register accesses
reg_reset          one-cycle ``reg_rst_n`` pulses in each phase of an access
registers          register map, counters and flags
ack_reset          three-cycle ``rst_n`` pulses around the acknowledge of a register
                   read, at several phases of the two clocks, each followed at once
                   by a read of another register
cuts               a first beat right after a discarded or recorded burst without
                   ``eqP_last``, for a ring or landing slot that a queued block owns,
                   among them a burst 3 cut by such a beat while a block of
                   carrier 1 is decided
stalled_drops      ``dec_ready`` held low, one-beat bursts right after discarded
                   bursts without ``eqP_last`` that drop radio blocks while waiting
                   for their ring slots, a block of carrier 1 decided meanwhile
=================  ==============================================================

3. Case files
=============

3.1 Stimulus
------------

A case NAME has a stimulus file tests/cases/NAME.stim.hex and an expected
output file tests/cases/NAME.expect.hex, both read by ``$readmemh`` as 32-bit
words, with ``//`` comments. The stimulus is a list of records, each a tag
word followed by its fields. Cycles count clk cycles from the first cycle
after the bench's initial reset.

==========  ============================================================================
Tag         Fields, one word each
==========  ============================================================================
0x10000000  burst on carrier 0: start, ctx, burst, cs, rlc, timeslot, beats B, B beat words
0x10000001  burst on carrier 1: as above
0x20000000  register write: start, address, data
0x30000000  register read: start, address, expected data, mask of the bits compared
0x40000000  core reset: start, length in clk cycles
0x40000001  register-port reset: start, length in reg_clk cycles
0x50000000  ``dec_ready`` held low: start, length in clk cycles
0xF0000000  end of the stimulus
==========  ============================================================================

A beat word holds the 24 soft bits in bits 23 to 0, ``eqP_first`` in bit 24
and ``eqP_last`` in bit 25. Each port (carrier 0, carrier 1, register port)
takes its records in file order, and starts a record at its start cycle or
when the port's previous record is done, whichever is later. A burst's beats
are presented back to back, unless the run inserts gaps. The timeslot field
groups the radio blocks for the timeslot figure, with 0xFFFFFFFF for none.
Resets are applied by a fourth process at their start cycles, and holds of
``dec_ready`` by a fifth.

3.2 Expected output
-------------------

The expected output is a list of pairs of words, a tag and the data word.
The tag holds ``dec_first`` in bit 0, ``dec_last`` in bit 1 and the number of
the block in bits 31 to 16. A tag of 0xEEEEEEEE (with a zero data word)
marks a core reset: the blocks listed before it may be cut by the reset, so
the bench accepts any whole blocks of them in order, followed by at most one
cut block, and then expects exactly the blocks listed after the marker. A tag
of 0xFFFFFFFF ends the list.

The tag of a header word also names the beat that decides the block, in the
bits below. These bits are zero in every other tag.

=========  ==============================================================
Tag bits   Deciding beat
=========  ==============================================================
15         carrier
14:13      first beat as accepted (0), first beat as first shown (1),
           last beat as accepted (2)
12:2       number of the burst among the carrier's burst records, from 0
=========  ==============================================================

3.3 Generation
--------------

The case files are generated by model/make_cases.py from fixed seeds and are
committed with it. ``make cases`` writes them again, and CI checks that they
are unchanged. The model runs each case under three timing profiles and
keeps it only if the output comes out alike. While ``dec_ready`` is held
low, the profiles let the units behind the block queue take in 2, 4 or 6
blocks.

4. Known limits
===============

The limits of the bench below are known and not yet removed.

- The testbench stops at its first failure, so a block that the design
  sends out of queue order is mostly reported as a word mismatch, and the
  order check fires on its own only where the words come in order but the
  deciding beats do not.
- A tag names the first beat of a burst record as shown. A stimulus with a
  first-flagged beat inside a record cannot be tagged, and the generator
  makes none.
- The bound of 4 cycles on a wait inside a burst is the bench's own, since
  the interface specification gives the buffer-full time no number.
- ``stalled_drops`` relies on the units behind the block queue taking in 2
  to 6 blocks while ``dec_ready`` is low, the range of the model's profiles.
- The workload run lets the two carriers queue blocks in one cycle, which
  relies on carrier 0 going first. Every other run keeps them 22 cycles
  apart.
- Three mutants survive, in ``words_held`` of the depuncture stream, in the
  reset of the check unit's ``block`` and in ``streams_ok`` of the
  depuncture unit. Each changes only timing or nothing at the ports.
