=========================
Moira-SVE specification
=========================

1 Design
========

Moira-SVE computes speaker-verification embeddings and scores them. It
runs a time-delay neural network of five layers over INT8 log-mel frames,
pools the mean and the standard deviation of the last layer over an
utterance, projects the 512 pooled values to an embedding of 128 INT8
values, and scores the embedding against one of 16 enrolled speakers. It
is hardened as one flat ASAP7 block, ``moira_sve``, of about 48,000 placed
cells and six SRAM macros.

The core clock ``clk`` runs at 1.125 GHz, a period of 889 ps at SS,
0.63 V and 100 C. A 200 MHz configuration clock ``cfg_clk``, asynchronous
to the core clock, serves only the register port. The ports and registers
are defined in the interface specification (Moira-SVE interface), which
this document does not repeat.

The network is listed in the following table. Cin is the input width of a
layer, C its context in frames and T = C x Cin its tap count.

=====  ====  ===  ===  =======  =====  ======================
Layer  Cin   C    T    Outputs  Tiles  MACs
=====  ====  ===  ===  =======  =====  ======================
L1     80    5    400  256      32     102,400 per frame
L2     256   3    768  256      32     196,608 per frame
L3     256   3    768  256      32     196,608 per frame
L4     256   1    256  256      32     65,536 per frame
L5     256   1    256  256      32     65,536 per frame
P      512   1    512  128      16     65,536 per utterance
=====  ====  ===  ===  =======  =====  ======================

A frame costs 626,688 multiply-accumulates in L1 to L5. The block is one
of 16 engines on a contact-center accelerator, and each engine carries 570
live calls at 100 frames per second. The engine must therefore finish a
frame in 19,736 cycles on average, with the work at the end of each
utterance included. The MAC array has 40 lanes (FRAMES = 5) and is
expected to need about 16,700 cycles per frame on back-to-back utterances
of 48 frames (section 6).

The plan sized the block at about 48,000 placed cells. At FRAMES = 5 the
synthesized netlist has 80,569 cells, and run R03 placed 80,441 after
repair and 85,975 after the clock tree and its hold buffers, below the
ceiling of 96,000 cells.

The RTL was frozen at commit a513217. A later change to it needs a reason
from a report, a review finding or a failing test, given in its commit and
in its run record.

Release 1.3 adds a minimum utterance length to release 1.2 and changes the
register port and the result stream under reset. It is laid out again
from its own RTL by the flow (section 12).

2 Number formats
================

2.1 Values
----------

The formats of the values in the datapath are listed in the following
table. All arithmetic is on integers, and the results are bit-exact
against the reference model.

======================  =======================  ==============================
Value                   Format                   Range
======================  =======================  ==============================
Feature (L1 input)      INT8                     -128 to 127
Activation (L2 to P)    INT8 after ReLU          0 to 127
Weight                  INT8, symmetric          -127 to 127
Bias                    signed 32-bit            full range
Scale                   unsigned 16-bit          0 to 65,535
Shift                   unsigned 5-bit           0 to 31
Product                 signed 16-bit            -16,256 to 16,256
Accumulator             signed 32-bit            saturating
Pooling sum             unsigned 32-bit          below 2^21 in use
Pooling sum of squares  unsigned 48-bit          below 2^28 in use
Embedding value         INT8 after ReLU          0 to 127
Enrolled value          INT8                     -128 to 127
Threshold theta         unsigned Q0.16           0 to 65,535 / 65,536
======================  =======================  ==============================

2.2 Accumulation
----------------

An output value of a layer is accumulated over the layer's T taps. The
accumulator is loaded with the channel's bias plus the first product, and
each later tap adds one product. Each addition saturates to the signed
32-bit range. A total that has saturated can therefore come back into
range through products of the other sign.

2.3 Requantization
------------------

A total ``acc`` is turned into an activation ``y`` with the channel's scale
``s`` and the layer's shift ``n`` in three steps:

- ``p = acc * s``, a signed 48-bit product.
- ``q = (p + 2^(n-1)) >>> n``, an arithmetic shift with round-half-up. For
  ``n = 0`` the rounding term is zero and ``q = p``.
- ``y = min(max(q, 0), 127)``, which is ReLU followed by the clip to INT8.

ReLU is applied in every layer, the projection P included. The rounded sum
cannot overflow 48 bits, because the largest product is below
2^47 - 2^31.

2.4 Context
-----------

Contexts are causal. The output of a layer at frame f reads the input
frames f - C + 1 to f, and tap t = k x Cin + i holds input channel i of
frame f - C + 1 + k. Frames before the start of an utterance read as zero.

2.5 Pooling
-----------

The pooling unit keeps, for each channel of L5, the sum and the sum of
squares of the channel's values over the N frames of the utterance. At
the end of the utterance it computes two values per channel:

- ``mean = floor(sum / N)``
- ``std = floor(sqrt(floor(sumsq / N) - mean^2))``

Both are clipped to 0 to 127. The clip does not act on valid totals,
because no value exceeds 127 and ``floor(sumsq / N)`` is at least
``mean^2``. The mean needs 7 quotient bits, ``floor(sumsq / N)`` needs
14, and the square root 7. With N at most 16,383 the sum stays below 2^21
and the sum of squares below 2^28.

The input of P is the 512 pooled values, the 256 means first and then the
256 standard deviations. P has C = 1 and gives the 128 embedding values
e.

2.6 Decision
------------

The scoring unit computes the dot product of e with the enrolled vector v
of the utterance's speaker and the squared norm of e. With theta the
speaker's threshold and ``|v|^2`` the speaker's norm register, the
utterance is accepted when both of the following hold:

- ``dot > 0``
- ``dot^2 * 2^16 >= theta * |e|^2 * |v|^2``

The dot product fits 22 signed bits and ``|e|^2`` fits 21 unsigned bits.
Both sides of the comparison are formed exactly, in at most 60 bits.

An utterance of N frames, with N the divisor of section 2.5, is short
when ``N < MIN_FRAMES``. A short utterance is rejected and flagged by
SHORT in the decision beat, and its dot product, norm and speaker are sent
as for any other. MIN_FRAMES = 0 makes no utterance short.

3 Units
=======

The block contains the units in the following table, one module per file.
FRAMES is the sizing parameter (3, 4 or 5, with 5 the design point) and
LANES = 8 x FRAMES.

=================  ===================================  ===============================================
Unit               Modules                              Function
=================  ===================================  ===============================================
Top                moira_sve                            Instantiates the units and the six SRAM
                                                        wrappers, and holds the two reset
                                                        synchronizers.
Layer sequencer    layer_sequencer                      Runs the block and utterance schedule. Walks
                                                        layers, tiles, frame groups and taps, issues
                                                        the weight address and the tap, and starts the
                                                        statistics pass. Copies the descriptors at the
                                                        start of each utterance.
Context splicer    context_splicer                      Reads one activation word per frame row into a
                                                        double-buffered staging bank and broadcasts one
                                                        byte per frame row each cycle. Stashes the
                                                        context frames of each layer for the next block.
MAC array          mac_array, mac_lane                  8 output channels by FRAMES frame rows. Each
                                                        lane multiplies INT8 by INT8 and adds into its
                                                        32-bit saturating accumulator, one product per
                                                        cycle.
Requantizer        requantizer                          Captures the lane totals in the cycle after the
                                                        last tap and requantizes them (section 2.3).
                                                        Writes L1 to L4 results back, sends L5 results
                                                        to pooling and P results to scoring, and writes
                                                        the statistics into the input frame of P.
Pooling unit       pooling_unit                         Per-channel sum and sum of squares, one value
                                                        and its square per cycle. Runs the statistics
                                                        pass at the end of the utterance.
Scoring unit       scoring_unit                         Dot product with the enrolled vector, squared
                                                        norm, decision and the beats of the result
                                                        packet. Writes the enrolled vectors.
Stream interfaces  feature_ingest, weight_loader,       Port registers, skid buffers on the weight and
                   result_stream                        result streams, framing and header checks, and
                                                        assembly of 64-bit beats into 256-bit SRAM
                                                        words.
Register port      reg_port, reg_bridge, config_regs    Port registers on cfg_clk, the four-phase
                                                        handshake into the core domain, and the register
                                                        map in the core domain.
Wrappers           sram_256x256, sram_256x128,          The only modules that instantiate kit macros and
                   sram_256x64, clock_gate, sync_2ff    kit cells.
=================  ===================================  ===============================================

Each unit takes its clock as ``clk`` and the synchronized reset of its
domain as an active-high synchronous ``rst``. Only control state is reset.
Datapath registers are not, and each valid bit that qualifies them is.
Handshakes between units transfer when valid and ready are both 1, and no
valid depends combinationally on its ready.

config_regs also holds MIN_FRAMES, feature_ingest copies it at
the first beat of an utterance and compares the frame count with it,
scoring_unit sends the result as SHORT in the decision beat, and
result_stream clears the accept bit of a short decision (section 12.2).

4 MAC schedule
==============

4.1 Tiles, groups and taps
--------------------------

The features of an utterance are taken in blocks of 24 frames, and the
last block holds the remainder. For each block the sequencer runs layers
L1 to L5 in order and, within a layer, its tiles in order. A tile is 8
output channels. It runs the block as groups of FRAMES frames, which is 5
groups at FRAMES = 5 and 6 at FRAMES = 4. Each group runs all T taps of
the layer in the order t = k x Cin + i, for context offset k from 0 to
C - 1 and input channel i from 0 to Cin - 1.

In the cycle of tap t, the lane of channel c and frame row j adds
``w[c][t] * x[f0 + j - C + 1 + k][i]``, where f0 is the first frame of the
group. A frame index below 0 reads the context kept from the previous
block. Each layer keeps the last C - 1 input frames of a block as the
context of the next block. A block of 24 new frames thus gives exactly 24
new outputs in each layer. In the first block of an utterance the context
frames read as zero.

4.2 Valid rows and skipped groups
---------------------------------

Each group carries the number of its valid frame rows from the sequencer
to the requantizer, and the valid rows are always the first ones. A row
is invalid when its frame lies past frame 23 of the block or past the
last frame of the utterance. At FRAMES = 5 row 4 of the last group is
always invalid, since that group holds frames 20 to 24. An invalid row is
neither written back nor pooled. A group without a valid row is not run,
so a short last block costs only the groups that it fills.

4.3 Pipeline
------------

The architecture has 41 loops that must close in one cycle at 889 ps: the
40 lane accumulators and the pooling accumulator, which takes one value
and its square per cycle. The Moira-SVE requirements count 33 loops
(item 5) for the planned 32 lanes. FRAMES = 5 (section 6.3) gives 40
lanes, within the range of 24 to 40 lanes that item 1 accepts, and so 41
loops. All other paths are pipelined. The path of one
tap is listed in the following table, in cycles counted from the tap's
issue registers in the sequencer (I0).

=====  ===================================================  ==========================================
Cycle  Work                                                 Registers loaded at the end of the cycle
=====  ===================================================  ==========================================
I-1    Issue decision. The staging bank must be filled,     Tap issue: valid, first, last, weight
       the weight tile present for a group's first tap      address, tap within the word, buffer
       and the capture bank free for a group's last tap
I0     Weight SRAM read, once every 4 taps                  Control
I1     Weight SRAM data. Byte select from the staging       Weight word, at the macros. Frame row
       bank, one byte per frame row                         bytes, two copies
I2     4:1 tap select per channel column                    Weight and activation of each lane, one
                                                            copy per lane
I3     8 by 8 multiply in each lane                         Products
I4     Accumulation, ``sat32((first ? bias : total) +       Lane totals
       product)``
I5     Capture pulse                                        Capture bank: all lane totals, the 8
                                                            scales, tile, first frame, valid rows
=====  ===================================================  ==========================================

The requantizer takes one value per cycle from the capture bank through
the stages listed in the following table. Stages Q1 to Q5 never stall.
A value leaves the capture bank only while fewer than 9 values hold a
place in Q1 to Q5, the 8 entries of the output queue (Q6) and the output
register (Q7), so an output that is held back stops only the issue of
new values. A value is in Q7 7 cycles after its issue, and its place is
free again 2 cycles after Q7 is taken, so the 9 places keep one value per
cycle moving while the output takes one value per cycle.

=====  ==================================================================
Stage  Content
=====  ==================================================================
Q1     Operand select, one of the 8 x FRAMES totals and its channel's
       scale, in two copies of the total and four of the scale
Q2     8 byte products, each a byte of the total by a byte of the scale
Q3     4 partial sums, one for each byte of the total
Q4     Two halves of the product, from bytes 0 and 1 and from bytes 2
       and 3 of the total
Q5     The 48-bit product p
Q6     Output queue entry, the shift a = (2p) >>> n
Q7     Output register, loaded from the oldest queue entry with ReLU and
       the clip to 0 to 127 of ceil(a / 2)
=====  ==================================================================

No rounding constant is added to the product. For every shift n, 0
included, ceil(a / 2) equals the rounded value (p + 2^(n-1)) >>> n of
section 2.3.

The capture bank is loaded in the cycle after the accumulator takes the
last tap of a group, and it frees the lanes for the next group. The
sequencer holds the last tap of a group until the capture bank is free.
The bank is free again 8 x R cycles after its capture for a group of R
valid rows when the output takes one value per cycle. In L5 the pooling
unit holds the output back between runs, and the bank is free once no
more than 8 of its values wait to be taken. Both are well within the T
cycles, at least 256, of the next group.

The context splicer fills a staging bank with FRAMES words in FRAMES + 4
cycles and accepts a new segment every FRAMES + 1 cycles. With two banks
a segment of 16 or 32 taps never waits. A segment of 8 taps, which occurs
when Cin mod 32 = 8, waits about one cycle.

After the clip, L1 to L4 and P take the values row by row, the 8 channels
of one frame forming a 64-bit field. For L1 to L4 the requantizer merges
the field into its 32-channel word of the output buffer by
read-modify-write, in three cycles per row. For P it sends each row as
one embedding beat to the scoring unit. L5 takes the values channel by
channel, each channel's valid rows back to back, and sends them to the
pooling unit.

4.4 Weight tiles and the block schedule
---------------------------------------

A tile arrives as 7 + T beats (interface specification, section 4.1) and
is written into the free buffer of the weight ping-pong while the other
buffer serves the MAC array. Loading takes 8 + T cycles, because a header
beat is taken in the cycle after its check, and computing takes
G x T cycles, with G = ceil(24 / FRAMES) groups. Loading is thus hidden behind the computation in L1 to
L5, except for the first tile of each block, and a layer's first tile is
loaded while the previous layer's last tile runs.

The weight source sends the tiles of L1 to L5 and then those of P for
each block, whether or not the block ends the utterance (interface
specification, section 4.2). By the time the L5 tiles arrive, the weight
loader knows whether the block is the last of its utterance. After a
block that is not the last, it accepts the 16 P tiles at one beat per
cycle and drops them without an error. The drop starts as soon as the
last L5 tile has been loaded, and it overlaps the computation of the
last two L5 tiles. The sequencer takes the features of the next block as
soon as L5 has issued its last tap, in parallel with the drop, and the
first L1 tile of the next block follows the drop on the weight stream.

4.5 End of an utterance
-----------------------

After the last block of an utterance, three steps run in order:

- The statistics pass. The pooling unit reads the totals of each channel,
  computes the mean and the standard deviation (section 2.5) and hands
  the 512 values to the requantizer, which writes them as the single input
  frame of P.
- The projection. P runs on the MAC array with only frame row 0 valid.
  Its first two tiles are loaded during the statistics pass. The 16 tiles
  of 519 beats come over the weight stream in 520 cycles each, which
  bounds P at about 8,300 cycles. Embedding beat w goes to the scoring
  unit as soon as P tile w has been requantized.
- Scoring. For each embedding beat, the scoring unit reads word w of the
  speaker's enrolled vector and adds the 8 products to the dot product and
  the 8 squares to the squared norm, in 11 cycles. After the last beat it
  forms both sides of the comparison with one shift-and-add multiplier in
  three phases of 23 cycles and sends the decision as the last beat of the
  result packet. Where P has fewer than 16 tiles, zero beats fill the
  packet up to beat 15 in the meantime.

The statistics pass handles one channel every 15 cycles. In each slot the
totals are read, ``sum / N`` and ``sumsq / N`` are divided by restoring
division, one quotient bit per cycle, and the mean is sent on. The totals
of the next channel are read in the next-to-last cycle of the slot,
because the dividers load them from a register behind the macro's read
data. The square root of the previous channel runs in the same slot, and
its result is written back over that channel's totals. Once all means
have been sent, the standard deviations are read back and sent at one per
cycle. The pass takes about 16 x M cycles for M channels, or 4,116 cycles
for M = 256.

The next utterance's features are accepted only once the result packet
has been sent, and none of this work overlaps the next utterance. The
weight loader waits for the next utterance's first feature beat before it
takes its first L1 tile, because the tap count of L1 follows the
descriptors copied at that beat.

5 Memories
==========

5.1 Macros
----------

The block has six single-port SRAM macros from the kit, listed in the
following table. Each is instantiated only in its wrapper, as instance
``u_sram``.

=============  ===================  ==============  ==========================================
Instance       Macro                Size (um)       Contents
=============  ===================  ==============  ==========================================
u_wbuf0        fakeram7_256x256     33.25 x 84.0    Weight tile, first of the ping-pong pair
u_wbuf1        fakeram7_256x256     33.25 x 84.0    Weight tile, second of the pair
u_abuf0        fakeram7_256x256     33.25 x 84.0    Inputs of L1, L3 and L5
u_abuf1        fakeram7_256x256     33.25 x 84.0    Inputs of L2, L4 and P
u_pool_mem     fakeram_256x128      16.72 x 84.0    Pooling totals of 256 channels
u_enroll_mem   fakeram_256x64       16.72 x 42.0    16 enrolled vectors
=============  ===================  ==============  ==========================================

The macros have one cycle of read latency and no write mask. Read data is
valid only in the cycle after a read, and users capture it then. The kit
gives the macros only a typical Liberty view. Their timing carries a
10% derate and the figures that rest on them are estimates. The
simulation uses the project's own behavioral model of each macro, because
the model shipped with the platform ORs the written data into the word.
In the project's model a write replaces the word, and a read in the cycle
of a write returns the old word.

5.2 Weight buffers
------------------

Word w of a weight buffer holds taps 4w to 4w + 3 of the tile's 8
channels. Tap 4w + m occupies bits [64m + 63 : 64m], and byte c of that
field is the weight of channel c, as on the weight beat. The weight loader
writes a word after every fourth weight beat. A buffer holds up to 1,024
taps in its 256 words and has no room for the tile's 8 biases and 8
scales, which the weight loader keeps in registers, one set for each
buffer.

5.3 Activation buffers
----------------------

The activation buffers are frame-major. Frame f of the block (0 to 23)
occupies slot f, which is words 8f to 8f + 7. Word 8f + a holds channels
32a to 32a + 31, channel 32a + b in byte b. A frame of 80 features fills
2.5 words of its slot. The input frame of P, 512 values, fills words 0 to
15 of u_abuf1.

Layers alternate between the two buffers. L1 reads u_abuf0 and writes
u_abuf1, L2 reads u_abuf1 and writes u_abuf0, and so on. L5 writes
nothing back, and the statistics go to u_abuf1 as the input of P. The
feature input writes each block into slots 0 to 23 of u_abuf0.

Words 192 to 255 hold the stashed contexts. When a layer with C > 1 has
issued its last tap and another block follows, the context splicer copies
the last C - 1 input frames of the block into the stash, one word every
three cycles. In the next block the splicer reads the context frames from
the stash directly, and no restore is needed. The stash areas are listed
in the following table for the full network.

=====  ==========  ==============================  ===========
Layer  Buffer      Stash words                     Copy cycles
=====  ==========  ==============================  ===========
L1     u_abuf0     192 to 203 (4 frames x 3)       36
L2     u_abuf1     192 to 207 (2 frames x 8)       48
L3     u_abuf0     204 to 219 (2 frames x 8)       48
=====  ==========  ==============================  ===========

The stash of a layer follows the stashes of the earlier layers that share
its buffer. With W = ceil(Cin / 32) words per frame, a layer needs
(C - 1) x W words, and stash frame m (0 to C - 2) holds block frame
25 - C + m at words base + m x W onwards. The layers of each buffer must
fit the 64 stash words together. Descriptors must therefore keep the sum
over L1, L3 and L5, and the sum over L2 and L4, at 64 words or less. The
full network uses 28 words in u_abuf0 and 16 in u_abuf1.

The requantizer merges its 8 channels into a 32-channel word by
read-modify-write, because the macros have no write mask. Tile j of a
layer with 8-channel tiles writes bits [64(j mod 4) + 63 : 64(j mod 4)]
of word 8f + floor(j / 4).

5.4 Pooling memory
------------------

Word c of u_pool_mem holds the totals of L5 channel c, the sum in bits
[31:0] and the sum of squares in bits [79:32]. Bits [127:80] are written
as zero. During the statistics pass the standard deviation of channel c
replaces its totals.

The pooling unit reads the totals of a channel with the first value of a
run and writes them back after the last. The read data is registered
before the first addition, and the value waits one stage for it. Both
totals are kept in parts of 16 bits. The low part adds the value or its
square, and each higher part adds the carry out of the part below in the
next cycle. Two settle cycles after the last value take the final
carries, so a run of R values takes R + 5 cycles. In the first group of
an utterance the unit starts from zero instead of the stored totals. An
L5 group delivers 8 runs of FRAMES values in about 80 cycles, well within
the T = 256 cycles of the next group.

5.5 Enrolled vectors
--------------------

Word 16s + w of u_enroll_mem holds values 8w to 8w + 7 of speaker s,
value 8w + k in byte k. A word is written only once both of its 32-bit
halves have arrived from the register port, because the macro has no
write mask.

6 Throughput
============

6.1 Required rate
-----------------

For 570 calls at 100 frames per second on a 1.125 GHz clock, the engine
must finish a frame in at most 1,125,000,000 / (100 x 570) = 19,736
cycles. Throughput is measured on back-to-back utterances of 48 frames,
as the cycles between two consecutive result packets divided by 48. A
48-frame utterance thus has a budget of 947,328 cycles. The measure
includes the block overheads and all work at the end of an utterance, and
the rate then holds for any utterance of 48 frames or more.

6.2 Cycles per utterance
------------------------

A block costs 32 tiles x G groups x T cycles, summed over L1 to L5, where
G = ceil(24 / FRAMES). The other costs of a 48-frame utterance are these:

- The 16 P tiles after the first block are dropped in 520 cycles each,
  16 x 520 = 8,320 cycles. About 2 x G x 256 - 263 cycles of it hide
  behind the last two L5 tiles.
- The block overheads are the first L1 tile of each block (407 beats),
  the context stash after the first block (132 cycles) and the drain and
  set-up at each layer boundary (about 70 cycles each), in all about
  1,700 cycles. The features of the first block load in parallel with its
  first tile, and those of the second block during the drop.
- The statistics pass takes 4,116 cycles (section 4.5).
- P takes 16 x 520 = 8,320 cycles on the weight stream.
- Scoring adds about 90 cycles after the last embedding beat.

The costs at FRAMES = 4 and FRAMES = 5 are summed in the following table,
in cycles per 48-frame utterance.

==================================  ===========  ===========
Item                                FRAMES = 4   FRAMES = 5
==================================  ===========  ===========
Lanes                               32           40
Groups per block G                  6            5
MAC, 2 blocks                       940,032      783,360
P tiles dropped, not hidden         5,511        6,023
Block overheads                     1,700        1,700
Statistics pass                     4,116        4,116
P                                   8,320        8,320
Scoring                             90           90
Total                               959,769      803,609
Cycles per frame                    19,995       16,742
Calls                               562          671
==================================  ===========  ===========

6.3 Choice of FRAMES
--------------------

FRAMES = 5 is the design point. FRAMES = 4 misses the goal even if all
overheads but P are left out. Its MAC cycles leave 947,328 - 940,032 =
7,296 cycles per utterance, and P alone needs 16 x 512 = 8,192 MAC cycles
at one frame row. Longer utterances do not help, because the P tiles
dropped after each block that is not the last add about 230 cycles per
frame to the 19,584 MAC cycles per frame of FRAMES = 4. FRAMES = 3
needs 26,112 cycles per frame for the MACs alone. The RTL stays parameterized by FRAMES so that the cell count
at FRAMES = 4 can be measured. At FRAMES = 5 the loop timing report
covers 41 loops.

6.4 Measured rate
-----------------

The testbench run 'workload' streams two full-size utterances of 48
frames back to back, with every source always ready. It measures 16,736
cycles per frame between the last beats of the two result packets
(``FIGURE cycles_per_frame 16736``), which gives 1,125,000,000 / (100 x
16,736) = 672 live calls against the 570 required. The same workload with
FRAMES set to 4 in a run-time copy of the RTL (``scripts/frames_rate.sh
4``, RTL of commit a513217) measures 19,990 cycles per frame, or 562
calls.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The block has two clocks, listed in the following table with their
periods and uncertainties in each mode.

=======  ==============================  ====================================  ==========
Clock    Domain                          Function mode                         Shift mode
=======  ==============================  ====================================  ==========
clk      Core, all units but reg_port    889 ps, uncertainty 27 ps setup       10 ns
                                         and 10 ps hold
cfg_clk  Register port, asynchronous     5 ns, uncertainty 150 ps setup        10 ns
         to clk                          and 10 ps hold
=======  ==============================  ====================================  ==========

The only crossing between the domains is the four-phase handshake of the
register port. Its request and acknowledge levels each pass a two-flop
synchronizer, and the address and data are held stable while the level
that qualifies them is 1. The constraints bound the held fields in both
directions to one clk period, which keeps them at least one core cycle
ahead of the synchronized level. The configuration domain's synchronized
reset also passes a two-flop synchronizer into the core domain, where it
clears the repeat of a write (section 7.3).

In the core domain a write is performed in the first cycle of an access.
A read is answered in the second cycle, because the register selected
within each group of the register map is registered before one group is
selected for the read data. MIN_FRAMES has a registered select
of its own beside those of the groups, so its read takes the same two
cycles.

7.2 Modes
---------

The modes are ``func`` and ``shift`` in all constraint files,
configurations and reports. Scan is full scan with muxed-D flops and
synchronous resets. The block has 8 chains. Chains 0 to 6 are on clk and
chain 7 is on cfg_clk, and no chain mixes clock domains. Clock gates are
ICG cells behind clock_gate, with their test enable on ``test_mode``. In
shift mode both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are
1, and both resets are held inactive.

7.3 Resets
----------

Each reset is synchronized to its own clock by a two-flop synchronizer in
the top and used synchronously. The logic enters reset at the third edge
of its clock after the reset pin falls, or one edge later when the fall
meets an edge, and it leaves reset in the same way after the pin rises.

A reset of one domain leaves the other running. Its effects at the ports
and registers are given in the interface specification, sections 7 and
8. While the core domain is in reset, no stream accepts or offers a beat,
and register accesses wait until the reset ends. AXI4-Stream wants TVALID
low from the assertion of the reset, which the synchronized reset reaches
only at the third clk edge, so result_stream gates its registered valid
with the raw ``rst_n`` on the way to ``res_tvalid``. That gate reaches no
register. The SRAMs are not reset. The enrolled vectors therefore survive
a core reset, while the thresholds, the norms and MIN_FRAMES return to
zero.

The configuration domain sees the core's acknowledge through its
synchronizer, and the requester samples ``reg_ack`` one cfg_clk period
after that, so the core can enter its reset after it has performed a
write and before the requester has seen the acknowledge. reg_bridge
therefore repeats a write whose acknowledge was up within 6 clk cycles
of the core's reset. It holds the access's fields through the reset and
performs the write again when the reset has ended, ahead of any new
request and without a second acknowledge. A write that completed an
enrolled word is not repeated, because the word is in the vector memory,
which the reset keeps, and a repeated half would stay pending. The core
lowers its acknowledge 2 clk cycles (1.8 ns) after the port raises
``reg_ack`` at the earliest, once the fallen request has passed its
synchronizer, and the 6 cycles (5.3 ns) after that reach 2.1 ns past the
requester's sampling edge one cfg_clk period (5 ns) after ``reg_ack``
rose. Every write whose acknowledge the requester first samples after the
core entered its reset is therefore repeated. At the latest the
acknowledge falls 4.4 ns after ``reg_ack`` rises (the crossing's wire
bound of 889 ps, 3 clk cycles and one more for a late first stage), so a
write sampled up to 4.8 ns before the core entered its reset can be
repeated too.

An access that the core performs before the edge that enters its reset
keeps its acknowledge through the reset. The acknowledge can be up for
one clk cycle only before that edge, less than a cfg_clk period, so a
reset that cleared it could leave the port's synchronizer without a
sample of it, and the request, still raised, would be taken again after
the reset: an ENROLL half that completed its word would then be held as
the pending half. The core's acknowledge therefore stays up through the
core reset until the request falls, and the flag that marks a write as
having completed an enrolled word stays too, so that such a write is not
repeated. An access in progress at the edge that enters the reset is not
performed there in any part: every register takes its reset value at
that edge, config_regs writes no enrolled word while the core is in
reset, and reg_bridge does not count the access, so the request is taken
again after the reset.

The repeat flag, the core's acknowledge, the stored-word flag and the
held fields belong to the handshake of the register port, whose state
the configuration reset defines, as the state of reg_port. The core
reset keeps them. The configuration reset, synchronized into the core
domain, clears the two flags and the acknowledge when it meets a core
reset there, and it gives them their value at power-up under the
power-up order of the interface specification, section 8, which keeps
both clocks running during the configuration reset. The configuration
reset reaches the core domain 6.8 to 12.7 ns after ``cfg_rst_n`` falls
and the core reset 1.8 to 2.7 ns after ``rst_n`` falls, and each leaves it
as late after its pin rises, so the flag is cleared whenever the two reset
pins are low together for 12 ns. The interface specification states
15 ns, which leaves a clk cycle and more of margin.

reg_port marks a request that it has acknowledged as answered until it
samples ``reg_req`` at 0, and takes no new request while the mark is set.
The configuration reset leaves the mark as it is, so a request that was
acknowledged before that reset and is still raised after it is not taken
again. ``reg_req`` at 0 clears the mark in any cycle, which gives it its
value at power-up.

Each domain's synchronized reset is ORed into the enable of each clock
gate in that domain, so that gated registers see the reset. The gate of
the held request fields in reg_bridge is the exception: in a core reset
it opens only while the configuration reset is seen too, so that a write
to be repeated keeps its fields. The reset synchronizers, the handshake
synchronizers and the port registers are on ungated clocks.

The minimum length of each reset covers the synchronizer, the clock gate
latch, the longest pipeline that the reset must clear and the handshake
with the other domain. The terms are listed in the following table.

====================  ==================  ======================
Term                  rst_n (clk)         cfg_rst_n (cfg_clk)
====================  ==================  ======================
Synchronizer          3                   3
Clock gate latch      1                   1
Longest pipeline      1                   1
Handshake             17                  3
Sum                   22                  8
Minimum length        32                  8
====================  ==================  ======================

The synchronizer term is its two flops and one cycle for an asynchronous
edge. The gate latch passes the reset to the gated registers one cycle
later. All valid bits of a pipeline are reset at the same edge, and the
pipelines clear in one cycle.

The handshake term of rst_n protects the read data of the register port.
The configuration domain samples the core's read data up to three cfg_clk
periods (15 ns, 17 clk cycles) after the core raises its acknowledge. A
core reset in that window cuts the acknowledge short, and while the
request is still raised the core performs the read again once the reset
has ended. That read must not change the read data before the
configuration domain has sampled it. The handshake term of cfg_rst_n
covers the core's response to the fallen request and the return of the
fallen acknowledge through the configuration domain's synchronizer. The
minimum length of rst_n is rounded up to 32 cycles for margin.

7.4 Scan chains
---------------

The chains are stitched after global placement. Each chain holds scan
flops of one clock only, in the order of a serpentine over bands of 12
cell rows that starts at the south-west corner, where the scan pins are.
The clk flops are split into 7 chains of nearly equal length. The two
flops of each synchronizer stay next to each other in the order of the
data, so that no chain ends on a first stage. The last flop of each chain
drives its scan output through a buffer.

The scan flops (SDFH) have an inverting output only, so every stage of a
chain inverts. A bit applied at scan_in[k] appears at scan_out[k] after as
many shift cycles as the chain has flops, and it is inverted when that
number is odd. The order of a chain follows the placement and its length
the flop count, so the flow writes the chain, position and name of every
scan flop to scan_chains.txt in the run folder, and the shift simulation
reads the chains from that map.

The shift simulation runs the netlist with both clocks at 10 ns and
``scan_en`` and ``test_mode`` at 1. It shifts a 256-bit pattern, followed
by zeros, through every chain and compares each scan output and then the
content of every scan flop with the expected bits.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle with an aspect ratio of 1.6, wide in X. It is
fixed at RTL freeze from the synthesized netlist at a starting utilization
of 53%, which counts the macros. The core height is a whole number of
0.27 um cell rows:

- ``A_core = (A_cells + A_macros) / 0.53``
- ``H_core = 0.27 * ceil(sqrt(A_core / 1.6) / 0.27)``
- ``W_core = 1.6 * H_core``

A_cells is the standard-cell area of the synthesized netlist, and
A_macros = 13,279 um2 is the area of the six macros. The die adds a
margin of 3.456 um on the east and west sides and 2.16 um on the north
and south sides, which keeps the die at 1.6:1 as well. The first
estimate, 48,000 cells of about 0.15 um2, gives a core of 248.8 by
155.5 um.

The synthesized netlist at RTL freeze (commit a513217, run R03) gives
A_cells = 10,663.3 um2, so A_core = 23,942.0 / 0.53 = 45,173.6 um2. The
core is then 623 rows or 168.210 um high and 269.136 um wide
(45,271.4 um2), and the die is 276.048 by 172.530 um, or 47,626.6 um2.

The macros fit this outline with room to spare. The north row of four
weight and activation buffers with its two 20 um channels is 173.0 um
wide, and the east column of the pooling and enrollment memories is
126.0 um high, so the row, the column and the 30 by 30 um south-west
region do not meet (DR-7).

8.2 Macro placement
-------------------

The SRAMs are never rotated, because the kit has one gate direction. Only
the orientations R0, MY, MX and R180 are used. The pins of each SRAM lie
on one vertical edge on M4, the west edge in R0 and MX and the east edge
in MY and R180. A 256x256 macro is 84 um tall in every allowed
orientation, and two of them do not fit one above the other in a core
about 155 um high.

The macros are placed as listed in the following table, with x counted
from the west edge of the core. A halo of 5 um surrounds each macro.

============  ===========  ===========  ===============  ====================================
Instance      Orientation  Pins facing  x (um)           y
============  ===========  ===========  ===============  ====================================
u_wbuf0       MY           east         0                north row, top 12 um below the core
u_wbuf1       R0           west         53.25            north row
u_abuf0       MY           east         86.5             north row
u_abuf1       R0           west         139.75           north row
u_pool_mem    R0           west         W_core - 16.72   top at the core top
u_enroll_mem  R0           west         W_core - 16.72   directly below u_pool_mem
============  ===========  ===========  ===============  ====================================

The four 256x256 macros form one row, 173 um wide, along the north edge.
The two weight buffers face each other across a channel of 20 um, and so
do the two activation buffers. Each channel holds the registers of the
pins that face it and their hold buffers, and the backs of u_wbuf1 and
u_abuf0 abut, because no pins lie there. A strip of 12 um between the row
and the north edge holds the feature and weight port registers and the
weight word assembly.

The pooling and enrollment macros stand in a column on the east edge, with
their pins facing west towards the pooling and scoring logic. The other
logic is placed in the band between the north row and the south edge and
in the space between the row and the column. A region of 30 by 30 um at
the south-west corner holds the register port, the register bridge and
the two reset synchronizers.

The floorplan script checks the fit of this arrangement in the core and
stops on a miss. The gap between the halos of the north row and the east
column must be at least 20 um, the band under the north row at least as
tall as the corner region, and the east edge below the column at least
15 um for the result pins. At the first estimate these are 48.9, 54.4 and
24.4 um.

8.3 Pins
--------

The pin sides follow the macro placement, as listed in the following
table. Pins on the north and south edges are on M5 and pins on the east
and west edges on M4.

=================================  ======  ================================================
Pins                               Edge    Span
=================================  ======  ================================================
clk, cfg_clk, rst_n, cfg_rst_n     south   x = 5 to 11 um, 2 um apart, within 20 um of the
                                           south-west corner
scan_en, scan_in, scan_out,        south   east of the clock pins, up to 15 um past the
test_mode                                  corner region
reg_*                              west    up to the top of the corner region
feat_*                             north   over u_abuf0 and u_abuf1
wgt_*                              north   over u_wbuf0 and u_wbuf1
res_*                              east    from the core bottom to the halo of u_enroll_mem
=================================  ======  ================================================

8.4 Power grid
--------------

Signal routing uses M1 to M7, and M8 and M9 carry power only. The block's
supply pins VDD and VSS are on M9. The layers of the grid are listed in
the following table.

=====  ==========================  ===========  ==========  =========================
Layer  Use                         Width (um)   Pitch (um)  Direction
=====  ==========================  ===========  ==========  =========================
M1     Cell rails                  0.018        0.54        east-west
M2     Rails doubled over M1       0.018        0.54        east-west
M5     Core straps                 0.120        2.7         north-south
M5     Straps over the SRAMs       0.120        2.7         north-south
M6     Straps                      0.288        5.4         east-west
M8     Straps                      1.6          20          east-west
M9     Straps and supply pins      1.6          20          north-south
=====  ==========================  ===========  ==========  =========================

The M1 rails are doubled on M2 so that they reach M5 without a stack of
four cuts on the 18 nm rail. The SRAMs' M4 supply stripes run east-west in
each allowed orientation, and the denser M5 straps of the macro grid cross
them and connect through vias. The core's M5 straps stand 2.7 um apart, so
that each row of the clock hub's channel between the activation buffers,
9.9 um wide inside the SRAM halos, meets at least three straps of each
rail; the channel's rows end at two large clock buffers, where the static
drop is largest (1.36% on VDD and 1.05% on VSS in run R16, against 2.60%
and 2.03% with straps every 5.4 um in run R15). The via arrays between M6
and M8 and between M8 and M9 are spaced to keep the cuts at the kit's
minimum spacing.

The static IR drop is analyzed with 8 mW for each 256x256 macro, 4 mW for
the 256x128 and 2 mW for the 256x64. Because the macros are abstract
views, the drop figures are estimates.

9 Clocking
==========

Both clocks enter within 20 um of the south-west corner. Clock buffers and
clock gates are SLVT. The clk tree is limited to 350 ps of insertion delay
and 80 ps of skew at SS, to match the neighboring engines, and is built to
320 ps and 65 ps, so that routing can vary the tree by 30 ps and 15 ps
without a miss. Insertion and skew are measured as the project's clock
report measures them, from the late arrivals at every register and SRAM
clock pin with the constraints' 5% derate.

The farthest sinks lie near the north-east corner, at the pins of the
pooling macro and at the east end of the array, about 390 um of Manhattan
distance from the clock pins at the first estimate. The clock therefore
runs from the corner in a trunk of large buffers, placed on M6 and M7 with
a non-default rule, to taps over the array, from which the tree builder
drives the registers.

The clock pins of the SRAMs are part of the register tree, so that the
macros are clocked with their registers and need no separate macro tree.

9.1 Insertion budget
--------------------

Run R06, with LVT clock cells, measured 354.4 ps of insertion and 87.8 ps
of skew on the routed layout: 115.3 ps from the clk pin to the hub, the
rest below it. The latest sinks were the two activation buffers, whose
clock buffers stood 20 um from their pins, and registers behind heavily
loaded clock gates. The earliest were registers behind lightly loaded
gates. The budget below follows from those figures.

==============================  ===========  ======================================
Segment                         Budget (ps)  Derivation
==============================  ===========  ======================================
clk pin to hub                  100          R06's 115.3 ps, SLVT cells about 13%
                                             faster (BUFx16f at SS, 20 ps input
                                             slew, 23 fF: 30.0 ps LVT, 25.3 ps
                                             SLVT)
Hub to register and SRAM pins   220          Taps, region trees, gates, registers
Total                           320          Limit 350 less 30 for routing
Skew                            65           Limit 80 less 15 for routing
==============================  ===========  ======================================

SLVT clock cells cost little of the SLVT budget: the tree, its gates and
balance buffers are about 1,600 of some 90,000 cells, against the cap of
25%. A faster tree shortens every clock path alike, so hold at the
registers depends on the skew, which falls with it. The tree stage
estimates every clock wire as M5, which overstates the trunk and tap wires
(on R07 the hub read 133 ps there), so a budget miss at that stage is
reported and the flow goes on. The limits are checked on the routed
layout, at every corner and in both modes.

9.2 Tree structure
------------------

The clk tree is built from the parts listed in the following table. The
core is divided into eight regions, four columns by two rows.

=================  ===============  ==========================================
Part               Cells            Placement
=================  ===============  ==========================================
Root buffer        BUFx16f          At the clk pin, inside the south-west
                                    region
Trunk repeaters    BUFx16f          At most 120 um apart, up to a hub midway
                                    between the centres of the regions'
                                    registers
Taps               BUFx16f          Beside the hub, one for the registers and
                                    one for the clock gates of each region,
                                    in two columns 5 um apart and rows
                                    2.7 um apart, which spread their supply
                                    current over the rails of the channel
                                    that holds the hub
Region trees       BUFx8 to BUFx24  Built by the tree builder below each tap,
                                    with the root buffer in the region
Clock gates        ICGx1 to         At the centre of a group of at most 16
                   ICGx8DC          registers spanning at most 20 um
Balance buffers    BUFx4f           At a clock gate whose registers arrive
                                    early
SRAM clock         BUFx12f          At the SRAM clock pin
buffers
=================  ===============  ==========================================

The trunk nets and the tap nets, which run from the hub to the tree roots
in the regions, take a non-default rule on M6 and M7 of the minimum width
(32 nm) and twice the minimum spacing (64 nm). The plan asked for twice the
minimum width, but the kit's width table on M6 and M7 allows 32 nm, then
160 nm and wider, and its DRC deck flags a 64 nm wire (rules M6.W.3 and
M7.W.3, seen on the layout of run R04).

Clock nets route on M6 and M7, except the leaf nets that drive register,
gate or SRAM clock pins, which the global router keeps on the signal
layers (M2 to M7). Routed with the signal nets on M2 to M7, the trunk took
M4 and M5 and the insertion delay at global route reached 483 ps (run R05);
on M6 and M7 the same tree read 344 ps.

9.3 Clock gates
---------------

Each clock gate drives its registers directly, without a tree of its own.
A gate with more than 16 registers, or with registers spread over more
than 20 um, is therefore copied once for each compact group of them. The
copies share the clock, enable and test enable of the gate, so the gating
of every register is unchanged. Most enables of the netlist thus have
several gates in the layout. R06 allowed 32 registers over 30 um, and 16
of its register clock pins had 75 ps edges at TT against the limit of 60
ps.

9.4 Balance
-----------

The tree builder balances the sixteen region trees at their sinks, which
for the gate taps are the clock inputs of the gates. It does not see the
gates' own delay or their loads, and on R07's first tree the gated
registers spread from 45 ps before the others to 20 ps after them. The
balance is therefore made below the builder, towards the mean arrival at
the ungated registers. A gate whose registers arrive more than 4 ps early
is made smaller, down to ICGx1, which delays its output, as far as the
slew at its registers stays within 55 ps at SS, which leaves room under the
limit of 60 ps at TT for the routed wires. A lightly loaded gate is
no slower when made smaller, so a gate still more than 12 ps early then
gets up to three BUFx4f in series at its clock input. Leaf buffers of the
region trees that drive only registers are made smaller in the same way,
but no buffer is added above the ungated registers. A register that the
tree builder hangs directly on an inner buffer of a tree is moved to the
leaf net within 20 um whose registers arrive nearest the mean: on R07's
first tree, eleven such registers arrived 35 ps before the mean.

The SRAM clock pins are taken off the clock before the tree is built.
Each is then fed by a BUFx12f at its pin, because the pin takes 25 fF and
on R06 a buffer 20 um away spent 17 ps on the wire. The buffer's input
joins the clock net within 20 um of the pin whose arrival, with the
buffer's measured delay, is nearest the mean arrival at the registers.

The balance is made twice: after the tree is built, on the stage's M5
estimate of the clock wires, and again on the global-route guides before
the first repair, since the leaf nets route on the signal layers. The
second pass sizes every gate again and adds buffers where the first left
a gate early.

10 Port timing
==============

10.1 Budgets
------------

The interface budgets in the following table apply to inputs and outputs
alike, at the slow corner in function mode.

==============  =====================  ===========  =======
Interface       Ports                  Clock        Budget
==============  =====================  ===========  =======
Features in     feat_*                 clk          356 ps
Weight tiles    wgt_*                  clk          489 ps
Results out     res_*                  clk          445 ps
Register port   reg_*                  cfg_clk      2.0 ns
==============  =====================  ===========  =======

Each budget counts from the mean arrival of its clock at the block's
registers, as the sign-off does. The clock insertion delay is therefore
outside the port budget. What a port path spends inside the block is the
port register's offset from that mean arrival, its clock-to-output or
setup time, and the buffer between the register and the pin. Every stream
input and output is registered at the port, and the registers on port
paths are held near the mean arrival of their clock. ``res_tvalid`` passes
one gate after its register, which the raw ``rst_n`` holds low in a core
reset (section 7.3).

At the feature input, all framing and counting work on the port register,
and ``feat_tready`` is the registered copy of the framing's take
condition. A beat therefore arrives only while the port register is empty
or being taken. The beat accepted in the cycle in which the framing takes
the last beat of a block stays in the port register until the next block
is loaded. ``feat_tready`` also stays 0 while a beat with ``feat_tlast``
waits in the port register, so that no beat after the end of an utterance
is accepted before the framing has seen that end.

10.2 Drivers and loads
----------------------

The constraints of both modes assume the drivers and loads at the ports
that are listed in the following table.

=========================  ====================================
Ports                      Assumption
=========================  ====================================
All inputs, clocks and     Driven by BUFx4_ASAP7_75t_R
resets included
All outputs                Load of 10 fF
=========================  ====================================

The asynchronous reset inputs enter only their synchronizers. The wire
from ``rst_n`` is bounded to one clk period and the wire from
``cfg_rst_n`` to one cfg_clk period.

11 Sign-off targets
===================

The design is signed off against the targets in the following table, at
SS, 0.63 V and 100 C with 5% OCV, with hold also met at FF.

=====================================  =========================================
Item                                   Target
=====================================  =========================================
clk period                             889 ps, 10 ns in shift mode
clk uncertainty                        27 ps setup, 10 ps hold
cfg_clk period                         5 ns, 10 ns in shift mode
cfg_clk uncertainty                    150 ps setup, 10 ps hold
Feature input budget                   356 ps
Weight input budget                    489 ps
Result output budget                   445 ps
Register port budget                   2.0 ns in and out
Clock insertion delay                  at most 350 ps
Clock skew                             at most 80 ps
Single-cycle loops                     all 41 met at SS, each reported
SLVT cells                             at most 25% of cells, LVT unrestricted
Starting utilization                   53%
Outline                                1.6:1, wide in X
Signal routing                         M1 to M7
Static IR drop                         at most 2% per rail
Throughput                             at most 19,736 cycles per frame
                                       (570 calls)
Placed cells                           about 48,000
=====================================  =========================================

The loop timing report gives the setup slack of each single-cycle loop at
SS, together with the clock insertion delay at the flops of the lane
farthest from the clock corner.

11.1 Repair margins
-------------------

Timing is repaired for the last time on the global-route guides, and the
detailed router then follows those guides. The margins of that repair
cover the gap between the guide estimate and the extracted layout, which
R06 measured as given in the following table.

=============  =====================  ====================  ========
Figure         Last guide estimate    Extracted layout      Margin
=============  =====================  ====================  ========
Setup at SS    -42.4 ps               -60.7 ps              20 ps
Hold at FF     -4.5 ps                -11.0 ps              12 ps
Slew at SS     within 320 ps          24 pins, to 469 ps    20%
Capacitance    within limits          within limits         20%
=============  =====================  ====================  ========

The setup and hold margins are the measured loss, 18.3 ps and 6.5 ps,
rounded up and with 5 ps more on hold for the TT corner, which the repair
does not load. The slews that broke the limit were single long nets of
small gates (an AO21x1 into an activation buffer's write data), which a
repair with a 20% margin buffers. The repair's last round routes only what
it changed, so that its guides are the ones it timed.

With these margins the routed and extracted layouts of runs R07a and R08
moved as given in the following table. Setup used the whole margin in
R08, and hold varied by run, so the ECO stage on the extracted layout
keeps its place.

=====  ===================  ===================  ==================  ==================
Run    Setup, guides (ps)   Setup, routed (ps)   Hold, guides (ps)   Hold, routed (ps)
=====  ===================  ===================  ==================  ==================
R07a   +20.5                +14.7                +9.2                -8.9
R08    +20.0                0.0                  +8.1                +3.9
=====  ===================  ===================  ==================  ==================


11.2 ECO on the routed layout
-----------------------------

The last repair runs on the routed database with its extracted
parasitics. The kit's LVT, RVT and SLVT cells of one name have the same
outline, pins and obstructions; their LEF differ only in the threshold
implant layers, as a comparison of all 212 cells of each flavour shows.
A change of flavour therefore moves no wire, and the extraction read
before it is still the layout's after it. The ECO stage
(``flow/lib/eco.tcl``, ``flow/lib/vt_swap.tcl``) first changes flavours
alone:

* each setup endpoint under 5 ps gets faster cells on its worst path
  (RVT to LVT, LVT to SLVT), and each hold endpoint under 5 ps slower
  ones (SLVT to LVT, LVT to RVT), the launching register included, the
  cell nearest the endpoint first;
* a change is kept only when it raises its endpoint's slack, leaves the
  other check at the cell's outputs and at the worst endpoint at its
  margin or no worse than before, and keeps the cell's output slew under
  300 ps (the Liberty limit is 320 ps at SS); the stage stops if the
  slew or capacitance violations rose;
* the SLVT share stays under 20%, inside the 25% of section 11.

New cells and an incremental reroute follow only where a slack stays
under 1 ps after the swaps, or a slew or capacitance limit is broken;
that repair uses the same 5 ps margins, and the swaps then run again on
its own extraction. R08's ECO, which had only that repair, put five hold
buffers in on wire-load estimates, and its reroute of 29 nets and the new
extraction moved the neighbouring paths by up to 6 ps: the routed
database had met setup and hold, the final layout missed them by 0.3 ps
and 1.0 ps.

Two trial settings take that second branch on a layout that does not
need it, so that it can be run end to end: ``ECO_FLOOR`` replaces the
1 ps floor and ``ECO_REPAIR_HOLD_MARGIN`` the hold margin of the
branch's repair alone (``make signoff ECO_FLOOR=20
ECO_REPAIR_HOLD_MARGIN=8``). Both are empty in the flow; the stage's
content stamp holds their values, so setting or clearing them reruns the
ECO and the stages after it.

The ECO of R08, the flavour swaps on the same routed database (trial
R08b, flow of commit 14b007d), the clean runs R09 and R10 and the forced
trial R10w compare as given in the following table; the final figures
are the sign-off's. The routed databases of R09 and R10 were R08's to the
byte of their parasitics, and their ECOs made the same 13 swaps.

=====  =================================  ===============  ==============  =======
Run    ECO                                Setup, routed    Hold at FF,     Time
                                          to final (ps)    routed to       (min)
                                                           final (ps)
=====  =================================  ===============  ==============  =======
R08    5 hold buffers, 29 nets rerouted   0.0 to -0.3      +3.9 to -1.0    36
R08b   13 flavour swaps, no wire change   0.0 to +9.0      +3.9 to +5.2    6
R09    13 flavour swaps, no wire change   0.0 to +9.0      +3.9 to +5.2    5
R10    13 flavour swaps, no wire change   0.0 to +9.0      +3.9 to +5.2    4
R10w   13 swaps, then (forced) 46 hold    0.0 to +10.4     +3.9 to +6.8    35
       buffers, 246 nets rerouted
=====  =================================  ===============  ==============  =======

R10w forced the second branch with the trial settings above (floor
20 ps, repair hold margin 8 ps) on R10's routed database; its route ended
clean with no ``DRT-1231`` and its sign-off passed.

12 Release 1.3
==============

Release 1.3 adds a minimum utterance length to release 1.2 and mends the
register port and the result stream under reset. An utterance of a few
frames gives a standard deviation near zero in every channel, and exactly
zero at N = 1, so its embedding rests on the means alone and its decision
is not meaningful. The register MIN_FRAMES sets a frame count below which
the decision is a reject and is flagged by SHORT. The changes at the
ports and registers are listed in the interface specification, section 9.
Ports, clocks and constraints are unchanged, and the release adds no
timing exception.

The block is laid out again from the RTL of release 1.3 by the flow of
release 1.2. The patch, the layout ECO and the sign-off configuration
that first added MIN_FRAMES to release 1.2's routed database
(``eco/`` and ``signoff/moira_sve_eco1.toml``) are kept in the tree as
they ran at commit 3651d67. They are outside the build and CI, since the
patch is part of the RTL now.

12.1 Minimum utterance length
-----------------------------

The parts of the RTL that carry MIN_FRAMES are listed in the following
table, each with the reason for its place. The top, moira_sve, only
connects the new signals.

==============  ========================================  ========================================
Module          Change                                    Reason for the place
==============  ========================================  ========================================
config_regs     ``min_frames``, 14 flops on a clock gate  Each RW register of config_regs has a
                of their own, ``u_min_frames_gate``,      gate of its own with the reset ORed
                enabled by a write of index 0x005 or by   into the enable (section 7.3), and the
                the reset                                 new register follows that pattern
config_regs     ``read_min_frames``, a registered select  The read mux of indices 0x000 to 0x00F
                of index 0x005 on the existing read       stays as it is, and the new select
                gate, whose term joins the OR of the      adds one term to its OR
                group selects into ``access_rdata``
feature_ingest  ``utterance_min_frames``, a copy of       The same sampling as the channel count
                MIN_FRAMES loaded when the first beat of  and the speaker, which this unit copies
                an utterance is accepted (``opening``)    at that beat
feature_ingest  ``utterance_short``, registered every     The frame count is kept here. The
                cycle as ``utterance_frames <             14-bit comparison settles long before
                utterance_min_frames``                    the decision, which follows the
                                                          statistics pass, P and scoring
scoring_unit    ``utterance_short`` at bit 62 of the      The bit was zero, and the comparison
                decision beat                             that forms accept is left as it is
result_stream   Bit 63 of the port register               The mask's fan-in is bit 62 and the
                ``res_tdata`` cleared when the beat is    last-beat flag, so the 60-bit comparison
                the last of its packet and its bit 62 is  behind accept is left as it is
                set, on the beat and on the skid path
==============  ========================================  ========================================

None of the change lies on the 41 accumulator loops.

12.2 Register port and result valid under reset
-----------------------------------------------

The four changes for resets are listed in the following table. Section
7.3 gives their timing.

==============  ========================================  ========================================
Module          Change                                    Reason
==============  ========================================  ========================================
reg_bridge      ``repeat_write`` and ``ack_trail``: a     A core reset in the window after the
                write whose acknowledge was up in the 6   core performed a write and before the
                clk cycles before a core reset is         requester sampled its acknowledge
                performed again after it from the held    cleared the register, while the
                fields, with no second acknowledge,       acknowledge still reached the requester
                unless it completed an enrolled word
                (``stored_write``). The configuration
                reset, passed through
                ``u_port_reset_sync``, clears the flag
reg_bridge,     ``cross_ack`` and ``stored_write`` kept   An access performed one clk cycle before
config_regs     through a core reset, and defined by the  the core reset had a one-cycle
                configuration reset; ``cross_ack`` falls  acknowledge that the reset cleared and
                with the request also in the reset. No    the port could miss, and a vector word
                vector word is written while the core is  was written at the edge that enters the
                in reset (``enroll_wr_valid``)            reset, uncounted; either access was
                                                          taken again after the reset
reg_port        ``answered``: set when ``reg_ack``        A configuration reset that met a
                rises, cleared when ``reg_req`` is        request still raised after its
                sampled at 0, kept through the            acknowledge took it as a new request,
                configuration reset, and no request is    performed it with the fields then on
                started while it is set                   the pins and raised a stray ``reg_ack``
result_stream   ``res_tvalid`` is the registered valid    AXI4-Stream wants TVALID low from the
                ``port_valid`` gated by the raw           assertion of ARESETn, which the
                ``rst_n``                                 synchronized reset reaches only at the
                                                          third clk edge
==============  ========================================  ========================================

The repeated write and the answered mark are tested in the bench's reset
runs, and the gate of ``res_tvalid`` in its core reset run. That run also
sweeps the fall of ``rst_n`` in steps of a third of a clk cycle, from 2 to
7 2/3 clk cycles after ``reg_req`` rises, across 18 ENROLL high halves
that complete their word, and checks with dot products that a half
performed before the reset is not held as the pending half after it.
