=========================
Moira-SVE interface
=========================

1 Overview
==========

Moira-SVE receives log-mel feature frames and weight tiles on two
AXI4-Stream inputs, and sends one result packet per utterance on an
AXI4-Stream output. A request/acknowledge register port on its own clock
carries the layer descriptors, the per-speaker thresholds, the enrolled
vectors and their norms. This document defines what is seen at the ports
and in the registers. It is the reference for the testbench and the
reference model.

This document describes release 1.3. Section 9 lists where it differs
from release 1.2.

All multi-byte fields are little-endian. Byte k of a 64-bit beat occupies
bits [8k+7:8k]. INT8 values are two's complement.

2 Ports
=======

2.1 Port list
-------------

The ports of ``moira_sve`` are listed in the following table. Every stream
input and output is registered at the port, and ``res_tvalid`` leaves its
register through a gate that holds it at 0 while ``rst_n`` is low. The
column "Clock" gives the clock that launches or captures the port.

=================  =====  ======  =========  ======================================
Port               Dir    Width   Clock      Function
=================  =====  ======  =========  ======================================
clk                in     1       --         Core clock, 1.125 GHz
rst_n              in     1       async      Core reset, active low
cfg_clk            in     1       --         Configuration clock, 200 MHz
cfg_rst_n          in     1       async      Configuration reset, active low
feat_tdata         in     64      clk        Feature beat
feat_tuser         in     5       clk        [4] start of utterance, [3:0] speaker
feat_tlast         in     1       clk        Last beat of the utterance
feat_tvalid        in     1       clk        Feature beat valid
feat_tready        out    1       clk        Feature beat accepted
wgt_tdata          in     64      clk        Weight tile beat
wgt_tlast          in     1       clk        Last beat of a tile
wgt_tvalid         in     1       clk        Weight beat valid
wgt_tready         out    1       clk        Weight beat accepted
res_tdata          out    64      clk        Result beat
res_tlast          out    1       clk        Last beat of a result packet
res_tvalid         out    1       clk        Result beat valid
res_tready         in     1       clk        Result beat accepted
reg_req            in     1       cfg_clk    Register request
reg_we             in     1       cfg_clk    Write (1) or read (0)
reg_addr           in     12      cfg_clk    Register index
reg_wdata          in     32      cfg_clk    Write data
reg_ack            out    1       cfg_clk    Register acknowledge
reg_rdata          out    32      cfg_clk    Read data, valid while reg_ack is 1
scan_en            in     1       --         Scan shift enable
test_mode          in     1       --         Test mode, clock gates transparent
scan_in            in     8       --         Scan chain inputs
scan_out           out    8       --         Scan chain outputs
=================  =====  ======  =========  ======================================

Chains 0 to 6 are on clk and chain 7 is on cfg_clk. In functional mode
``scan_en`` and ``test_mode`` are 0. Until the chains are stitched the
scan outputs are driven low.

2.2 Streams
-----------

The three streams follow AXI4-Stream. A beat transfers on a rising edge of
clk where both tvalid and tready are 1. ``rst_n`` is the ARESETn of all
three streams, so the stream partners must be reset together with the
core. ``res_tvalid`` is 0 from the fall of ``rst_n`` until the core reset
has ended, and ``feat_tready`` and ``wgt_tready`` are 0 while the core
domain is in reset (section 8.1).

The engine does not require tvalid to stay high within a frame or a tile,
and it may drop tready at any beat. ``res_tvalid`` may fall between the
beats of a result packet.

2.3 Register port
-----------------

The register port is a four-phase handshake on cfg_clk. The requester
drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises
``reg_req``. It holds all of them until ``reg_ack`` is 1. The engine
performs the access in the core domain and raises ``reg_ack``. For a read,
``reg_rdata`` is valid while ``reg_ack`` is 1. The requester then lowers
``reg_req`` and the engine lowers ``reg_ack``. A new request may be raised
once ``reg_ack`` is 0.

An access takes 4 to 6 cfg_clk cycles, from the first rising edge that
samples ``reg_req`` at 1 to the first that samples ``reg_ack`` at 1. The
requester must not assume a fixed latency.

Once the configuration reset has acted, cfg_clk may stop while
``reg_req`` and ``reg_ack`` are 0. The core does not need it.

3 Feature stream
================

3.1 Frames and utterances
-------------------------

A frame is ``FEAT_CHANNELS`` INT8 values (80 at reset). It is carried in
``FEAT_CHANNELS / 8`` beats. Byte k of beat b is channel 8b+k. An
utterance is N frames, with N from 1 to 16,383.

The first beat of an utterance has ``feat_tuser[4]`` set, and
``feat_tuser[3:0]`` on that beat gives the speaker index that the
utterance is scored against. ``feat_tuser`` is ignored on every other
beat. ``feat_tlast`` is set on the last beat of the last frame.

3.2 Acceptance
--------------

The engine accepts features in blocks of up to 24 frames and computes a
block before it accepts the next. ``feat_tready`` is therefore 1 only while
a block is being loaded, for about 24 x FEAT_CHANNELS / 8 cycles in every
block, and while the engine waits for the start of an utterance. A new
utterance is accepted only after the result packet of the previous one has
been sent. The statistics pass, the projection and the scoring of an
utterance are therefore not overlapped with the next utterance.

The first beat of the next block is taken into the port register with the
block's last beat and waits there until the block has been computed.

3.3 Irregular traffic
---------------------

The following table lists how irregular feature traffic is handled. Each
case sets a sticky bit in ``ERROR`` (section 6.3).

===============================================  ===========================================  ==============
Case                                             Outcome                                      ERROR bit
===============================================  ===========================================  ==============
Beat without feat_tuser[4] while no utterance    Beat discarded. Covers the beats of a        FEAT_DISCARD
is open (after reset or after feat_tlast)        stream that resumes mid-utterance.
feat_tuser[4] on a beat inside an utterance      Mark ignored, beat taken as ordinary data    FEAT_FRAMING
feat_tlast on a beat that does not end a frame   Ignored, the utterance continues             FEAT_FRAMING
Frame 16,383 ends without feat_tlast             Frame 16,383 is the last frame. Later        FEAT_OVERLONG
                                                 beats are discarded up to feat_tlast
                                                 without setting any error bit, a start
                                                 mark among them included.
===============================================  ===========================================  ==============

4 Weight stream
===============

4.1 Tile format
---------------

A tile carries the weights, biases and scales of 8 output channels of one
layer. It is 7 + T beats long, where T is the layer's tap count, and
``wgt_tlast`` is set on its last beat only. The beats are listed in the
following table.

===========  ==================================================================
Beat         Content
===========  ==================================================================
0            Header: [7:0] layer code, [15:8] tile index, [31:16] tap count T,
             [63:32] zero
1 to 4       Biases, signed 32-bit. Beat 1+m holds channel 2m in [31:0] and
             channel 2m+1 in [63:32]
5 to 6       Scales, unsigned 16-bit. Beat 5+m holds channels 4m to 4m+3 in
             [15:0], [31:16], [47:32] and [63:48]
7 to 6+T     Weights. Beat 7+t holds tap t: byte c is the weight of channel c
===========  ==================================================================

Channel c of tile j is output channel 8j+c of the layer. Tap t of a layer
with context C and Cin input channels is t = k x Cin + i, for context
offset k (0 to C-1) and input channel i. Weights are symmetric INT8, from
-127 to 127.

The layer codes are 1 to 5 for L1 to L5 and 6 for the projection P.

4.2 Tile order
--------------

The weight source sends the same sequence of tiles for every block of 24
frames: L1 tiles 0 to TILES1-1, then L2, L3, L4 and L5 in the same way,
then P tiles 0 to TILESP-1. It repeats this sequence without a gap, and it
needs to know neither the utterance length nor the block count.

The P tiles are used only after the last block of an utterance. After any
other block the engine accepts and drops them without an error. Each
dropped tile of 519 beats takes 520 cycles, so this costs up to
16 x 520 = 8,320 cycles per block, partly
hidden behind the computation of layer L5, and it is included in the
throughput figure.

A change of a layer's tiles or tap count is made in a core reset, with the
weight source reset together: the descriptors are written after the reset
and before the first feature beat, and the source starts the new sequence
at L1 tile 0.

4.3 Header and length check
---------------------------

The weight loader keeps the identity of the next tile that it expects. A
tile is taken when its header equals that identity (layer code, tile index,
tap count, and zero in [63:32]) and ``wgt_tlast`` arrives on beat 6+T.
Otherwise the table below applies. In every mismatch the loader keeps
expecting the same tile and the partly loaded buffer is not used.

=========================================  =========================================  ==============
Case                                       Outcome                                    ERROR bit
=========================================  =========================================  ==============
Header differs from the expected tile      Beats dropped through wgt_tlast            WGT_HEADER
wgt_tlast before beat 6+T                  Tile dropped at wgt_tlast                  WGT_LENGTH
No wgt_tlast on beat 6+T                   Beats dropped through the next wgt_tlast   WGT_LENGTH
=========================================  =========================================  ==============

The header check applies to every tile, including the P tiles that are
dropped after a block that is not the utterance's last.

After a core reset, and after the P tiles of an utterance's last block,
the loader takes no header until the engine has accepted the first feature
beat of the next utterance and copied its descriptors. It then expects L1
tile 0 of that utterance. At most two beats are taken while the loader
waits. A source that resumes mid-tile after a reset loses that tile,
and the error bit is set.

5 Result stream
===============

Each utterance gives one packet of 17 beats, in the format listed in the
following table.

=====  =========================================================================
Beat   Content
=====  =========================================================================
0-15   Embedding. Byte k of beat w is embedding value 8w+k (INT8, 0 to 127)
16     [31:0] dot product (signed), [53:32] squared norm of the embedding,
       [59:56] speaker index, [62] SHORT, [63] accept, other bits
       zero. res_tlast is 1.
=====  =========================================================================

Embedding beat w is sent when P tile w has been computed, so the packet is
spread over the projection. When ``res_tready`` is 0 the projection waits.
Embedding values beyond 8 x TILESP are zero.

The decision is accept when ``dot > 0`` and ``dot^2 x 2^16 >= theta x
|e|^2 x |v|^2``, where theta is the speaker's ``THRESHOLD``, ``|e|^2`` the
squared norm of the embedding, and ``|v|^2`` the speaker's ``NORM``
register. The norm
register is used as written and is not checked against the vector.

SHORT is 1 when ``N < MIN_FRAMES``, where N is the frame count of the utterance (section
3.1), the N by which the pooled sums are divided for the mean. An
utterance cut at the length limit (section 3.3) has N = 16,383.
MIN_FRAMES is the value copied when the first beat of the utterance was
accepted (section 7). When SHORT is 1, accept is 0, and the dot product,
the squared norm and the speaker index are sent as before. When SHORT is
0, accept follows the rule above. With MIN_FRAMES at 0, its reset value,
no utterance is short.

6 Registers
===========

6.1 Register map
----------------

``reg_addr`` is a register index. The registers are listed in the
following table. Addresses not listed read as zero and ignore writes, and
writes to read-only registers are ignored. Bits outside the listed fields
of a register read as zero. All accesses are acknowledged.
``STATUS[0]`` rises when the first beat of an utterance is accepted and
falls after the last beat of its result packet has been sent.

===============  ================  ======  ===========  =========================================
Index            Name              Access  Reset        Content
===============  ================  ======  ===========  =========================================
0x000            ID                RO      0x4D535645   Block identifier
0x001            STATUS            RO      0            [0] utterance in progress
0x002            ERROR             W1C     0            Sticky error bits (section 6.3)
0x003            RESULTS           RO      0            [15:0] result packets sent, wraps
0x004            FEAT_CHANNELS     RW      80           [8:0] channels per feature frame
0x005            MIN_FRAMES        RW      0            [13:0] minimum frame count
                                                        (section 5)
0x010-0x015      LAYER_DESC        RW      table 6.2    L1 to L5, then P
0x020-0x02F      THRESHOLD[s]      RW      0            [15:0] theta of speaker s, Q0.16
0x030-0x03F      NORM[s]           RW      0            [21:0] squared norm of vector s
0x400-0x5FF      ENROLL            WO      --           Enrolled vectors (section 6.4)
===============  ================  ======  ===========  =========================================

6.2 Layer descriptors
---------------------

Each layer descriptor holds the fields in the following table. Unused bits
read as zero.

=======  ========  ===========================================================
Bits     Field     Meaning
=======  ========  ===========================================================
[2:0]    context   Context C in frames, 1 to 5. Ignored for P, which uses 1.
[13:8]   tiles     Output tiles of 8 channels, 1 to 32 (P: 1 to 16)
[20:16]  shift     Requantizer right shift, 0 to 31
=======  ========  ===========================================================

The input width of L1 is ``FEAT_CHANNELS``. The input width of each later
layer is 8 x the tiles of the layer before it, and that of P is 16 x the
tiles of L5 (the means, then the standard deviations). The tap count of a
layer is C x Cin, and must not exceed 1,024. ``FEAT_CHANNELS`` is a
multiple of 8 from 8 to 256. The context frames that each layer keeps for
the next block take (C - 1) x ceil(Cin / 32) words of an activation
buffer. Their sum over L1, L3 and L5 must not exceed 64, and so must their
sum over L2 and L4. The full network needs 28 and 16. Descriptors outside
these ranges give undefined results.

At reset the descriptors describe the full network, as listed in the
following table.

=====  =======  =====  =====  ====
Layer  context  tiles  shift  T
=====  =======  =====  =====  ====
L1     5        32     0      400
L2     3        32     0      768
L3     3        32     0      768
L4     1        32     0      256
L5     1        32     0      256
P      1        16     0      512
=====  =======  =====  =====  ====

6.3 Error bits
--------------

The bits of ``ERROR`` are listed in the following table. Each bit is set
by its event and cleared by writing 1 to it. A core reset clears them.

===  ==============  ==================================================
Bit  Name            Event
===  ==============  ==================================================
0    WGT_HEADER      A tile header differs from the expected tile
1    WGT_LENGTH      wgt_tlast early or missing
2    FEAT_DISCARD    A feature beat arrived while no utterance was open
3    FEAT_FRAMING    A start mark inside an utterance, or feat_tlast
                     off a frame boundary
4    FEAT_OVERLONG   Frame 16,383 of an utterance ended without
                     feat_tlast
===  ==============  ==================================================

6.4 Enrolled vectors
--------------------

Speaker s has a vector v of 128 INT8 values, stored as 16 words of 64
bits. Register index 0x400 + 32s + 2w + h holds half h of word w. Byte k
of the low half (h = 0) is v[8w+k], and byte k of the high half is
v[8w+4+k].

The vector memory has no write mask, so a word is written only once both
of its halves have arrived, in either order. The engine holds one pending
half. A half of another word replaces it, so the two halves of a word must
be written one after the other. A core reset discards the pending half,
and a configuration reset keeps it. The region is write-only and reads as
zero.

7 Concurrent requests
=====================

The following table gives the outcome wherever two requests can meet on
one address or resource.

===================================================  ======================================================
Case                                                 Outcome
===================================================  ======================================================
Descriptor, FEAT_CHANNELS or MIN_FRAMES write        The engine copies the descriptors, FEAT_CHANNELS and
during an utterance                                  MIN_FRAMES when it accepts the first beat of an
                                                     utterance. A write acknowledged before that beat
                                                     applies to the utterance, and one requested after it
                                                     to the next. A write whose access (reg_req to reg_ack)
                                                     spans the beat applies to one of them, and the copy is
                                                     whole.
MIN_FRAMES write in the cycle of a decision          No effect on that decision, which uses the value
                                                     copied at the first beat of its utterance. The write
                                                     applies as stated in the row above.
THRESHOLD or NORM write near scoring                 Both are read once, when the decision is computed. A
                                                     write that has been acknowledged applies.
ENROLL write while scoring reads the vectors         The write waits and its acknowledge is delayed until
                                                     the scoring read of the word in flight ends. Each
                                                     64-bit word is read either whole old or whole new.
                                                     Software must not rewrite a vector while an utterance
                                                     for that speaker is open.
ERROR write-1-to-clear in the cycle of a new error   The new error wins and the bit stays set.
Request raised during a core reset                   Not performed until the core reset has ended. It is
                                                     then performed on the reset values and acknowledged.
Core reset during an access                          An access that the core has not performed when it
                                                     enters its reset, including one in progress at the
                                                     clk edge at which the reset takes effect, is performed
                                                     after the reset, on the reset values, and then
                                                     acknowledged. An access that the core performed
                                                     before that edge is acknowledged, during the reset or
                                                     after it, and is not taken again as a new request; a
                                                     read then returns the value from before the reset. A
                                                     write whose reg_ack is
                                                     first sampled at 1 after the core entered its reset is
                                                     performed a second time after the reset, ahead of any
                                                     other access, so that its value is kept, and an ENROLL
                                                     half is held as the pending half again. An ENROLL half
                                                     that completed a word is not performed again, since
                                                     the word is kept. A write whose reg_ack was first
                                                     sampled less than one cfg_clk cycle before the core
                                                     entered its reset can be performed a second time too.
                                                     No write is performed a second time when rst_n and
                                                     cfg_rst_n are low together for 15 ns or more. With a
                                                     shorter overlap, either outcome can occur.
Configuration reset during an access                 reg_ack is 0 during the reset. An access whose request
                                                     reached the core before the reset is completed there.
                                                     After the reset the port waits until the core has
                                                     dropped its acknowledge. A request that is still
                                                     raised and was not acknowledged before the reset is
                                                     then performed, a second time if it had already
                                                     reached the core, and acknowledged. A request that was
                                                     acknowledged before the reset is neither performed nor
                                                     acknowledged again, and the port takes a new request
                                                     once it has seen reg_req at 0.
===================================================  ======================================================

8 Resets
========

Each reset may be applied alone, and both together. At power-up, ``rst_n``
must stay low until ``cfg_rst_n`` has been low for 8 cfg_clk cycles with
cfg_clk and clk running, and ``reg_req`` must be 0 at one cfg_clk edge or
more before the first request is raised. After scan shift, both resets
are applied in the same order.

8.1 Core reset
--------------

``rst_n`` is synchronized to clk by two flip-flops and used
synchronously, so a reset takes effect on the third rising clk edge after
``rst_n`` falls and ends on the third edge after it rises. It must be held
low for at least 32 clk cycles. A core reset alone has the effects listed
below, while the configuration domain keeps running.

- ``res_tvalid`` is 0 from the fall of ``rst_n`` until the reset has
  ended. ``feat_tready`` and ``wgt_tready`` are 0 from the first clk edge
  that sees the synchronized reset until the reset has ended, and
  ``feat_tready`` is 1 again within two clk cycles after the edge that
  ends the reset.
- Every core register returns to its reset value, and an utterance in
  flight is abandoned without a result packet. The state of the register
  port's handshake is kept, and only the configuration reset defines it.
  An access in progress at the edge that enters the reset is not
  performed at that edge, in any part (section 7).
  The memories are not cleared, so the enrolled vectors survive a core
  reset, while
  ``THRESHOLD``, ``NORM`` and ``MIN_FRAMES`` return to zero. A write that
  is performed a second time after the reset (section 7) sets its
  register again.
- The feature input discards beats until a start of utterance (3.3), and
  the weight loader expects L1 tile 0 (4.3).
- Register accesses wait as stated in section 7.

8.2 Configuration reset
-----------------------

``cfg_rst_n`` is synchronized to cfg_clk by two flip-flops and used
synchronously, so it takes effect on the third rising cfg_clk edge. It must
be held low for at least 8 cfg_clk cycles. It clears only the register port
and its half of the handshake, except that a request that the port has
acknowledged stays marked as answered (section 7). The core keeps
computing, and every core register keeps its value. ``reg_ack`` is 0
during the reset. At the two cfg_clk edges before the reset takes effect
the port can still complete an access and raise ``reg_ack``, also after a
requester that shares the reset has lowered ``reg_req``.

9 Revisions
===========

Release 1.3 differs from release 1.2 in the items listed in the following
table. Everything else at the ports and in the registers is unchanged,
and there is no new port or clock.

=========================  ===================================  ===================================
Item                       Release 1.2                          Release 1.3
=========================  ===================================  ===================================
Index 0x005                Not listed. Reads as zero and        MIN_FRAMES, RW, reset 0, [13:0]
                           ignores writes                       minimum frame count (section 6.1)
Result beat 16, bit [62]   Zero                                 SHORT, 1 when N < MIN_FRAMES
                                                                (section 5)
Result beat 16, bit [63]   Accept from the comparison of        As in release 1.2, but 0 when
                           section 5                            SHORT is 1
MIN_FRAMES sampling        --                                   Copied at the first beat of an
                                                                utterance (section 7)
Core reset, registers      THRESHOLD and NORM return to zero    MIN_FRAMES returns to zero as well
                                                                (section 8.1)
Core reset, res_tvalid     0 from the third clk edge after      0 from the fall of rst_n
                           rst_n falls                          (section 8.1)
Write acknowledged after   Lost, the register keeps its reset   Performed a second time after the
the core entered reset     value                                reset (section 7)
Request acknowledged       Performed and acknowledged again     Neither performed nor acknowledged
before a configuration     after the reset                      again (section 7)
reset, raised after it
=========================  ===================================  ===================================

While MIN_FRAMES is 0, its reset value, release 1.3 sends the result
packets of release 1.2 exactly, and index 0x005 reads as zero as it did in
release 1.2.
