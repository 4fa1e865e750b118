.. ============================================================
.. specification.rst  Nisqually-CDEC block specification
.. ============================================================

===============================
Nisqually-CDEC specification
===============================

1. Overview
===========

Nisqually-CDEC is the channel decoder of a two-carrier GSM/EDGE base-station
baseband chip. It takes soft values from two equalizers, deinterleaves them
into burst rings, depunctures and combines incremental-redundancy (IR)
retransmissions, decodes the convolutional codes with one shared radix-4
Viterbi unit, checks the CRC and sends each block's bits with its result to
the link controller. It covers the data parts of GPRS CS-1 to CS-4 and EGPRS
MCS-1 to MCS-9. Headers, USF and stealing flags are decoded upstream and
arrive as tags with the soft values.

The block is built in sky130 (sky130_fd_sc_hd and the kit's dual-port SRAM
macros) as one flat level with about 36,000 standard cells and ten SRAM
macros. The core clock is 78 MHz, six times the 13 MHz GSM reference. Ports,
registers and the output format are specified in the interface
specification. This document gives the function, the algorithms to the bit,
the clocking, the floorplan and the derivation of the main sizes.

1.1 Units
---------

Data flows from west to east through the units below.

=======================  ==================  ===========================================================
Unit                     Instance            Function
=======================  ==================  ===========================================================
Burst writer (two)       u_writer0, 1        skid buffer, packs 8-value beats into 10-value ring words
Bank scheduler           u_scheduler         port 0 of the six 512x32 banks, burst records, block queue
Depuncture unit          u_depuncture        mother-code walk, ring reads, IR combining and write-back
Viterbi unit             u_viterbi           branch metrics, ACS array, traceback, bit reversal
Check unit               u_check             CRC, header and status words, output buffer
Register port            u_regport           reg_clk handshake, context table, IR flags, counters
Ring banks               u_ring0 to 3        sky130_sram_2kbyte_1rw1r_32x512_8, port 0
IR banks                 u_ir0, 1            sky130_sram_2kbyte_1rw1r_32x512_8, port 0
Decision banks           u_dec0 to 3         sky130_sram_1kbyte_1rw1r_32x256_8, both ports
=======================  ==================  ===========================================================

1.2 Normal operation
--------------------

A burst arrives on one carrier and is written into its context's ring slot.
The fourth burst of a radio block goes to the carrier's landing slot. A
radio block holds one RLC block (two for MCS-7 to MCS-9), and the burst that
completes an RLC block brings its descriptor: the fourth burst, or the second
for the first RLC block of MCS-8 and MCS-9. The bank scheduler keeps a record
of the bursts written for each context and queues each RLC block once its
bursts are complete. The depuncture unit takes queued blocks in order and
produces, for each radix-4 step, the mother-code values of two trellis steps,
reading the transmitted ones from the rings. On a context with IR enabled it
adds the values held in the descriptor's IR slot (combine) or starts the slot
afresh (replace), and writes the result back. The Viterbi unit decodes the
64-state code (MCS) or the 16-state code (CS-1 to CS-3) on the same array,
and CS-4 bypasses it. The check unit sends a header word, the data words and
a status word with the CRC result for each block.

2. Coding schemes
=================

2.1 Block sizes
---------------

Block sizes and codes follow 3GPP TS 45.003 (data parts of the GPRS and
EGPRS packet data channels). For each RLC block, K is the number of data
bits delivered (bits ahead of the CRC), L the CRC length, n the coded bits
including the tail, M the mother-codeword length, T the transmitted values
of one RLC block, N the radix-4 steps of the decoder and V the values that
one burst carries. The coding-scheme code is the value of ``eqP_cs``.

======  ====  ====  ===  ====  ====  =====  ====  ===  ===  =======
Scheme  Code  K     L    Tail  n     M      T     N    V    Blocks
======  ====  ====  ===  ====  ====  =====  ====  ===  ===  =======
CS-1    0     184   40   4     228   456    456   115  114  1
CS-2    1     274   16   4     294   588    456   148  114  1
CS-3    2     318   16   4     338   676    456   170  114  1
CS-4    3     440   16   0     456   456    456   228  114  1
MCS-1   4     178   12   6     196   588    372   98   93   1
MCS-2   5     226   12   6     244   732    372   122  93   1
MCS-3   6     298   12   6     316   948    372   158  93   1
MCS-4   7     354   12   6     372   1116   372   186  93   1
MCS-5   8     450   12   6     468   1404   1248  234  312  1
MCS-6   9     594   12   6     612   1836   1248  306  312  1
MCS-7   10    450   12   6     468   1404   612   234  306  2
MCS-8   11    546   12   6     564   1692   612   282  306  2
MCS-9   12    594   12   6     612   1836   612   306  306  2
======  ====  ====  ===  ====  ====  =====  ====  ===  ===  =======

Codes 13 to 15 are not schemes. For CS-2 to CS-4 the data bits include the
precoded USF bits as they are coded, and they are delivered as they are.
For CS-1 to CS-3, N counts one extra radix-4 step (section 3.3). For CS-4,
which has no convolutional code, N counts steps of two values.

2.2 Convolutional codes
-----------------------

The input bits of one RLC block are b(0) to b(n-1): the K data bits, the L
CRC bits and the tail of zeros. Each coded value is the exclusive OR of the
input bits that a generator selects, with b(t) = 0 for t < 0.

======  ======================================  ===================
Code    Generators                              Mother order
======  ======================================  ===================
MCS     G4 = 1 + D2 + D3 + D5 + D6              C(3t) = G4
        G7 = 1 + D + D2 + D3 + D6               C(3t+1) = G7
        G5 = 1 + D + D4 + D6                    C(3t+2) = G5
CS      G0 = 1 + D3 + D4                        C(2t) = G0
        G1 = 1 + D + D3 + D4                    C(2t+1) = G1
======  ======================================  ===================

A term D^i selects b(t-i). The mother codeword is C(0) to C(M-1).

2.3 CRC
-------

Each scheme carries one parity field over its K data bits.

==========  ====  ==============================================================
Schemes     L     Generator
==========  ====  ==============================================================
CS-1        40    (D23 + 1)(D17 + D3 + 1) = D40 + D26 + D23 + D17 + D3 + 1
CS-2 to 4   16    D16 + D12 + D5 + 1
MCS-1 to 9  12    D12 + D11 + D10 + D8 + D5 + D4 + 1
==========  ====  ==============================================================

The data bits form a polynomial with b(0) as the highest power. The parity
bits are the ones' complement of the remainder of that polynomial times D^L,
divided by the generator. b(K) is the coefficient of D^(L-1) and b(K+L-1)
that of D^0. In register form, a shift register r of L bits starts at zero
and takes each data bit x in order as follows, where g is the generator
without its D^L term.

.. code-block:: text

   feedback = x xor r[L-1]
   r        = (r << 1) xor (feedback ? g : 0)
   b(K+j)   = not r[L-1-j]        for j = 0 .. L-1, after the last data bit

A block passes when the L decoded parity bits equal the parity computed from
its K decoded data bits.

2.4 Puncturing
--------------

Puncturing keeps T of the M mother values of an RLC block, spread evenly by
a residue rule. Mother value j is transmitted when

.. code-block:: text

   (j * T + o) mod M  >=  M - T

where o is the scheme's offset. CS-1 and CS-4 keep every value. For CS-2 and
CS-3, o = 0. An MCS has P puncturing schemes (P1 to PP), and puncturing
scheme p (0 for P1) has o = floor(p * M / P).

======================  ======================
Schemes                 Puncturing schemes P
======================  ======================
MCS-1, 2, 5, 6          2 (P1, P2)
MCS-3, 4, 7, 8, 9       3 (P1, P2, P3)
======================  ======================

A descriptor that names a puncturing scheme the MCS does not have is taken
as P1. The puncturing schemes of one MCS together transmit every mother
value at least once, so an IR slot that has combined all of them holds the
whole mother codeword. The residue rule and its offsets are this
specification's, in place of the tables of TS 45.003.

The transmitted values of an RLC block are numbered k = 0 to T-1 in mother
order.

2.5 Interleaving and burst mapping
----------------------------------

Consecutive transmitted values of an RLC block lie in different bursts. For
every scheme but MCS-8 and MCS-9, each RLC block is spread over all four
bursts of its radio block, and transmitted value k of RLC block r (0 or 1)
goes to

.. code-block:: text

   burst     = k mod 4
   position  = r * T/4 + floor(k / 4)

within the burst's V values. For MCS-8 and MCS-9, RLC block r lies in bursts
2r and 2r+1 alone, and transmitted value k goes to

.. code-block:: text

   burst     = 2r + (k mod 2)
   position  = floor(k / 2)

so that each burst carries T/2 = V = 306 values of one RLC block. This is the
placement of 3GPP TS 45.003 (Channel coding), sections 5.1.12 and 5.1.13,
which puts the first RLC block in bursts 0 and 1 and the second in bursts 2
and 3. The order of the values within a burst is this specification's for
every scheme, like the residue rule of section 2.4.

2.6 Soft values
---------------

A soft value from an equalizer is a 3-bit two's-complement number (-4 to +3).
A positive value favours a coded 0 and a negative one a coded 1. Zero carries
no information, and punctured positions are filled with zero. Values inside
the decoder are 4-bit two's complement (-8 to +7). A ring value enters the
decoder sign-extended. An IR sum saturates at -8 and +7. Eight soft levels
lose about 0.2 dB against unquantized values ("Development of Coders/Decoders
on the Broad Band Mobile Access Communication System (CSMA) Standard",
section 3.1).

3. Decoder
==========

3.1 Depuncture and IR combining
-------------------------------

The depuncture unit walks the mother codeword of each RLC block in order,
one radix-4 step at a time. Step s carries the mother values of input bits
2s and 2s+1.

==========  =================================================  =========
Code        Values of step s                                   Per step
==========  =================================================  =========
MCS         C(6s) to C(6s+5)                                   6
CS-1 to 3   C(4s) to C(4s+3), and four zeros for s = n/2       4
CS-4        C(2s), C(2s+1)                                     2
==========  =================================================  =========

A transmitted value is read from its ring slot (section 4.2), and a punctured
one is zero. An RLC block's slots are released once the last word of each of
its bursts has been read (interface specification, section 2.4). On a
context with IR enabled, an MCS block uses the IR slot that its descriptor
names. Every mother value j from 0 to M-1 then becomes

.. code-block:: text

   combine, slot holding:   u(j) = saturate(value(j) + IR(j))
   otherwise:               u(j) = value(j)
   IR(j) = u(j)

and u(j) goes to the Viterbi unit. CS blocks never use IR. Each IR slot has a
flag, empty or holding. The flag is sampled when the block starts. A combine
into an empty slot acts as a replace, which the status word shows. The slot
is then holding. A CRC pass of a block that used the slot makes it empty,
and a CRC failure leaves it holding. A block whose IR slot is in use by an
earlier block that has no CRC result yet waits at the depuncture unit until
that result is known, so the flag updates of successive blocks on one slot
are taken in order. The IR memory is not cleared by a reset. Its content is
defined once a replace has written the positions that a combine reads.

3.2 Branch metrics
------------------

The cost of a value u against an expected coded bit c is zero when the
value's hard decision (1 when u < 0) equals c, and ``|u|`` (0 to 8) otherwise.
The branch metric of a radix-4 branch is the sum of the costs of its step's
values against the branch's coded bits, at most 48 for MCS and 32 for CS.
For the extra CS step every cost is zero.

3.3 Trellis and add-compare-select
----------------------------------

Both codes run on one 64-state trellis. The state before input bit t is

.. code-block:: text

   S = { b(t-1), b(t-2), b(t-3), b(t-4), b(t-5), b(t-6) }      (S[5] = b(t-1))

so a radix-4 step from state S with inputs b(2s), b(2s+1) leads to
S'' = { b(2s+1), b(2s), S[5:2] }. The four predecessors of S'' are
{ S''[3:0], p } for p = 0 to 3, and p is the decision of the survivor. The
16-state code ignores S[1:0], so the array decodes it with the CS generators
and gives the maximum-likelihood path of that code. The extra CS step feeds
two zero input bits with erased values, so that every CS block ends in state
0 like an MCS block.

Path metrics are 10-bit and wrap modulo 1024. At the start of every block
state 0 has metric 0 and every other state 256. In each step, state S'' takes
the four candidates

.. code-block:: text

   m(p) = ( PM({S''[3:0], p}) + BM(branch from {S''[3:0], p} to S'') ) mod 1024

and keeps the lowest p whose candidate is not greater than any other. A is
greater than B when (A - B) mod 1024 lies between 1 and 511. The decision p
of every state is stored (section 4.3). The spread of the metrics never
reaches 512: it is at most 256 + 3 x 48 = 400 in the first three steps and at
most 3 x 48 = 144 after them, since every state is reached from every other
in three steps. A model that keeps metrics as unbounded integers and takes
the lowest index among the minimum candidates therefore gives the same
decisions. From the fourth step on, every survivor starts in state 0.

With STATES_PER_CYCLE = 64 the array computes all 64 states in one cycle.
With 32 it takes two cycles a step, states 0 to 31 first.

3.4 Traceback
-------------

The words of decisions of one block are numbered 0 to N-1 by step. The
traceback works backwards through the block in segments with a fixed length
of D = 96 words and a warm-up of W = 24 words (48 trellis steps, which
suffices per "Development of Coders/Decoders on the Broad Band Mobile Access
Communication System (CSMA) Standard", section 3.2).

.. code-block:: text

   m = floor((N - W) / D)     if N >= D + W, else 0
   segment i < m:  words i*D .. (i+1)*D - 1,  warm-up from word (i+1)*D + W - 1
   segment m:      words m*D .. N-1,          no warm-up, from word N-1

A segment i < m starts in the best state after step (i+1)*D + W - 1, the
state with the lowest path metric (the lowest-numbered among equal metrics,
compared as in section 3.3), and first passes the W warm-up words
(i+1)*D + W - 1 down to (i+1)*D without output. The last segment starts in
the known final state 0 at word N-1. A start in a fixed state would not do:
at the rates of MCS-3, MCS-4, MCS-8 and MCS-9 the survivors of a high-rate
code do not merge within the warm-up, and such a traceback failed the CRC of
noiseless blocks in the reference model. At each word
s it takes the state S'' after step s, gives b(2s+1) = S''[5] and
b(2s) = S''[4], and moves to state { S''[3:0], d(s, S'') }, where d is the
stored decision. The segments are traced in order i = 0 to m, so a block of
N words costs N + m*W reads. The last segment holds at most D + W - 1 = 119
words.

The bits of each segment come out last first. A reversal buffer returns
them in order, and the Viterbi unit passes the block's 2N bits in order to
the check unit, 32 a cycle, and the check unit uses the first K + L. The CRC
is computed 32 bits a cycle over the data bits preceded by 32 - (K mod 32)
zeros (none when K is a multiple of 32), which leaves the parity unchanged,
since the register starts at zero. For CS-4 the Viterbi unit passes
the hard decisions of the values in order instead.

3.5 Output
----------

The check unit sends, for each block in queue order, a header word, the
ceil(K/32) data words and a status word. For a radio block dropped before
decoding it sends the header and status words alone. The formats are in the
interface specification.

4. Memories
===========

4.1 Macros
----------

All ten macros are the kit's dual-port macros. Every SRAM input comes from a
register in the macro's wrapper, and every SRAM output is captured in the
wrapper at the first rising edge after the read. The macros give read data
after the falling edge, so the capture path has half a cycle.

==============  ==================================  ========================  ==============
Instances       Macro                               Use                       Fill
==============  ==================================  ========================  ==============
u_ring0 to 3    sky130_sram_2kbyte_1rw1r_32x512_8   burst rings, port 0       448 of 512
u_ir0, u_ir1    sky130_sram_2kbyte_1rw1r_32x512_8   IR soft values, port 0    460 of 512
u_dec0 to 3     sky130_sram_1kbyte_1rw1r_32x256_8   decisions, both ports     256 of 256
==============  ==================================  ========================  ==============

4.2 Rings
---------

A ring word holds ten consecutive 3-bit values of one burst, value f of the
word in bits 3f+2 to 3f, and bits 31 and 30 are zero. A slot of 32 words
holds one burst (320 values against at most 312). Burst b of context c (0 to
15) on carrier P is placed as follows.

============  =====================  ======================
Burst         Bank                   Slot in the bank
============  =====================  ======================
0, 1, 2       (c + b) mod 4          4b + floor(c / 4)
3             (c + 3) mod 4          12 + P (landing slot)
============  =====================  ======================

Value position q of the burst lies at word address 32 x slot + floor(q / 10),
field q mod 10. A radio block's four bursts thus lie in four different banks.
Any four consecutive transmitted values of an RLC block come from four
different banks, except for MCS-8 and MCS-9, whose consecutive values
alternate between the two banks of the block's two bursts. One radix-4 step
therefore takes at most two values from a bank, since no step of MCS-8 or
MCS-9 transmits more than three. Each bank holds 12 ring slots and 2 landing
slots.

4.3 Decision banks
------------------

The four decision banks form one circular buffer of 256 words of 128 bits.
Bank j holds the decisions of states 16j to 16j+15, state S in bits
2(S mod 16)+1 and 2(S mod 16). The ACS array writes one word a step through
port 0 (two halves of two banks each at 32 states per cycle). The traceback
reads through port 1. The words of successive blocks follow each other in
the buffer.

The ACS array also finds the best state of each step that starts a
warm-up, in a pipeline of its own off the path-metric loop, and passes it
to the traceback in order. Its comparisons may use the metrics modulo 512,
which gives the same order, since the metrics of one step lie within 144 of
each other from the fourth step on. A block's first step waits one cycle
behind the previous block's last step if that step starts a warm-up
(N = 120, 216 or 312, which no scheme has).

The ACS array stalls rather than overwrite a word that the traceback still
needs. It may write the word with running index w only while w is less than
the index of the first word of the oldest segment not yet traced, plus 256.
Two segments with their warm-ups take 2 x (D + W) = 240 words, which is why D
is at most 104.

4.4 IR banks
------------

An IR word holds eight 4-bit values, mother value 8w+i of word w in bits
4i+3 to 4i. A slot holds 230 words (1,840 values against at most 1,836).
Word w of slot s lies in bank w mod 2 (u_ir0 for even words) at address
115s + floor(w / 2). Each IR update is a read followed by a write of the same
word, 0.75 words a radix-4 step spread over both banks.

5. Throughput and latency
=========================

5.1 Definitions
---------------

The latency of a block counts clk cycles from the cycle in which the last
beat of the block's own last burst is accepted to the cycle in which its
status word is accepted (``dec_valid`` and ``dec_ready`` high with
``dec_last``). The own last burst is burst 1 for the first RLC block of
MCS-8 and MCS-9 and burst 3 for every other block. A block is without
contention when the decoder is idle and no block is queued ahead of it as
that beat is accepted, and bursts arrive on at most one carrier while it is
decoded. The second RLC block of MCS-7 is never without
contention. The latency of a timeslot counts from the last of the beats in
the timeslot that complete RLC blocks, on either carrier, to the status word
of the last of those blocks.

============================  =========  ===========  ============
Figure                        Bound 64   Bound 32     Measured by
============================  =========  ===========  ============
block_latency_cycles          600        800          workload run
timeslot_latency_cycles       1,800      3,000        workload run
============================  =========  ===========  ============

5.2 Budget
----------

The block is built with STATES_PER_CYCLE = 32, the value whose first
synthesis came nearest 36,000 cells (section 10), so the bounds of 800 and
3,000 cycles apply. The budget below is for a 612-step (306-word) block
without contention at both values.

==================================================  ======  ======
Step                                                64      32
==================================================  ======  ======
Writer flush, queue and decode start                20      20
ACS recursion, one radix-4 step                     306     612
Traceback after the last step (m = 2, last 114)     168     130
Check unit, last chunk to status word               3       3
Total                                               497     765
Bound                                               600     800
==================================================  ======  ======

At 64 states per cycle the traceback starts once word D + W - 1 = 119 is
written, 120 cycles after the first step, and then reads N + m*W = 354 words
without a gap, so it ends 474 cycles after the first step and 168 after the
last. At one read a cycle it limits throughput there. At 32 states per cycle
the ACS array takes two cycles a word and the traceback keeps up, so only
the last segment (114 reads) with the branch-metric and read pipelines (16
cycles) follows the last step. Since the first RLC block of MCS-8 and MCS-9
ends with burst 1, a timeslot completes at most two 612-step blocks or four
468-step blocks (MCS-7) when no earlier block is still queued. Four MCS-7
blocks leave after about 20 + 4 x 468 + 130 + 3 = 2,025 cycles, against
3,000. The workload run measures 761 and 2,032 cycles (runs/bench.rst, run
B03). The depuncture unit reads the words of each burst in order and keeps
a window of two words for each bank, so that ring reads limit no scheme
while at most one carrier writes the rings, MCS-5 and MCS-6 with their 1,248
values included.

6. Clocks, resets and test
==========================

6.1 Clocks
----------

==========  ========  ==========  ==========================================
Clock       Period    Mode        Logic
==========  ========  ==========  ==========================================
clk         12.82 ns  func        every unit but the register port's own side
reg_clk     25.0 ns   func        register-port handshake and holding registers
both        40 ns     shift       one tester clock on both pins
==========  ========  ==========  ==========================================

``reg_clk`` is asynchronous to ``clk``. Each register request crosses to clk
by a four-phase handshake. The register side holds the request fields
(write enable, address, write data) stable while its request is high, so the
core reads them as a qualified crossing behind the synchronized request. The
core returns the acknowledge with its read data held in a register, and the
register side captures that data behind the synchronized acknowledge, and
lowers its request in the same cycle. Each
crossing has a two-stage synchronizer, and every path between the domains is
bounded to 12 ns by a maximum-delay constraint.

Clock gates (sky130_fd_sc_hd__sdlclkp_4 behind a wrapper) stop each unit's
registers while it is idle, the ACS array above all. Their test enable is
``scan_en``, so the gates pass the clock in shift mode.

Each clock has one tree from a root buffer beside its pin. The branches
behind clock gates are balanced against the free branch, and the SRAM clock
pins hang on leaves of the free branch beside them, so that each macro is
clocked with the registers of its wrapper. The unused port 1 of the ring
and IR banks is deselected, and its clock pin hangs on the leaf nearest
that pin, since a tied clock pin would leave a register pin of the macro
unclocked in timing analysis. At every corner each register,
latch and SRAM clock pin lies within 1.0 ns of its clock's mean arrival,
and no arrival exceeds 8.0 ns. The port budgets count from that mean, so
the insertion delay moves them but costs no slack.

6.2 Resets
----------

Each raw reset reaches only a two-stage synchronizer in its own domain, which
asserts and releases the domain's internal reset on that domain's clock
edges. The clock must run for three cycles of a reset. Both clocks must run
during the power-up reset, because a register side that has not been reset
can hold a request of random content, which the core performs. The holding
registers of the crossing (request fields and read data) have no reset.

After every access, and after a register-port reset, the register side
passes no new request to the core until its own request is low and the
synchronized acknowledge has then been low for four consecutive reg_clk
cycles. This guard keeps a late acknowledge of the old request from
completing the next one. The core may still catch a falling request high at
a clk edge up to 12 ns after it falls. It then raises an acknowledge two clk
cycles later and drops it one cycle after that, so the acknowledge ends at
most 51 ns after the request fell. With 12 ns back, the register side's first
synchronizer stage catches it no later than the second reg_clk edge after
the request fell, and the guard sees it at the fourth. Four cycles leave one
reg_clk cycle of margin. The guard holds for a clk period of at most
12.82 ns and a reg_clk period of at least 25.0 ns.

A core reset alone (``rst_n`` low, ``reg_rst_n`` high) does the following.

- ``eq0_ready``, ``eq1_ready`` and ``dec_valid`` are low from the edge at
  which the internal reset asserts, and no beat is taken while it lasts.
- Every burst record, queued block and block in flight is lost. A block cut
  by the reset never gets its status word, and the next block after the
  reset starts with ``dec_first``.
- The context table, the IR flags (all empty) and the counters are cleared.
  The IR memory keeps its content.
- A request that the core acknowledged before its reset can complete while
  the reset lasts, and a write among them is cleared by the reset. Every
  other request waits without ``reg_ack`` until the core is out of reset and
  then completes. If the request is still high when the core
  leaves reset, the core performs the access again, even one that it had
  acknowledged before the reset and whose acknowledge the register side has
  caught. The access completes with the read data of the first acknowledge
  that the register side catches, and the guard after the access absorbs
  the other. A write done twice in this way is done once after the reset.

A register-port reset alone (``reg_rst_n`` low, ``rst_n`` high) does the
following.

- ``reg_ack`` is low from the edge at which the reset asserts and stays low
  while it lasts. The request in progress is abandoned by the register side.
- The core completes an access whose request it had already caught, with the
  request fields as they were held, and drops one it had not caught.
- After the release, the guard applies as after an access, so that an
  acknowledge of the abandoned access never completes a new request. A
  request that the master still holds after the release is taken as a new
  access once the guard has passed.

6.3 Scan
--------

In shift mode ``scan_en`` and ``scan_mode`` are 1. ``scan_mode`` bypasses the
reset synchronizers, so the internal resets follow the raw reset pins. There
are eight chains, balanced within 10%, each in one clock domain or crossing
it through a lockup latch. No chain ends on a synchronizer's first stage.
Until scan insertion the RTL drives ``scan_out`` low.

The tester drives ``clk`` and ``reg_clk`` from one clock with a period of
40 ns, high for the first 20 ns, whose edges reach both pins together. Each
lockup latch (sky130_fd_sc_hd__dlxtn_1) is clocked by the launching flop's
clock and is open while that clock is low. It holds each bit past the
capturing domain's rising edge for any skew between the two trees of less
than half the period. Shift-mode timing treats the two clocks as one.

While ``scan_en`` is 1, every scan flop loads SCD and every clock gate
passes the clock, so the D and DE pins of the flops and the GATE pins of
the clock gates are not captured. Their hold is not checked in shift mode,
because the kit's Liberty puts no condition on these checks and case
analysis alone leaves them in. Every other shift-mode path is checked with
the two clocks as one, including each hop into SCD, the lockup latches and
the scan ports.

7. Floorplan
============

7.1 Outline
-----------

The die is a 1.3:1 rectangle with a square keep-out, a sixth of the die's
width, at the northeast corner for the chip's fuse bank. The keep-out holds
no cell, wire or supply strap. The outline was fixed at RTL freeze from 46%
utilization, counted as standard cells, taps and macros over the core less
the keep-out, on a placed database with the frozen RTL's cell count (run
P05).

==============================  ======================
Item                            Value
==============================  ======================
Die                             2,962.00 x 2,278.46 um
Core, 10 um inside the die      2,942.00 x 2,258.46 um
Keep-out                        493.7 um square
Core less the keep-out          6.410 mm2
Standard cells after scan       0.412 mm2
Taps                            0.065 mm2
Macros                          2.470 mm2
Utilization                     46.0%
==============================  ======================

The die's width sets the rest. It follows from the placed cell area of the
trial netlist (0.409 mm2 at 46.7% on a 2,940 um die, run P04), scaled to the
frozen cell count and solved for 46%, with taps in proportion to the rows.

7.2 Macro rows
--------------

The macros stand in three rows, so that each single-port bank faces its
logic and the decision banks have logic on both faces.

======================================  =========================  =======================
Row                                     Macros, west to east       Faces
======================================  =========================  =======================
North, against the north edge           u_ring0, u_ring1, u_ir0    port 0 south
Middle, east part, 60 um from the edge  u_dec0 to u_dec3           port 0 south, 1 north
South, against the south edge (MX)      u_ring2, u_ring3, u_ir1    port 0 north
======================================  =========================  =======================

Every macro face that carries pins has a routing channel of at least 60 um,
including the die edge beside the westmost macros and the east end of the
middle row. Each row's top edge lies about 0.8 um above a multiple of 6.9 um,
with a placement blockage over any sliver row left beneath. The burst writers
and the scheduler's arbiter lie in the west region, free of macros over the
full height between the north and south rows. The traceback and check unit
lie in the upper band, the check unit at the east edge beside its pins. The
register port lies in the southeast beside the south pins, which stand east
of the south row.

7.3 Lower band and ACS region
-----------------------------

The depuncture unit, the branch metrics and the ACS array lie in the lower
band, between the south row and the decision banks. The branch metrics and
the array share one exclusive placement region of 1,400 x 321 um
(0.449 mm2), centred under the middle row, with a 60 um channel to the pin
faces above and below it. The region holds the 30,877 cells of the two units
(run P11) at about 41% density.

Each path metric feeds the units of four successors spread over the state
range, and the branch metrics feed every unit. The first layout's global
routes (run G18) show 641 wires across the region's vertical midline, 507
of them of the array and branch metrics, against 944 horizontal tracks on
met1 and met3 after the layer adjustments, and the router left 8 to 9% of
them free. The horizontal midline, 1,400 um long, had 3,348 vertical tracks
for 1,927 wires. The region held 447 of the 718 overflow entries at the
fifth congestion iteration, and zero overflow was reached by detours out of
it, down to the die's south edge, which cost the worst slew and setup paths
(runs G18, S01).

Two taller regions of the same area were placed and routed globally, with
the middle row moved north to give the lower band the height:

===============================  ============  ============  ============
Item                             First layout  Candidate F1  Candidate F2
===============================  ============  ============  ============
Lower band (south row to u_dec)  444.3 um      644.4 um      554.7 um
Upper band (u_dec to north row)  452.9 um      252.8 um      342.5 um
ACS region                       1,400 x 321   856.5 x 522   1,034 x 433
Horizontal tracks across it      944           1,535         1,272
Vertical tracks across it        3,348         2,047         2,471
Overflow, iteration 5            831           5,033         4,472
Overflow, iteration 10           166           2,482         2,655
===============================  ============  ============  ============

Track counts are those of met1 to met4 after the layer adjustments. The
overflow figures are the global router's, with the trunk rules taken off in
all three (runs G18, G21 and G22). Both candidates overflowed in the region
in both directions, in the channel above it, and at the gaps of the middle
row, which the north row's traffic to the lower band then crosses. A
squarer region of the same area thus trades horizontal for vertical
shortage, and the region's wiring needs more area, not another shape. The
floorplan stays as in the first layout until a candidate passes global
routing. The next candidates enlarge the region, group the units by
quadrant so that fewer path metrics cross each midline, and place the
depuncture unit west of the region.

Two other arrangements were weighed. The decision banks as a 2 x 2 group,
one pair over and one pair under a region that their port-0 faces share,
stack to 1,437 um (two bank heights, a 522 um region and two channels)
where 1,175 um lie between the channels of the north and south rows, so the
group does not fit without moving those rows. The IR banks beside the ring
banks would shorten the depuncture unit's reach to the IR banks but not to
the ring banks, since every step reads all four ring banks.

7.4 Pins
--------

==========================  =======================================  =====
Edge                        Ports                                    Pins
==========================  =======================================  =====
West                        eq0_*, eq1_*                             96
East, below the keep-out    dec_*                                    36
South                       reg_*, clk, rst_n, scan_*                97
==========================  =======================================  =====

7.5 Power grid
--------------

The grid has met1 rails, met4 straps over the standard-cell areas and met5
straps over the whole core, which reach the macros' met4 supply pins by
via4. The block is fed at the ends of its met5 straps on the west and east
edges, which are its supply pins. Signals use met1 to met4. The estimated
power at the typical corner is 82 mW for the macros (9 mW per 512x32 and
7 mW per 256x32) and 50 to 80 mW of logic, about 80 mA a rail. The straps
are sized for 3% (54 mV) of static drop, with one-sided feed for the straps
that the keep-out cuts.

8. Timing budget of the ACS loop
================================

The path-metric recursion cannot be pipelined, and each path metric feeds
four successors across the array. Its budget at ss, 1.60 V, 100 C assumes a
carry-lookahead add and six comparisons in parallel.

=====================================================  =====
Part                                                   ns
=====================================================  =====
Period                                                 12.82
Setup uncertainty                                      0.40
Scan flop clock-to-output and setup (sdfxtp_1)         1.20
Path-metric fan-out across the array (800 um)          1.30
10-bit add                                             2.50
Compare (six in parallel) and select                   3.80
4:1 multiplexer                                        1.20
5% derate on 10.0 ns of data path                      0.50
Margin                                                 1.92
=====================================================  =====

The region that holds the array is 1,400 x 321 um (section 7.3), and a path
metric crosses at most its half-perimeter, 1,721 um, to reach a successor,
against the 800 um of the table. At the table's 1.30 ns for 800 um of
buffered wire, that costs 1.50 ns more, derated 1.57 ns, and 0.35 ns of the
margin is left. The figure is conservative for drivers of buf_4 and larger
(design review, DR-21). The placed database met the period on all paths (run
P08, +0.08 ns). The first routed database, without repair after global
routing, gave -3.82 ns at ss inside the array in the whole sign-off run S01,
on the best-state search (``level2_metric[113]`` to ``level4_metric[31]`` of
``u_viterbi/u_acs``), with 752 pins of the array over the 1.5 ns slew limit.
The base flow now repairs slew, setup and hold on the global routes.

Every other path starts and ends at registers with a full cycle, but for
the SRAM capture registers, which take half a cycle from the macro's read
data (about 0.6 ns of access time including the 10% derate on the macro's
typical-only view). The SRAM Liberty's 0.04 ns slew limit on address and
mask pins is met by no cell at ss. The flow therefore reads a run-time copy
of the views that sets 0.10 ns on those pins instead, since OpenSTA takes no
pin in set_max_transition; sign-off reads the kit's view and lists those
pins as macro pins, held to the SDC's limit. Each pin is driven by its
wrapper's request register beside the macro.

9. Unit interfaces
==================

9.1 Streams between units
-------------------------

Every stream between units is a valid/ready stream that transfers in a cycle
in which both are high, and a source holds its payload while valid is high
and ready low. The streams below cross between the depuncture unit, the
Viterbi unit and the check unit. Field layouts of the records are in the
package cdec_pkg.

==========================  ======================  ==========================================================
Stream                      From, to                Payload
==========================  ======================  ==========================================================
step                        depuncture, Viterbi     step_values[23:0] (six 4-bit values, value i in bits
                                                    4i+3 to 4i, unused values zero), step_code[1:0]
                                                    (CODE_MCS, CODE_CS, CODE_BYPASS), step_first,
                                                    step_last (first and last step of a block)
descriptor                  depuncture, check       block_desc_t, one per RLC block or dropped radio block,
                                                    sent when the block starts in the depuncture unit
bits                        Viterbi, check          bits_data[31:0] (chunk j of the block: b(32j+i) in
                                                    bit i), bits_last (last chunk of the block, whose
                                                    bits beyond b(2N-1) are zero)
==========================  ======================  ==========================================================

For CS-4 each step carries two values, and the Viterbi unit passes their
hard decisions (1 for a negative value) as b(2s) and b(2s+1). A dropped radio
block has a descriptor and no steps. The check unit takes descriptors in
order and, for each one that is not dropped, takes the block's ceil(2N/32)
chunks. Chunks carry 32 bits so that the last segment of a block, whose bits
are known only when its traceback ends, leaves the reversal buffer in a few
cycles. Segment boundaries fall on multiples of 192 bits, so every chunk but
a block's last is full.

9.2 Signals to and from the register port
-----------------------------------------

================================  ======================  ==================================================
Signal                            From, to                Function
================================  ======================  ==================================================
ctx_enable[15:0]                  register port, all      enable bit of each context
ctx_carrier[15:0]                 register port, all      carrier bit of each context
ctx_ir_enable[15:0]               register port, all      IR enable bit of each context
ir_holding[3:0]                   register port, depunc.  holding flag of each IR slot
ir_set, ir_set_slot[1:0]          depuncture, reg. port   a block starts on an IR slot, making it holding
ir_result, ir_result_slot[1:0],   check, depuncture and   CRC result of a block that used IR, one cycle
ir_result_pass                    register port           pulse, pass clears the slot's flag
count_block, count_crc_fail,      check, register port    one-cycle pulses when a status word is accepted
count_radio_drop
burst_drop0, burst_drop1          writers, register port  one-cycle pulse when a burst is discarded
================================  ======================  ==================================================

9.3 Macro wrappers
------------------

Each macro sits in a wrapper (cdec_sram_512 or cdec_sram_256) that registers
every request and captures every read. A request presented with ``enable``
in cycle 0 reaches the macro at the end of cycle 1, and its read data stands
in ``read_data`` with ``read_valid`` high in cycle 3. A write is done in
cycle 2. The ring and IR banks use port 0 alone, and their wrapper ties
port 1 off. The decision banks are written through port 0 and read through
port 1.

9.4 Clock gates and resets
--------------------------

Each unit gates the clock of registers that hold still while the unit is
idle through its own cdec_clock_gate instances, whose test enable is
``scan_en``. The core units take the internal reset ``rst_n`` of the clk
domain as an asynchronous clear, which the reset synchronizer asserts and
releases on clk edges.

10. Size
========

STATES_PER_CYCLE is set at the first synthesis to the allowed value whose
standard-cell count is nearest the planned 36,000. With the flow's
hierarchical synthesis, 32 states per cycle give 50,180 cells and 64 give
70,199 (runs R09 and R10 of the run records), so the block uses 32. The
table gives the cells of each unit at 32 states per cycle against the
plan's estimates, which were made for 64.

==========================  =======  =======  =======
Unit                        Plan 64  Run R09  Run R12
==========================  =======  =======  =======
Burst writers, two          3,000    1,578    1,614
Bank scheduler              2,500    3,767    3,966
Depuncture unit             3,000    5,455    5,554
Viterbi unit                24,000   34,914   34,674
Check unit                  1,500    2,447    2,387
Register port               2,500    996      996
Wrappers and synchronizers  1,000    1,023    1,023
Total                       37,500   50,180   50,214
==========================  =======  =======  =======

Run R12 is the frozen RTL, with the MCS-8 and MCS-9 placement of section
2.5. The block is 39% above the planned count. Each of the 32 ACS units is
mapped on its own, at 629 cells against about 350 in the plan, since its
prefix adders and six modulo comparators are kept whole for the path-metric
loop. The best-state search of the traceback adds about 2,400 cells, and the
registered handshakes between the front-end units add about 1,000. No
function is left out or added to move the count.
