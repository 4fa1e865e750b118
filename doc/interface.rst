.. ============================================================
.. interface.rst  Nisqually-CDEC ports, registers and formats
.. ============================================================

==================================
Nisqually-CDEC interface
==================================

1. Ports
========

All ports but the register port's are synchronous to ``clk``. The register
port's are synchronous to ``reg_clk``. Every stream transfers a beat in a
cycle in which its valid and ready are both high. A source holds a beat and
its tags stable while valid is high and ready is low.

The ports are listed by interface, with P = 0 or 1 for the two carriers.

=================  ====  =====  =======  ====================================================
Port               Dir   Width  Clock    Function
=================  ====  =====  =======  ====================================================
eqP_valid          in    1      clk      beat valid
eqP_ready          out   1      clk      beat accepted
eqP_soft           in    24     clk      eight 3-bit soft values, value i in bits 3i+2 to 3i
eqP_first          in    1      clk      first beat of a burst
eqP_last           in    1      clk      last beat of a burst
eqP_ctx            in    4      clk      timeslot context
eqP_burst          in    2      clk      burst index in the radio block, 0 to 3
eqP_cs             in    4      clk      coding-scheme code (specification, section 2.1)
eqP_rlc            in    10     clk      RLC-block descriptors, block 0 in bits 4 to 0
dec_valid          out   1      clk      output word valid
dec_ready          in    1      clk      output word accepted
dec_data           out   32     clk      header, data or status word
dec_first          out   1      clk      header word of a block
dec_last           out   1      clk      status word of a block
reg_req            in    1      reg_clk  request, four-phase
reg_we             in    1      reg_clk  write (1) or read (0)
reg_addr           in    8      reg_clk  register address
reg_wdata          in    32     reg_clk  write data
reg_ack            out   1      reg_clk  acknowledge
reg_rdata          out   32     reg_clk  read data, valid while reg_ack is high after a read
clk                in    1      --       core clock, 78 MHz
rst_n              in    1      --       core reset, active low
reg_clk            in    1      --       register-port clock, 40 MHz
reg_rst_n          in    1      --       register-port reset, active low
scan_en            in    1      --       scan shift enable
scan_mode          in    1      --       scan mode
scan_in            in    8      --       scan chain inputs
scan_out           out   8      --       scan chain outputs, low until scan insertion
=================  ====  =====  =======  ====================================================

An RLC-block descriptor has five bits.

=====  ================================================================
Bits   Field
=====  ================================================================
1:0    puncturing scheme (0 = P1, 1 = P2, 2 = P3)
3:2    IR slot
4      combine (1) or replace (0)
=====  ================================================================

2. Equalizer streams
====================

2.1 Bursts and beats
--------------------

A burst is the beats from one with ``eqP_first`` to one with ``eqP_last``. Its
tags ``eqP_ctx``, ``eqP_burst`` and ``eqP_cs`` are taken from its first beat.
The descriptor of an RLC block is taken from the first beat of the burst that
completes the block, block 0 from bits 4 to 0 of ``eqP_rlc`` and block 1 from
bits 9 to 5. That burst is burst 1 for block 0 of MCS-8 and MCS-9 and burst 3
otherwise. Tags on other beats are ignored. Beat n of a burst carries burst
values 8n to 8n+7. A burst of a scheme with V values per burst has ceil(V/8)
beats (15 for CS-1 to CS-4, 12 for MCS-1 to MCS-4, 39 for MCS-5 to MCS-9), and
values of its last beat beyond V are ignored. A burst with another number of
beats has a length error. A beat with ``eqP_first`` while a burst is open ends
that burst with a length error and starts a new one. A beat without
``eqP_first`` while no burst is open is discarded and not counted. Values
beyond a burst's V are never written, so a burst with too many beats changes
no other slot.

2.2 Discarded bursts
--------------------

A burst is discarded whole, its beats accepted and counted once in
BURST_DROPS, when its coding-scheme code is 13 to 15, when its context is
disabled in the context table, or when the context is bound to the other
carrier. A discarded burst changes no burst record. The context table entry
is taken while the burst's first beat is presented, before it is accepted.

2.3 Burst records
-----------------

Every other burst is written into its slot and updates its context's burst
record. A record is either idle or holds an open radio block with its last
burst index, its scheme, and whether it is broken. A burst follows the
record when the record is open, its index is the last index plus one, and
its scheme is the record's. At its first beat a burst is handled as follows.

- If it follows, it joins the open radio block.
- Otherwise, an open radio block is dropped, and the burst opens a new radio
  block, broken unless its index is 0.

At its last beat, a length error breaks the context's open radio block. A
burst that completes RLC blocks (section 2.1) then queues them for decoding if
the radio block is not broken. A burst with index 3 closes the radio block,
and a broken one is dropped. Each dropped radio block gives one output block
of a header and a status word, with the length-error flag if any of its
bursts had a length error, and counts once in RADIO_DROPS. A missing burst, a repeated burst
and a burst out of order thus each drop the radio block.

For MCS-8 and MCS-9 the first RLC block is queued at the last beat of burst 1
when bursts 0 and 1 are complete and unbroken, and the radio block stays open
for bursts 2 and 3. A later break, by a length error or by a burst that does
not follow, drops the radio block as above. Its first RLC block is still
decoded, and the dropped output block stands for the second alone, with the
same header and status words as any dropped radio block. A radio block broken
in burst 0 or 1 queues nothing and gives one dropped output block.

2.4 Acceptance
--------------

``eqP_ready`` is low while the core is in reset. Besides that, a writer holds
``eqP_ready`` low at the first beat of a recorded burst until the burst's
slot is free and the block queue has room for every entry that the burst can
add, which are then reserved. A first beat is also held while the writer
closes the previous burst, for at most 20 cycles. A reservation is returned at the burst's last
beat, whether or not an entry is added. A ring slot, or a landing slot, is
owned by the RLC block whose bursts it holds, from the moment that block is
queued until the depuncture unit has read the last word of each of them. The
two RLC blocks of MCS-7 both lie in all four bursts and own all four slots
together. The first RLC block of MCS-8 and MCS-9 owns the slots of bursts 0
and 1, and the second those of burst 2 and the landing slot. A radio block
that is dropped owns no slot, so the slots written by its bursts are free
again at once. The queue holds eight entries. Within a burst a writer takes
up to one beat a cycle and holds ``eqP_ready`` low only while its buffer is
full. A first beat shown while a burst is open sees ``eqP_ready`` low in the
same cycle, so it is held and decided like any other first beat.

3. Output stream
================

3.1 Order
---------

Blocks leave in queue order, and the words of one block leave without another
block's words between them. Queue order is the order in which the bank
scheduler takes the events that queue RLC blocks and drop radio blocks,
carrier 0 first within one cycle. It takes each event between the cycle
before its deciding beat (section 2.3) is accepted and 20 cycles after it,
so blocks of the two carriers decided less than 20 cycles apart may leave in
either order. The event that ends a burst cut by a first beat (section 2.1)
is taken within 20 cycles after that first beat is shown, even while the
beat is then held for its slot or queue room. The first RLC block of a radio
block leaves before the second, and for MCS-8 and MCS-9 it may leave before
bursts 2 and 3 arrive. ``dec_valid`` may fall between words of a block.

3.2 Header word
---------------

The header word has ``dec_first`` high.

======  ==================================================================
Bits    Field
======  ==================================================================
3:0     coding-scheme code
7:4     context
8       carrier
9       RLC block within the radio block (0 or 1)
11:10   puncturing scheme as applied (0 for CS-1 to CS-4)
13:12   IR slot (0 when IR is not used)
14      IR used (an MCS block on a context with IR enabled)
15      combine requested (0 when IR is not used)
25:16   number of data bits K (0 for a dropped radio block)
31:26   zero
======  ==================================================================

For a dropped radio block the header gives the scheme, context and carrier
of the dropped radio block, and the other fields are zero. When a context is
moved to the other carrier within a radio block, the carrier field is free.

3.3 Data words
--------------

Data bit b(i), for i = 0 to K-1, is bit i mod 32 of data word floor(i/32).
Bits of the last word beyond K are zero.

3.4 Status word
---------------

The status word has ``dec_last`` high.

======  ==================================================================
Bits    Field
======  ==================================================================
0       CRC pass
1       radio block dropped
2       length error (with bit 1)
3       combine into an empty IR slot, done as a replace
31:4    zero
======  ==================================================================

4. Register port
================

4.1 Handshake
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``.
The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds them until ``reg_ack`` is high. It then lowers ``reg_req``, and
``reg_ack`` falls in response. ``reg_rdata`` is valid while ``reg_ack`` is
high after a read. A new request may be raised once ``reg_ack`` is low.
Cycles are counted from the reg_clk edge that first samples ``reg_req`` high
to the edge that first samples ``reg_ack`` high. An access to an idle port
takes 5 or 6 cycles. After each access the port waits for the core's
acknowledge to stay low (specification, section 6.2), so ``reg_ack`` rises no
sooner than 12 cycles after it last rose, and a request raised as soon as
``reg_ack`` falls takes 9 to 13 cycles if ``reg_req`` fell in the cycle in
which ``reg_ack`` was first seen high. Every address is acknowledged.
Unmapped addresses read zero and ignore writes.

4.2 Registers
-------------

The registers are 32 bits wide. Bits not listed read zero.

==========  ==============  ======  ==========================================================
Address     Name            Access  Fields
==========  ==============  ======  ==========================================================
0x00        ID              R       0x43444543
0x01        CONFIG          R       7:0 STATES_PER_CYCLE, 15:8 D (96), 23:16 W (24)
0x10-0x1F   CTX0 to CTX15   R/W     0 enable, 1 carrier, 2 IR enable
0x20        IR_FLAGS        R/W1C   3:0 holding flag of IR slots 3 to 0
0x30        BLOCKS          R/W     15:0 status words sent for decoded blocks
0x31        CRC_FAILS       R/W     15:0 decoded blocks whose CRC failed
0x32        RADIO_DROPS     R/W     15:0 dropped radio blocks
0x33        BURST_DROPS     R/W     15:0 discarded bursts
==========  ==============  ======  ==========================================================

The counters wrap, and a write of any value clears one. BLOCKS, CRC_FAILS
and RADIO_DROPS count in the cycle in which the status word is accepted, and
BURST_DROPS when the discarded burst's first beat is accepted. All registers
but ID and CONFIG are cleared by a core reset. A write takes effect in the
clk cycle in which the core performs it.

5. Outcomes of meeting requests
===============================

The table gives the outcome wherever requests can meet on one address or
resource. None changes the output stream's content or order.

==========================================  ===================================================================
Case                                        Outcome
==========================================  ===================================================================
Both carriers write one ring bank           Priority alternates between the carriers, and the other waits a cycle.
Decode read and burst write on one bank     The burst write goes first. The two never meet on one slot, since an
                                            owned slot is not written.
Burst for an owned ring or landing slot     The writer holds ``eqP_ready`` low at the first beat until the slot is
                                            released. The other carrier is not held.
Burst when the queue lacks room             As above, until the room is free.
Two blocks on one IR slot                   Taken in queue order. The later block waits before depuncturing until
                                            the earlier one has its CRC result, so it combines into what the earlier
                                            one wrote, or acts as a replace if that passed.
Register clear and decoder set of a flag    The flag is set.
Register clear and a counter increment      The counter is zero.
Context write and a burst's first beat      The order is free while the first beat is presented and not yet
                                            accepted. A write before the beat is presented is seen.
Register access during a core reset         Specification, section 6.2.
Register access during a register reset     Specification, section 6.2.
``dec_ready`` held low                      ``dec_valid`` stays high on the same word. The Viterbi unit, the
                                            depuncture unit and the queue fill and stop, then the writers hold
                                            ``eqP_ready`` low at the next burst that needs a slot or queue room. No
                                            value or block is lost.
==========================================  ===================================================================

The IR enable of a context is taken when its block starts in the depuncture
unit.
