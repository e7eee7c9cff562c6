=====================================
Fuqing-LDPC decoder: specification
=====================================

1. Design
=========

Fuqing-LDPC is the upstream LDPC decoder of one 50G-PON port of an OLT chip, which carries eight
of them. It decodes a quasi-cyclic code of 17,280-bit codewords with 14,592 information bits by
layered offset min-sum, at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) of ASAP7.

The block has two levels. The top level ``ldpc_dec`` contains the input packer, the channel LLR
buffer, the dispatcher, the retirement buffer with the output streamer, the register file and the
pass-through bus of the line card. It instantiates four copies of the hardened partition
``ldpc_engine`` (``u_engine_0`` to ``u_engine_3``), each of which decodes one codeword at a time.
Iterations vary per codeword, and codewords leave in the order in which they arrived.

The plan put 26,000 cells in each partition and 13,000 cells in the top's own logic, 117,000
placed cells in all, with 73 SRAM macros. The first synthesis (run R01) gave 86,599 cells an
engine, 67,273 of them other than buffers, with 22,189 flops, and 16,774 cells at the top (13,123
other than buffers). The engine is larger than planned because of its flops, of which the
row-state banks of section 5.2 alone hold 11,776, and because its 64 lanes hold about 680 cells
each. The planned size is therefore corrected to about 87,000 cells an engine at synthesis and
about 370,000 placed cells for the decoder, within the size limit of each level, and no function is
cut. The lane count ``LANES`` is 64 (section 6.3).

The ports and registers, and every rule that a transfer at a port obeys, are given in the interface
specification. What chip integration needs is given in the integration notes.

2. Code
=======

2.1 Base matrix
---------------

The code has lifting Z = 256 and a base matrix of 12 block rows (layers) and 69 block columns, so a
codeword has 17,664 positions. Blocks 0 to 56 carry the 14,592 information bits and blocks 57 to 68
the parity. The first 384 positions (block 0 and the first half of block 1) are not transmitted, so
a codeword on the line is 17,280 LLRs, positions 384 to 17,663 in order. The decoder gives every
untransmitted position the LLR 0 and still decodes and outputs its bit.

The standard's table could not be entered from the documents on hand. The decoder therefore uses a
stand-in base matrix of the standard's shape, which is named as such in every file that holds or
uses it. Conformance to the standard's table is open. The stand-in follows these rules:

* every layer has row weight exactly 16, so E = 192 circulants in all;
* the parity part is dual diagonal (block 57 has shifts 1, 0 and 1 in layers 0, 6 and 11, and
  block 58 + k appears with shift 0 in layers k and k + 1 for k = 0 to 10), so encoding is by
  back-substitution;
* 53 information blocks have column degree 3 and 4 have degree 2, so no column exceeds degree 3;
* no two circulants of one layer share a block, and the table has no 4-cycle.

Row r of a circulant with shift s in block j connects to column (r + s) mod 256 of block j.

2.2 Table and generated files
-----------------------------

The table is ``code/base_matrix.txt``, one line a layer with entries ``block:shift``. The generator
``tools/gen_code.py`` checks the sizing rules (row weight at most 16, E at most 192, and column
degree x 8 + 7 at most 31 for every block), checks that the parity part has full rank and that
encoded words have a zero syndrome, and writes ``rtl/ldpc_code_pkg.sv`` and
``rtl/ldpc_schedule_rom.sv``. Both generated files say so in their banner.

The generator also fixes the schedule order, the order of the circulants inside each layer. Blocks
shared with the next layer are placed early and blocks shared with the previous layer late, and
pairwise swaps are kept while they reduce stalls. A layer's edges are contiguous in schedule order,
and with every row weight 16, edge e of layer l has the schedule index 16 l + e. The ROM gives, a cycle after its
index, the block (7 bits), the shift (8 bits) and first- and last-in-layer flags.

The main figures of the code are listed in this table.

=======================  ===========  ==============================================
Figure                   Value        Note
=======================  ===========  ==============================================
Lifting Z                256
Layers                   12           layer order 0 to 11 in every iteration
Blocks                   69           57 information, 12 parity
Row weight R             16           every layer
Circulants E             192
Column degree            2 or 3       information blocks; parity blocks 2 (57: 3)
Transmitted slices       270          64 LLRs each, slices 6 to 275
Untransmitted slices     6            slices 0 to 5, LLR 0
Output beats             228          64 bits each, information bits only
C2V magnitude limit      8            ``C2V_MAX``
=======================  ===========  ==============================================

3. Decoding order and arithmetic
================================

3.1 Order
---------

One layer is one block row. Its 256 rows form four row groups of 64 rows, row r = 64g + k with row
group g = 0 to 3 and lane k = 0 to 63. Each cycle the 64 lanes process one row group against one
circulant, so a layer takes 4R = 64 cycles of phase 1 and 64 of phase 2. For each circulant the
engine reads the column block once (two APP words, four 64-LLR slices) and serves the four row
groups from it in four consecutive cycles.

Phase 1 of a layer computes the variable-to-check message (V2C) of every edge, writes it to the V2C
memory and updates the row state. Phase 2 reads the V2C messages back in the same order, forms the
new APP values and writes the column blocks back. Phase 2 of layer l overlaps phase 1 of layer l+1.
The pipeline holds no stale value (section 5.5), so the decoder's state after k complete layers
equals that of the sequential layered decoder after k layers, and the model can be written as a
plain loop over layers.

3.2 Bit-exact rules
-------------------

These rules are shared exactly by the RTL and the reference model. Values are two's complement.

* Input LLR: 4 bits. The value -8 is changed to -7 at the packer. Untransmitted positions are 0.
* APP: 6 bits. The initial APP of a position is its channel LLR.
* Hard decision: 1 when APP < 0, else 0 (APP = 0 gives 0). The sign s(x) is 1 when x < 0.
* Row state of one row in one layer: min1 (5 bits), min2 (5 bits), idx (4 bits, the schedule
  position 0 to 15 of the edge that gave min1) and the sign product (1 bit), 15 bits.
* sat31(x) clamps x to the range -31 to +31.
* The offset beta is the ``OFFSET`` register, 0 to 7, sampled when the codeword is dispatched.

The old check-to-variable message C2V_old of edge e of row r in layer l is 0 in the first
iteration of a codeword. In later iterations it is formed from the row state that layer l left in
the previous iteration:

* m = min2 when e = idx, else min1;
* magnitude = min(max(m - beta, 0), 8);
* sign = sign product XOR the edge's old sign, which is s(V2C) of that edge in the previous
  iteration;
* C2V = -magnitude when the sign is 1, else +magnitude.

Phase 1 takes the edges of each row in schedule order. It forms V2C = sat31(APP - C2V_old). The row
state starts at min1 = min2 = 31, idx = 0 and sign product 0. With v the magnitude of V2C, when v <
min1 the state becomes min2 = min1, min1 = v, idx = e, and otherwise when v < min2 it becomes min2 =
v. The sign product is XORed with s(V2C) in either case. The comparisons are strict, so of two equal
magnitudes the earlier edge keeps idx, and the C2V messages that follow do not depend on the edge
order.

Phase 2 forms C2V_new from the final row state in the same way, with the new edge sign s(V2C), and
writes APP_new = sat31(V2C + C2V_new). The new edge sign is stored for the next iteration.

3.3 Ranges
----------

Every channel LLR has a magnitude of at most 7, every column has degree at most 3 and every C2V
message has a magnitude of at most 8. An APP value is the channel LLR plus at most three C2V
messages, so its magnitude is at most 31, and that of a V2C value is at most 23. Neither saturation
ever acts, and the decoder equals unclipped layered offset min-sum with C2V clipped to 8. The two
saturations stay in the datapath as guards. The generator refuses a table that breaks this bound.

4. Termination and status
=========================

4.1 Checks and early stop
-------------------------

In each iteration, the check of row r of layer l is the XOR of the hard decisions of its 16 columns
as read in phase 1 of that layer. An edge shows a sign change when s(APP_new) differs from the sign
of the APP value read for it in phase 1. A codeword stops early at the end of an iteration (phase 2
of layer 11 written back) in which every check was satisfied and no edge showed a sign change. Its
hard decisions then satisfy every check. The status is decoded and early stop, with the number of
that iteration. An iteration that meets this rule ends in an early stop even when it is the last one
that the cap allows.

The old APP signs of phase 1 are kept for phase 2 in the check-node memory (section 5.3), in two
sets used by alternate layers.

4.2 Cap, pressure stop and flush
--------------------------------

The ways a codeword can end are listed in this table. k is the number of complete layers, and a
layer is complete when its phase 2 has been written back.

=============  ========================================  ============  ===========================
End            Action                                    Iterations    Status bits set
=============  ========================================  ============  ===========================
Early stop     stop after the iteration                  that          decoded, early
                                                         iteration
Cap            syndrome pass after ``cap`` iterations    cap           cap, decoded if the pass
                                                                       finds every check met
Pressure stop  finish the layer in phase 2, then         floor(k/12)   pressure, decoded if the
               syndrome pass                                           pass finds every check met
Flush          finish the layer in phase 2               floor(k/12)   flushed
Cap 0 (flush)  load, then unload                         0             flushed
=============  ========================================  ============  ===========================

The syndrome pass reads every layer's column blocks as in phase 1, 4E = 768 cycles, and writes
nothing. The codeword is decoded when every check of the pass is satisfied.

A stop for buffer pressure (``job_stop``) or a flush (``job_abort``) starts no new phase-1 read
after the engine has seen it. A layer whose phase-1 reads had all started goes on through its phase
2 and is written back completely, so no column block is left half written. A layer whose phase 1 was
cut short is discarded: it writes no APP value, and the pending-write bits that its reads set are
cleared. The state it left in the V2C and check-node memories is never read again. A stop or flush
that arrives during the load lets the load finish, after which a stop runs the syndrome pass with k
= 0 and a flush goes straight to unload. A stop or flush that arrives after the engine has stopped
(early, at the cap, or by an earlier stop) is ignored. When a stop or flush has reached the engine
by the end of an iteration, that iteration ends neither early nor at the cap. A flushed codeword is
never reported as decoded.

The iteration cap is the ``ITER_CAP`` register, 1 to 16, sampled at dispatch. The top uses a cap of
0 only together with a flush, for codewords that have not started (section 7.5).

4.3 Output bits
---------------

Unload sends the information blocks 0 to 56 as four beats a block. Beat b of block j holds columns
64b to 64b+63 of the block, bit i being the hard decision of column 64b+i, so beat n of a codeword
holds information bits 64n to 64n+63. The status word is defined in the interface specification,
section 3.3.

5. Engine
=========

5.1 Units
---------

The engine contains these units:

* the schedule ROM and layer sequencer, with the rotation table and the pending-write scoreboard;
* the APP memory controller with the load and unload paths;
* the cyclic shifter, a funnel that selects a 64-LLR window from two adjacent slices;
* 64 check-node lanes with their row-state registers;
* the V2C buffer;
* the check-node memory controller;
* the write-back path;
* the termination logic, which counts checks and sign changes and runs the syndrome pass.

Each engine gates the clock of its lane array and the chip enables of its memories while it is idle.

5.2 Pipeline and row state
--------------------------

Because phase 2 of layer l overlaps phase 1 of layer l+1, each lane keeps three row-state banks,
each holding the 15-bit state of its four row groups. One holds the old state of layer l+1,
prefetched from the check-node memory during layer l. One holds the state of layer l+1 being built.
One holds the final state of layer l, used by phase 2. The three banks are 64 x 4 x 3 x 15 = 11,520
flops. Edge signs are not held in registers. The old ones stream from the check-node memory a
circulant at a time, and the new ones are taken from the V2C values as phase 2 reads them.

Phase 1 of layer l+1 starts no earlier than phase 2 of layer l, because both address the V2C buffer
by the same entries. Phase 1 of layer l+2 waits until phase 2 of layer l has finished and the old
state of layer l+2 is loaded. Together these cost about 10 cycles a layer. Phase 1 of layer 0 of the
next iteration starts before the early-stop decision of the current one, and its last read waits for
that decision. When the codeword stops, that partial phase 1 is discarded. The path from a layer's
last APP read to its first APP write-back is at most 10 cycles, which an RTL assertion holds.

5.3 Memory maps
---------------

The engine's memories are listed in this table. Each macro is behind its wrapper, which registers
the read data next to the macro.

=================  ==========================  =====  ====================================
Memory             Macro and wrapper           Count  Organisation
=================  ==========================  =====  ====================================
APP LLRs           ``fakeram_256x128``,        6      one bit plane each, 138 of 256 words
                   ``ldpc_sram_256x128``
Check-node memory  ``fakeram_256x128``,        4      16 lanes each, 208 of 256 words
                   ``ldpc_sram_256x128``
V2C buffer         ``fakeregfile_64x64``,      6      one bit plane each, two-port
                   ``ldpc_rf_64x64``
=================  ==========================  =====  ====================================

APP memory. Plane b holds bit b of 128 LLRs. Word 2j holds slices 4j and 4j+1 of block j (LLR k of
slice 4j at word position k, of slice 4j+1 at position 64+k), and word 2j+1 holds slices 4j+2 and
4j+3. A block is stored in the rotation rot[j] of the last layer that wrote it: stored position p
(0 to 255) holds column (p + rot[j]) mod 256.

Check-node memory. Macro m serves lanes 16m to 16m+15, lane 16m+f in bits [8f+7:8f] of each word.
The words of each macro are assigned as in this table.

===============  ======================================================================
Words            Contents (per lane, 8 bits a word)
===============  ======================================================================
16l to 16l+7     compressed state of layer l: a 60-bit vector with row group g in bits
                 [15g+14:15g], each as {sign product, idx, min2, min1} with min1 in the
                 low bits; word w holds bits [8w+7:8w], and bits 60 to 63 are 0
16l+8 to 16l+15  edge signs of layer l: 64 bits, bit 4c+g the sign of circulant c
                 (schedule position) in row group g
192 to 207       old APP signs of phase 1 in two sets, word 192 + 8 x (l mod 2) + w for
                 layer l, in the bit layout of the edge signs
208 to 255       unused
===============  ======================================================================

V2C buffer. Plane b holds bit b of the 64 lanes' V2C values, entry 4c+g for circulant c and row
group g. A read of the entry written in the same cycle returns the old value.

5.4 Rotation and funnel
-----------------------

Row group g of a circulant with shift s in block j needs columns 64g+s to 64g+s+63. With
d = (s - rot[j]) mod 256 these are stored positions 64g+d to 64g+d+63, taken cyclically, which lie
in two adjacent slices of the block. The funnel selects them. Write-back stores window g as slice g
(positions 64g to 64g+63) and sets rot[j] = s, so no inverse shifter is needed. The 69-entry
rotation table (8 bits an entry) is cleared at load and updated at every write-back. Unload reads
each block's recorded rotation, so a codeword unloads correctly after any number of layers,
including none, and after a discarded phase 1.

5.5 Pending-write scoreboard
----------------------------

A 69-bit scoreboard has one bit per block. The bit is set at the block's phase-1 read and cleared
when its second word has been written back. Every phase-1 read waits while its block's bit is set,
however many layers apart the writer is. An RTL assertion checks that no block is read in phase 1
while its bit is set. The syndrome pass and the unload start only after every write-back has
finished, and the scoreboard is cleared then, so the bits set by a discarded phase 1 are dropped.
With the stand-in table's schedule the generator finds a smallest margin of 18 cycles between a
block's write-back and its next read, so the stall does not occur in normal decoding.

5.6 Port usage
--------------

The APP port carries two reads (phase 1 of layer l+1) and two writes (phase 2 of layer l) every four
cycles, which is the whole bandwidth of a single-port macro at full rate. Reads go out on even
cycles and write-backs on odd ones, so the two never meet. Load and unload use the port only while
no layer is in flight. During a layer of 4R = 64 cycles the check-node port carries 16 reads for the
next layer, 16 writes for this layer, 8 writes of old signs and 8 reads of old signs, 48 accesses in
64 cycles. The accesses of phase 1 and phase 2 fall on fixed cycles that never meet, and the
prefetch of the next layer's old state takes the remaining cycles. The V2C buffer is written in
phase 1 and read in phase 2, one entry a cycle each.

5.7 Load and unload
-------------------

The load takes the 270 transmitted slices in position order (slices 6 to 275), one beat of 64 LLRs
a cycle with gaps allowed, and writes a word for every two slices. The engine writes slices 0 to 5
as zero itself. The engine accepts a beat in every cycle. The unload sends 228 beats of 64 bits
after its grant, reading each block with its recorded rotation.

6. Throughput
=============

6.1 Cycle count
---------------

The cycle count of one codeword on an engine is

  C = 276 + I x (4E + S) + 64 + 228 + P + H

where 276 is the load (270 slices plus six written as zero), I the number of iterations, S the
stall cycles of one iteration, 64 the drain of the last layer's phase 2, 228 the unload, P = 768
for the syndrome pass after a cap or pressure stop (0 after an early stop) and H a few cycles of
hand-over. The derived figures below come from the schedule by the table generator. The measured
ones come from the RTL: the cycle counts from a unit run of one engine, and the throughput from the
workload run of the testbench (section 13.1), in which 2 of every 24 codewords never converge.

=============================================  =================  ===========================
Quantity                                       Value              Status
=============================================  =================  ===========================
S, per iteration                               120 cycles         derived (planned)
4E + S, one iteration                          888 cycles         derived (planned)
C at I = 4, early stop                         4,120 + H cycles   derived (planned)
C at I = 16, cap and syndrome pass             15,544 + H cycles  derived (planned)
Four engines at I = 4                          16.8 bits/cycle    derived (planned)
Later iteration, RTL                           892 cycles         measured
C at I = 4, early stop, RTL                    4,041 cycles       measured
Steady-state intake, workload (3.82 iter.)     13.26 Gb/s         measured
Soft-bit input limit                           16 bits/cycle      by the port width
Requirement                                    12.5 Gb/s          the requirements, item 1
=============================================  =================  ===========================

At 1 GHz one coded bit a cycle is 1 Gb/s. At a mean of four iterations the four engines can take
more than the soft-bit input delivers, so intake is limited to 16 Gb/s, 28% above the required
12.5 Gb/s. This margin pays for hand-over cycles, syndrome passes and codewords held back by
in-order retirement.

6.2 In-order retirement and buffer depth
----------------------------------------

A slow codeword holds back the codewords behind it. The buffers hold 13 codewords behind the
oldest (six channel slots and seven further decoded-data slots), which is about 18,000 cycles of
input at 12.5 Gb/s, or about 20 iterations of 888 cycles. The cap is therefore limited to 16, and
buffer pressure (section 7.4) bounds what remains. The throughput figure is measured on a mix of
iterations with a mean of four that includes codewords that never converge.

6.3 Lane count
--------------

``LANES`` = 64 is the only value of the accepted range 32 to 128 that meets the requirement. At 32
lanes a circulant takes eight cycles, one iteration about 1,656 cycles, and four engines reach about
9.6 Gb/s at four iterations. At 128 lanes the row groups of a circulant would take two cycles, but
the single-port APP memory still needs four cycles for its two reads and two writes, so the rate
does not rise while the lane array doubles. The engine is therefore built for 64 lanes only: its
memory maps, the four row groups of a layer and the 64 entries of the V2C buffer follow from that
number.

7. Top level
============

7.1 Soft-bit input and packer
-----------------------------

The soft-bit input delivers 16 four-bit LLRs a beat, 1,080 beats a codeword. The packer changes -8
to -7 and assembles four beats into one 256-bit channel word (one slice of 64 LLRs, beat 0 in bits
[63:0]). A beat with ``sb_flush`` set is a flush marker, carries no LLRs and ends the burst.

7.2 Channel buffer
------------------

The channel buffer is seven 256x256 macros (``ldpc_sram_256x256``) used as 1,792 words, of which
six slots of 270 words are allocated. Slot s holds words 270s to 270s+269 in the global word
address, where the macro is address / 256 and the row is address mod 256. Word w of a slot holds
slice 6 + w. A slot is in use from the first beat of its codeword until the last word of its load
has been read. When no slot is free the input is held off, with the rules of the interface
specification, section 3.1.

7.3 Dispatcher and load bus
---------------------------

The dispatcher takes complete codewords in arrival order and starts each on the lowest-numbered
idle engine, once the codeword's decoded-data slot is also free. It gives every codeword a sequence
number at dispatch, counting from 0 after reset, and the slot sequence mod 8. ``ITER_CAP`` and
``OFFSET`` are sampled at dispatch.

One shared 256-bit load bus carries one slice a cycle to the engine being loaded. It is registered
at the buffer and again at each engine's port. An input write and a load read that meet on one
macro are arbitrated with the write first (interface specification, section 7).

7.4 Buffer pressure
-------------------

When all six channel slots are in use, none partly received, and a beat waits at the input
(``sb_valid`` high, ``sb_ready`` low), the engine holding the oldest unretired codeword receives
``job_stop``, provided that codeword is still decoding, and otherwise no codeword is stopped. A
codeword is still decoding from the end of its load until it stops. A codeword under load is not
stopped, because its slot is freed when the last word of its load has been read (section 7.2), and
a stop would free no slot sooner. ``job_stop`` is held until that engine's ``job_done``. The rule
is the same with the ``CTRL`` enable at 1 and at 0.

The stopped codeword completes the layers whose phase-1 reads had all started (section 4.2), runs
its syndrome pass, unloads and retires with the status of that pass. Its engine then takes the next
codeword, whose slot is freed when its load has been read. With the output ready, a free
decoded-data slot and no other engine waiting to unload, the input is held off for about 1,380
cycles at most, about one and a half iterations of 888 cycles. The terms of that figure are given
in this table.

=====================================================  ============
Step                                                   Cycles
=====================================================  ============
Last layer in flight, from its last phase-1 read to    at most 10
its first write-back (section 5.2)
Phase 2 of that layer (section 3.1)                    64
Syndrome pass (section 4.2)                            768
Unload (section 5.7)                                   228
Reads of the next codeword's load (section 7.2)        270
Sum                                                    1,340
Hand-over: stop, unload grant, dispatch, slot release  about 40
Hold-off, worst case                                   about 1,380
=====================================================  ============

The load of 276 cycles in section 6.1 includes the six slices that the engine writes as zero, which
do not delay the reads. Each unload of another engine that is granted first adds 228 cycles. When
no decoded-data slot is free, the next codeword is dispatched only after the stopped codeword's
last beat has been accepted, which adds its 228 beats of output.

7.5 Flush
---------

A flush marker fails every codeword received before it that has not stopped. The outcome for each
state of a codeword at the marker is given in this table.

=================================  ===============================================  ==============
State at the marker                Action                                           Status
=================================  ===============================================  ==============
Partly received                    padded with LLR 0 (the load sends zero words     flushed, cut
                                   for the missing part), dispatched with cap 0     short, 0
                                   and ``job_abort``                                iterations
Complete, waiting in the buffer    dispatched with cap 0 and ``job_abort``          flushed, 0
                                                                                    iterations
Loading in an engine               ``job_abort``; the load finishes, then unload    flushed, 0
                                                                                    iterations
Iterating in an engine             ``job_abort``; the started layers complete,      flushed,
                                   then unload                                      floor(k/12)
Stopped in an engine               none (``job_stopped`` high)                      kept
Unloaded, waiting or in output     none                                             kept
Received after the marker          decoded normally, after the flushed ones         normal
=================================  ===============================================  ==============

A cap-0 job loads and unloads, so its output is the hard decisions of the channel LLRs. A marker
with no partial codeword pads nothing. A second marker that arrives before the first flush has
completed flushes only what arrived between the two.

7.6 Retirement and output
-------------------------

The decoded-data memory is two 256x256 macros used as eight slots of 57 words, slot s in macro
s / 4 at rows 57 x (s mod 4) to 57 x (s mod 4) + 56. Slots are allocated in sequence order, so the
oldest codeword always has one and no engine waits on a younger codeword. Engines unload one at a
time, the lowest-numbered requesting engine first, into the codeword's slot. An unload write and an
output read that meet on one macro are arbitrated with the write first. The output
streamer sends the oldest codeword, once it is unloaded, as 228 beats with its status on every beat.
A slot is freed and the counters count when the codeword's last beat is accepted.

7.7 Register file
-----------------

The register file is in ``clk_core``. The register port on ``clk_cfg`` uses a four-phase handshake
whose request is synchronised into ``clk_core`` and whose acknowledge is synchronised back, with
address, write data and read data held stable by the protocol. The registers are listed in the
interface specification, section 4.

7.8 Pass-through bus
--------------------

The pass-through bus carries 512 data bits, 8 parity bits (one for each port's 64-bit lane) and a
valid from the north edge to the south edge through exactly two register stages on ``clk_ds``, with
nothing else on its path. The valid bit of both stages is cleared by the synchronised ``rst_ds_n``.
The data and parity bits have no reset, and the parity is neither checked nor changed.

8. Clocks and resets
====================

8.1 Clocks
----------

The clock domains are listed in this table. Each clock's SDC name equals its port name.

============  ======================  ==========================================================
Clock         Frequency               Domain
============  ======================  ==========================================================
``clk_core``  1.0 GHz                 top logic, the four engines, all 73 macros
``clk_ds``    777.6 MHz (1.286 ns),   the two pass-through stages
              asynchronous
``clk_cfg``   100 MHz, asynchronous   register port handshake and port registers
============  ======================  ==========================================================

The crossings are the register-port handshake (request into ``clk_core``, acknowledge into
``clk_cfg``, address, write data and read data held stable by the protocol) and the three reset
inputs. Each synchroniser is an ``ldpc_sync2`` of two flops.

8.2 Resets
----------

Each domain has its own active-low reset input (``rst_core_n``, ``rst_ds_n``, ``rst_cfg_n``). The
input may be asserted and released at any time. It is taken into its domain by a two-flop
synchroniser (``ldpc_reset_sync``) that has no asynchronous clear, so both edges of the internal
reset fall on clock edges and are timed like data. Every other flop has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous one. The clock must run during a reset. The
engines receive the synchronised core reset.

The effect of each reset asserted alone is given in this table. Macro contents are not reset. Edges
are counted from the first edge at which the synchroniser samples the new level of the input.

==============  ===============================================================================
Reset           Effect when asserted alone
==============  ===============================================================================
``rst_core_n``  Every codeword in the decoder is discarded, including those in the buffers and
                engines. Registers and counters return to their reset values and sequence numbers
                restart from 0. ``sb_ready`` and ``dec_valid`` are low from the third ``clk_core``
                edge after assertion. ``sb_ready`` rises on the third edge after the release, so
                the first beat can be taken on the fourth. A register request waits and is served
                after the reset.
``rst_ds_n``    The valid bit of both pass-through stages is 0 from the third ``clk_ds`` edge after
                assertion, so beats in flight are lost. A beat sampled on the third edge after the
                release or later passes normally. Data and parity are not reset.
``rst_cfg_n``   ``cfg_ack`` and ``cfg_rdata`` are 0 from the third ``clk_cfg`` edge after assertion,
                and the request register clears. A request in progress is abandoned by the master.
                A write whose request had already reached ``clk_core`` may or may not take effect,
                and the master must repeat it. ``cfg_req`` is first sampled on the third edge after
                the release.
==============  ===============================================================================

The minimum length of each reset, long enough for its synchroniser and for every pipeline and
handshake that it must clear, is given in every clock in this table. The binding figure is in the
reset's own clock, and the others are rounded up.

==============  ==============  ===============  ==============  ===============
Reset           Time            ``clk_core``     ``clk_ds``      ``clk_cfg``
==============  ==============  ===============  ==============  ===============
``rst_core_n``  16 ns           16 (binding)     13              2
``rst_ds_n``    10.3 ns         11               8 (binding)     2
``rst_cfg_n``   80 ns           80               63              8 (binding)
==============  ==============  ===============  ==============  ===============

Each synchroniser takes two edges and the synchronous resets act on the third, so three edges of
the reset's own clock clear its domain. The configuration reset must also let the core side of the
handshake return to idle (its request falls, and ``clk_core`` drops the acknowledge within about
four cycles), which the remaining five ``clk_cfg`` cycles cover many times over. The other figures
leave the same margin of several edges.

No port accepts a transfer while the logic behind it is in reset. ``sb_ready`` is low and
``dec_valid`` is low during a core reset, the register port gives no acknowledge during a core or
configuration reset, and beats on the pass-through bus are dropped during a ``rst_ds_n`` reset.
A beat accepted in the two cycles between the assertion of ``rst_core_n`` and the internal reset is
discarded with everything else.

9. Modes and scan
=================

The block has two modes, ``func`` and ``shift``. In ``func``, ``scan_en`` and ``test_mode`` are 0.
In ``shift`` every clock runs at 100 MHz and ``scan_en`` and ``test_mode`` are held at 1.

Full scan uses chains of at most 400 flops, each in one clock domain, so no lockup latch is needed.
The top has 16 chains of its own (12 on ``clk_core``, 3 on ``clk_ds``, 1 on ``clk_cfg``) and each
engine has 64, 272 in all. The scan ports stand in the RTL with the outputs tied low, and the chains
are stitched after synthesis. Clock gates are ICG cells behind ``ldpc_clock_gate``, with the test
enable tied to ``test_mode``. No chain ends on the first stage of a synchroniser.

10. Floorplan
=============

10.1 Partition
--------------

Utilization counts standard cells, taps and macros over the core area, measured on the placed
database with scan flops. The partition's size is derived in this table, at 52% utilization and an
aspect ratio of 1.5:1. The cell areas are estimates at 0.13 um2 a cell, and the macro sizes come
from the typical-only fakeram views.

==============================  =================  =================  =========================
Item                            Planned cells      With row state     Note
==============================  =================  =================  =========================
Cells                           26,000             30,000 to 35,000   estimate; first synthesis
                                                                      replaces it
Cell area                       3,400 um2          6,000 um2          estimate
Macros: 10 x 256x128            14,045 um2         14,045 um2         16.72 x 84.0 um each
Macros: 6 x 64x64               1,404 um2          1,404 um2          8.36 x 28.0 um each
Core area at 52%                36,300 um2         41,200 um2
Core outline at 1.5:1           234 x 156 um       248 x 165 um       the outline is fixed at
                                                                      RTL freeze
==============================  =================  =================  =========================

The working outline is 248 x 165 um. The ten 256x128 macros stand in one row along the north long
edge as five facing pairs around shared pin channels, flush with the core edge, with the six APP
macros in the middle and two check-node macros at each end. A pair takes 2 x 16.72 = 33.44 um, so
on 248 um each pair has up to 16 um for its pin channel. The six register files stand along the
south long edge below the lanes. The shifter sits under the APP pin channels, and the lanes fill the
band between the two macro rows, about 53 um high. The ports are on the east short edge, which faces
the top's centre column.

Every macro has its pins on its west edge on M4, so it is placed R0 or MY and never rotated. The
partition routes M1 to M6, and its M6 power straps are its supply pins. Its 486 signal pins (the job
interface 30, load port 257, unload port 67, scan and test 130, clock and reset 2) stand on the east
edge on M4 and M6, about three pins a micron.

The first synthesis replaced the estimate (86,599 cells, 67,273 without buffers, 12,345 um2 of
cells), and the outline was fixed at RTL freeze as measured in this table on the placed database
with scan flops (run R08).

==============================  ===================================
Item                            At RTL freeze
==============================  ===================================
Die                             296.46 x 198.48 um
Core                            294.30 x 196.29 um (1.50:1)
Placed cells                    82,551 (14,096 um2), 7,969 taps
Utilization                     51.5% placed, 54.2% after the tree
==============================  ===================================

10.2 Top
--------

The top is a 2:1 rectangle. The partitions are stacked two on the west (``u_engine_0`` north,
``u_engine_1`` south) and two on the east (``u_engine_2`` north, ``u_engine_3`` south), mirrored so
that each partition's port edge faces a centre column about 160 um wide. With the working partition
outline the top measures about 690 x 345 um, derived in this table.

==================================  =================  ====================================
Item                                Size               Note
==================================  =================  ====================================
Partition                           248 x 165 um       working outline, section 10.1
Centre column                       160 um wide        nine 256x256 macros, top logic, bus
Channels                            10 um              between partitions and column
Width                               2 x 248 + 160 +    core edge margins bring it to
                                    2 x 10 = 676 um    about 690 um
Height                              2 x 165 + 10 =     about 345 um with margins
                                    340 um
Macros: 9 x 256x256                 25,137 um2         33.25 x 84.0 um each
==================================  =================  ====================================

The partitions are placed in these orientations: ``u_engine_0`` R0, ``u_engine_1`` MX,
``u_engine_2`` MY and ``u_engine_3`` R180. The ten large macros of each partition therefore lie
along the die's north or south edge, and the port edges face the column.

The centre column holds the nine 256x256 macros in three tiers of three, facing in pairs, with the
top's logic in the band at mid-height where the west and east channels enter. The pass-through bus
enters at the north edge of the column, is registered there, runs south on M5 and M7 over the
macros and is registered again near the south pins. The soft-bit and decoded-output paths run from
the west pins through the 10 um channel between ``u_engine_0`` and ``u_engine_1``, and the register
port through the channel between ``u_engine_2`` and ``u_engine_3``. Every channel between
partitions, and between a partition and the column, is at most 10 um wide. The channels between a
partition and the column are plain. The west and east channels are not: each holds a bay of 12 rows
along its middle, 2.4 um clear of each engine, with taps and the fixed repeater chains of the
225 port wires (design review C1). That misses the requirement of plain channels, and the miss is
listed in ``signoff/pending``. The top routes to M7, which is the only signal layer over a
partition, and M8 and M9 carry power only.

The top's pins are placed as in this table. The clock, reset and test pins stand beside the
pass-through input because only M7 crosses a partition.

===========  ==========================================================================  ======
Edge         Pins                                                                        Count
===========  ==========================================================================  ======
West         soft-bit input and decoded output, at the channel between ``u_engine_0``    150
             and ``u_engine_1``
East         register port, at the channel between ``u_engine_2`` and ``u_engine_3``     75
North        pass-through input, ``clk_core``, ``clk_ds``, ``clk_cfg``, ``rst_core_n``,  801
             ``rst_ds_n``, ``rst_cfg_n``, ``scan_en``, ``test_mode`` and ``scan_in``,
             in the centre column
South        pass-through output and ``scan_out``, in the centre column                  793
Total                                                                                    1,819
===========  ==========================================================================  ======

The pins on the west and east edges use the horizontal layers M4 and M6, and those on the north
and south edges the vertical layers M5 and M7.

With the partition outline of RTL freeze, the top was fixed as measured in this table on its placed
database (run R11). The middle SRAM tier stands 30 um back from the column's west edge, so that the
west port registers can stand at the mouth of their channel.

The pin channels of the north and south tiers are 12.96 um wide. The decoded-data pair's channel is
25.92 um wide and holds no rows, as the partitions' channels to the column do. The channel buffer's
read multiplexer takes three SRAMs of each outer tier and the middle one, so its centre of gravity
falls on the middle tier. With rows there, the placer filled half of the channel with that
multiplexer, the load-bus register and the retirement registers, and global routing overflowed
over both SRAMs (4,262 overflows after five iterations, trial T20). Without rows it left 5 after ten
(trial T21). The decoded-data read registers therefore stand at the channel's two mouths, about
40 um from the SRAM pins. The wider channel takes 13 um from the logic band east of the pair, and
in run R21 the detailed router met its congestion there and in the port band west of the pair,
so the blocked channel is to go back to 12.96 um.

==============================  ===================================
Item                            At RTL freeze
==============================  ===================================
Die                             812.16 x 407.16 um
Core                            810.00 x 405.00 um (2.00:1)
Channels                        8.04 to 8.05 um, six
Centre column                   201.0 um wide
Placed cells of its own         30,257 (4,751 um2)
==============================  ===================================

10.3 Hold on macro inputs
-------------------------

The macro inputs need 50 ps of hold (55 ps derated) at every corner, on 2,232 inputs an engine and
2,394 at the top. Hold there is met by clocking the macros ahead of their driving registers. The
macros' clock pins are taken off the clock net before the tree is built, so that the tree balances
the registers alone, and each pin then gets a buffer of its own beside the macro, fed two levels
above the leaf buffer of the free-running tree nearest the macro (``flow/common/macro_clock.tcl``).
The kit's delay cells are barred by its own don't-use list, which the technology set-up only
tightens, so the hold repair that remains uses buffers. The hold cells count in the cell budget.

After the engine's tree the repair left 10,446 hold buffers and a hold slack of -2.5 ps (run R10).
Clocking a macro early takes the same time from the hold of its read data: at the global-route
estimate the APP read data into ``low_word``, whose clock passes a clock gate, missed hold by up to
93.7 ps (run R12). The macro clocks must therefore also be set against the registers that capture
the read data, which is open.

In R20 the engine's tree, with its 352 cloned gates and 2,915 buffers, keeps the double-spacing rule
on its 26 trunk nets only, and its global route converged without overflow. Sign-off found no
``low_word`` hold miss. The load port's registers were clocked up to 144 ps after the mean, which
missed hold at the load port's inputs by up to 126.9 ps at FF, and the global route put most clock
wires on M4 while the estimate after the tree takes M5's RC. The step that brings every port register
to within 20 ps of its clock's mean after the tree (``flow/common/port_skew.tcl``) came after R20.

The clock range now starts at M5 at both levels (section 16.1). R22, the engine's ECO round on
R20, routed the engine again within it from R20's placement, split the 16 clock leaves wider than
55 um with a twin buffer, and reached port skew 57.6 ps and hold -54.7 ps at FF at sign-off. The
remaining hold misses sit behind clock wires that run horizontally on M6, whose fitted resistance
is 2.5 times M5's, while the estimate after the tree still takes M5's for every clock wire.

11. Power
=========

The partition grid is M1 and M2 rails with M5 and M6 straps. The top adds M7 straps over the
partitions and an M8 and M9 mesh of wide straps. The supply nets are ``VDD`` and ``VSS``. The
sources are the bumps, each a pad-sized patch of points on the M9 straps, at a pitch of 40 um or
less for each rail.

Static IR drop is within 2.5% of the supply, shared between the levels because their drops add:
0.8% inside a partition and 1.7% in the top. The macro powers used for the IR analysis are given in
this table.

=====================  ==========  ===============  ===========  ==========
Macro                  Power       Per partition    Top          Total
=====================  ==========  ===============  ===========  ==========
``fakeram_256x128``    5 mW        10 (50 mW)                    200 mW
``fakeregfile_64x64``  2 mW        6 (12 mW)                     48 mW
``fakeram7_256x256``   8 mW                         9 (72 mW)    72 mW
Sum                                62 mW            72 mW        320 mW
=====================  ==========  ===============  ===========  ==========

With logic the power density is about 2.3 W/mm2 (estimate). A reference grid on this kit with
50 um bumps read 1.3% at 1.6 W/mm2. Scaled by the density and by the square of the pitch,
1.3% x (2.3 / 1.6) x (40 / 50)^2, 40 um bumps give about 1.2% in the top (estimate), within its
1.7%.

12. Timing
==========

12.1 Constraints
----------------

Timing is signed off at SS and at FF, with 5% OCV early and late on cells and nets and 10% on the
macros, which have only a typical view. The kit has one set of extraction rules, so both corners use
the same extracted RC, with the 5% derate on nets. Figures that rest on the macros' timing are
estimates. The uncertainty is 3% of each period for setup and 8 ps for hold, as in this table.

============  ========  ==========  =================  ================
Clock         Mode      Period      Setup uncertainty  Hold uncertainty
============  ========  ==========  =================  ================
``clk_core``  func      1.000 ns    30 ps              8 ps
``clk_ds``    func      1.286 ns    38.6 ps            8 ps
``clk_cfg``   func      10.0 ns     300 ps             8 ps
every clock   shift     10.0 ns     300 ps             8 ps
============  ========  ==========  =================  ================

The port budgets count from the mean clock arrival at the port registers. The pass-through ports
are registered next to their pins. The soft-bit, decoded-output and register ports are registered
at the mouths of their channels, where the channels meet the centre column, about 300 um from their
pins. A buffer at each pin and ``BUFx12f`` repeaters at a third and two thirds of the channel and at
the mouth drive each of these 225 wires (design review C1). The ports without a register are given
in the interface specification, section 1. The budgets are given in this table, with a 5 fF load
and a ``BUFx4_ASAP7_75t_R`` driver on every port.

======================  ==========  ======  ===========  =================
Ports                   Clock       Edge    Direction    External delay
======================  ==========  ======  ===========  =================
``sb_*``                clk_core    west    both         0 to 450 ps
``dec_*``               clk_core    west    both         0 to 400 ps
``cfg_*``               clk_cfg     east    both         0 to 3.5 ns
``ds_in_*``             clk_ds      north   input        0 to 600 ps
``ds_out_*``            clk_ds      south   output       0 to 600 ps
======================  ==========  ======  ===========  =================

Inside the hierarchy the engine's pin-to-flop and flop-to-pin paths take at most 35% of the period
(350 ps) and the top takes the rest. These budgets are the project's own and are not locked.

12.2 Stage margins and layer RC
-------------------------------

Each stage of the flow reports its worst setup slack at SS, and each has a written setup margin.
The stage's slack less its margin must not be above the extracted sign-off slack of the same level
(the requirements, item 5). The margins are kept in ``flow/common/stage_margins.toml`` with a reason
for each, and ``make stage-margins`` compares them with the stage reports and the sign-off slack
(``setup_slack_func_slow_ns``, else ``setup_slack_ns``). A missing figure fails the check. The
margins of both levels are given in this table.

==================  ======================================  ==========  ==========
Stage               Estimate in the stage report            Engine      Top
==================  ======================================  ==========  ==========
Synthesis           no wires, ideal clocks                  200 ps      350 ps
Placement           placement estimate, ideal clocks        40 ps       60 ps
Clock tree          placement estimate, built tree          0 ps        0 ps
Global route        global-route estimate after repair      0 ps        10 ps
==================  ======================================  ==========  ==========

Each margin is the gap between the stage's slack and the sign-off slack of the level's first
routed run on the fitted layer RC, rounded up to 10 ps, and 0 where the stage read below sign-off.
The engine's come from R20 against -8.0 ps, with the stages at +183.1, -45.1, -73.6 and -38.5 ps.
The top's come from R23 against -22.0 ps, with placement at -79.8 ps (T23), the clock tree at
-44.2 ps and global route at -13.2 ps (T24), and synthesis at +325.8 ps, read on R21 because the
synthesis figure of T23 was not kept. The global-route stage report takes its figures from the
stage's repair step, which writes the slack of its last global-route estimate, because a later
session cannot rebuild that estimate from the saved guides (GRT-0008). ``make stage-margins``
refuses a global-route report that does not name the global-route estimate.

The layer RC of the placement and global-route estimates is fitted to extraction of the engine by
``make rc-fit``. The 500 worst setup paths of the routed engine at SS are timed again, pin for pin,
with each estimate. Scale factors for the resistance and capacitance of M2 to M6, and for the wire
RC of the placement estimate, come from least squares on the stage delays of those paths (a driving
cell and its net), and are written to ``flow/common/layer_rc_fitted.tcl``, which the layer RC of both
levels reads once it is committed. Until the first fit the platform's values stand. M1 and M7 keep the platform's values, since the engine routes neither. On the final routed
engine, 95% of those paths estimated from global routing must be within 5% of the extracted delay,
with a mean bias under 2% (the requirements, item 4). The delay of a path runs from the launching
clock's arrival at its register to the endpoint, so the clock tree's own error is left out of it.

Flat timing (``make flat-timing``) reads the final netlists and SPEF of both levels in one OpenSTA
session for each corner, with the engine's parasitics under each of ``u_engine_0`` to ``u_engine_3``,
and the top's constraints in functional mode. It reports setup and hold of every clock and the
worst paths through each engine's boundary, and fails on a missing input, an unlinked cell or a
loaded driver without parasitics.

12.3 Exceptions
---------------

No blanket false path and no clock group is used. Each crossing has ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``. A reset input is bounded to one period of its
own clock on its way to its synchroniser. The register-port crossings, both ways, are bounded to one
period of ``clk_core`` (1.0 ns), so the held address, data and read data settle before the
synchronised request or acknowledge that samples them. A multicycle or false path inside one clock
needs a proof or a testbench assertion, and every exception has a comment that gives its reason.
``scan_en`` and ``test_mode`` are held by case analysis in each mode.

13. Verification
================

13.1 Testbench
--------------

The top-level testbench ``ldpc_dec_tb`` is self-checking and written from this specification and
the interface specification. It drives the ports only, checks every output codeword against the
reference model's expectations and runs under Verilator. Each run ends with ``BENCH PASS`` or
``BENCH FAIL`` and has a watchdog, and all runs together take less than 40 seconds. The runs and
what each covers are listed in this table.

==============  ===========================================================================
Run             Covers
==============  ===========================================================================
workload        24 codewords of continuous input with the output ready, cap 16, a
                spread of iterations with a mean of about four including codewords that never
                converge; prints ``FIGURE throughput_gbps`` and ``FIGURE avg_iterations``
pressure        output stalled until the six channel slots fill, with the oldest waiting codeword
                in the last slot, and input waits, then released
flush           markers in each state of section 7.5, the output stalled, two markers in a row,
                codewords after the marker, a codeword cut short in each of the six channel
                slots
saturation      all +7, all -7, -8 inputs, zeros, alternating signs; offsets 0 and 7
rotation        cap 1, stops in the first iteration, the unload rotation of a cap-0 job
registers       every register, cap clamping, counters and their clear, ``ID``, unmapped
                addresses, register writes meeting traffic
reset_core      ``rst_core_n`` alone in mid-codeword at its minimum length, asserted and released at
                a random point of the ``clk_core`` cycle with the next beat offered throughout,
                an access in the first cycle after it ends; then resets in each cycle of one
                circulant's write-back in ``u_engine_1``, each followed by decodes on engines
                0 and 1
reset_ds        ``rst_ds_n`` alone in mid-traffic on the pass-through bus, the first beat after
                the release
reset_cfg       ``rst_cfg_n`` alone, in each cycle of a register transfer between clocks
reset_all       all three resets together from a random start state at minimum length, then
                traffic
termination     cap 2, codewords whose status would differ with a sign change taken against the
                V2C sign or a cap status taken without the syndrome pass, then a codeword
                flushed in its first iteration in each of 65 steps, the marker one cycle later
                a step, which covers every cycle of layer 0's phase 2
pressure_load   fourteen codewords fill the decoded-data and channel slots with a beat
                waiting, ``STATUS`` read, ``CTRL`` cleared while the output drains and set
                again; the codeword dispatched then must decode on engine 0 as if alone, and
                the waiting beat must be taken at least 270 cycles after the write's
                request and at most 286 after its acknowledge (section 7.4)
==============  ===========================================================================

For stops whose timing the model cannot predict (pressure and flush), the model lists every
admissible outcome, the CRC-32 of the 228 beats and the status for each number of complete layers,
and the testbench accepts any listed one.

Every run ends with a scan shift, once its functional checks have ended: 480 cycles of ``shift``
(section 9), every clock at 100 MHz and all three in phase, ``scan_en`` and ``test_mode`` at 1,
random bits on every ``scan_in``. Each of the 272 ``scan_out`` bits must either read 0 in every
cycle, as the RTL's tied-low outputs do, or give back its ``scan_in`` bit after 1 to 400 stages,
inverted once a stage, in every cycle after those stages, as a stitched chain does. The run
prints, for the top and for each engine, how many chains were tied low, stitched or neither, and
fails on any that is neither. The pass-through checker stops for the shift, since in a netlist the
pass-through flops then carry scan data.

13.2 Model
----------

The reference model follows sections 2 to 4 bit-exactly and decodes layer by layer. Its parts are
listed in this table.

============================  ======================================================================
File                          Contents
============================  ======================================================================
``model/ldpc_code.py``        table reader, sizing rules, schedule order, stall estimate, encoder
``model/ldpc_model.py``       layered decoder, status, line and unload formats, CRC-32
``model/ldpc_top.py``         top-level expectations of a stimulus script with every admissible
                              outcome
``model/selftest.py``         self-test: the encoder against the syndrome, and the layered decoder
                              against a plain row-by-row one after every layer
``tests/cases/gen_cases.py``  stimulus and expectation files of every testbench run
============================  ======================================================================

The self-test compares the two decoders on a noisy codeword with offset 1, an all -7 word with
offset 0 and a noisier codeword with offset 7, in APP values, row states, edge signs and status.

For the checks of section 13.4 the decoder also takes rules other than the specified ones: a sign
change taken against the V2C sign, a cap or pressure status taken without the syndrome pass, another
C2V limit and APP values without saturation. The defaults are the specified rules.

13.3 Assertions
---------------

The RTL carries these assertions, which are active in every testbench run:

* no phase-1 read of a block whose pending-write bit is set;
* at most 10 cycles from a layer's last APP read to its first write-back;
* no APP read and APP write in one cycle;
* the fixed accesses of the check-node memory on distinct cycles;
* phase 2 of a layer starts no earlier than the last V2C read of the previous layer;
* no codeword opened in the channel buffer while all six slots are in use.

13.4 Own scripts
----------------

The project's own scripts cover what the sign-off command does not measure: a scan shift simulation
through every chain, a short four-state simulation in which no control output is unknown after
reset, flat timing across the hierarchy, utilization, channel widths, the SLVT share (at most 35% of
cells per level), chain length, port skew, the RC fit and the stage margins.

The checks of the arithmetic, termination, flush and reset rules are listed in this table. Each has
a bad case, also run in CI, that passes only when the check rejects its input.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script and bad case
     - Checks
   * - ``tests/model_rules.py``, with ``--bad``
     - The model equals one with unsaturated APP values on 63 noisy codewords and on a region of
       correct bits at +7 kept iterating for 8 iterations. The termination run's codewords end
       otherwise under the V2C-sign rule or a cap status without the syndrome pass, and a pressure
       stop after 118 layers ends otherwise under the latest checks. No state with an information
       block half written in layer 0 is an admissible flush outcome. The bad case uses a C2V limit
       of 31, a clean codeword, a stop after 12 layers and admissible states.
   * - ``tests/reset_edges.sh``, ``tests/cases/reset_edges_bad.sh``
     - Runs reset_core, reset_ds, reset_cfg and reset_all with a checker bound to every reset
       synchroniser and engine reset register, which fails when one changes other than in the time
       step of its clock edge. The bad case uses a synchroniser with an asynchronous clear
       (``tests/cases/reset_sync_async_bad.sv``).
   * - ``tests/reset_structure.py``, ``tests/cases/reset_structure_bad.py``
     - No flop of either synthesised netlist has an asynchronous clear or set that is not tied off,
       and one driven from a reset port is named with the port. The bad case is the top's netlist
       with the core synchroniser replaced by the asynchronous one, mapped to the kit's flops.

14. Sign-off flow
=================

Each level has its configuration in ``signoff/``, which includes the level's locked limits
(``ldpc_engine`` and ``ldpc_dec``). The engine is signed off first. The top is then run with the
engine's LEF, GDS and per-corner Liberty, and is simulated with the engine as RTL. CI runs the lock,
design and bench checks on every change, an early check of the constraints on every level, and the
flow through global placement of the engine. ``make signoff`` rebuilds every level from a clean
checkout to GDS and runs the sign-off command and the own scripts. The design is signed off when one
such run passes at every level and the own scripts pass. Until then each miss is listed in
``signoff/pending`` with its figure.

15. Open items
==============

The RTL is frozen at the state of its last change (the buffer-pressure rule of section 7.4). Later changes need a failing test or a report that calls for them, and are recorded
with that reason. The following items are open:

* conformance to the standard's base matrix, for which a stand-in of the same shape is used;
* the stage margins of section 12.2, set from each level's first routed run on the fitted RC, and
  not yet met on a final run of the top laid out with the current RTL;
* the stall path of the pending-write scoreboard, which the stand-in table's schedule does not reach
  (section 5.5).

16. Flow library
================

16.1 Contents
-------------

Both levels are built by one flow library on the kit's OpenROAD flow, and differ only in their
per-block files. The library is handed over with its technology set-up, cell lists, fitted layer
RC and stage margins. Its parts are listed in this table.

==================================  ================================================================
File                                Contents
==================================  ================================================================
``tools/setup_tech.tcl``            technology set-up (``make tech``): cell lists and layer ranges
                                    from the installed kit and the limits, into ``build/tech``
``flow/common/cells/*.txt``         the set-up's lists as committed, held to a fresh set-up by
                                    ``make check-library``
``flow/common/config.mk``           settings shared by every level, by stage, up to the clock tree
``flow/common/route.mk``            settings from the clock tree on: typical views, layer RC of the
                                    estimates, tree slew target, gate cloning, repair on the
                                    global-route estimate
``flow/common/synth.tcl``           synthesis: the clock gate wrapper mapped by ``clock_gate_map.v``
                                    onto the kit's ICG, the synchronisers kept as hierarchy
``flow/common/scan_swap.tcl``       flops swapped to scan flops after the floorplan
``flow/common/scan_stitch.tcl``     chains stitched by location after global placement
``flow/common/supplies.tcl``        supply pins of every cell that a stage added
``flow/common/layer_rc.tcl``        layer RC of the placement and global-route estimates
``flow/common/macro_clock.tcl``     macro clock pins taken off the tree and put back one level ahead
``flow/common/clock_gates.tcl``     clock gates cloned by location ahead of the tree, and the
                                    tree's double-spacing rule kept on the trunk only
``flow/common/port_skew.tcl``       port registers brought to their clock's mean arrival
``flow/common/post_cts.tcl``        macro clocks onto the built tree, trunk rule, port registers,
                                    port budgets again, repair
``flow/common/grt_repair.tcl``      repair on the global-route estimate
``tools/grt_resume.tcl``            the same repair from the route saved ahead of it
``flow/common/report.tcl``          stage report (``build/flow/LEVEL/reports/ldpc_STAGE.txt``)
``flow/common/views.tcl``           abstract and one-corner Liberty of a hardened level, data
                                    inputs timed at ``VIEW_INPUT_SLEW`` (150 ps) in the slow and
                                    typical views
``flow/common/view_limits.tcl``     that figure as each data input's ``max_transition`` in the
                                    Liberty, which the level above must meet
``flow/common/eco.tcl``             ECO round on the routed database
``flow/common/ci_checks.tcl``       CI checks of a placed level
``flow/common/stage_margins.toml``  setup margin of each stage and level, with its reason
==================================  ================================================================

16.2 Technology set-up
----------------------

The set-up reads the kit's platform (its ``config.mk``, its SS libraries of every flavour and its
technology LEF) and every ``signoff/*.limits.toml``, and writes ``tech.mk`` and ``tech.tcl`` for
the flow and four lists for a new block. It only tightens the kit, and it fails when a list would
loosen it. The lists are given in this table.

===================  ===========================================================================
List                 Derivation
===================  ===========================================================================
``dont_use.txt``     the kit's ``DONT_USE_CELLS``, then the flops without a scan twin, the
                     asynchronous flop, latches and negative-edge flops, then every SLVT
                     buffer, inverter, sequential, tie and clock cell, each line with its
                     source (kit, project, SLVT)
``clock_cells.txt``  the tree buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``, ``BUFx16f``, LVT) and
                     the clock gate ``ICGx1_ASAP7_75t_R``, each checked to be in the kit and the
                     buffers to be off the don't-use list
``slvt_cells.txt``   the SLVT logic gates that remain after the don't-use list, the only SLVT
                     cells that synthesis and repair can choose
``layers.txt``       the kit's routing range (M2 to M7, clock from M4), each level's range to
                     its limits' ``top_layer`` with its ``top_supply_layer``, and the clock range
                     from M5, tighter than the kit's (R20's clock wires on M4 reached 416 ps of
                     slew)
===================  ===========================================================================

The kit bars ``ICG*`` from synthesis and repair. The clock gate is placed only by the wrapper's
map, as the kit's own flow places it. A set-up file whose content is unchanged keeps its date, since
every stage depends on the date of ``tech.mk``. ``make check-library`` runs the set-up again into
``build/tech/check`` and fails on any line of a committed list that differs from it, and on a list
missing or extra. Its bad case (``make check-library-case``) holds lists without the kit's ``ICG*``
(``tests/cases/library_bad``), which the check must reject for that line.

16.3 Fitted layer RC and stage margins
--------------------------------------

The layer RC of the estimates is fitted to the engine's extraction by ``make rc-fit``
(``tools/rc_fit.tcl``), as given in section 12.2, and written to
``flow/common/layer_rc_fitted.tcl``. ``flow/common/layer_rc.tcl`` reads that file once it is
committed, and the platform's values until then, for every level. The fit holds for a new block
on the same layers, and a block that routes M1 or M7 uses the platform's values there.

The stage margins are kept per level in ``flow/common/stage_margins.toml``, each with its reason,
and ``make stage-margins`` (``tools/stage_margins.py``) holds them to the level's sign-off slack. A
new block gets its own table there from its first routed run on the fitted RC. Until then its
margins are not set, and the check fails for it.

16.4 A new block
----------------

A new block is brought up by these files of its own, after the pattern of ``flow/ldpc_engine`` and
``flow/ldpc_dec``:

* ``signoff/BLOCK.limits.toml`` with its ``[routing]`` table, which gives the set-up its layer range
  (``TECH_MAX_ROUTING_BLOCK``); ``make tech`` then rewrites ``layers.txt``, which is committed with
  it;
* ``designs/BLOCK.json`` with its RTL file list, and ``constraints/BLOCK.sdc`` with the modes
  ``func``, ``shift`` and the flow mode selected by ``LDPC_MODE``, and without drivers and derates
  under ``LDPC_SDC_VIEWS``;
* ``flow/BLOCK/config.mk``, which sets ``DESIGN_NAME``, ``DESIGN_NICKNAME`` and ``BLOCK_DIR``,
  includes ``flow/common/config.mk``, and then sets what is the block's own (table below);
* the block's hook scripts in ``flow/BLOCK``: floorplan, pins, power grid and clock tree
  (``clock.tcl``), and any other hook that the table names;
* its stage rules in the Makefile, one ``stage`` call a stage with the block's input files.

The settings that a block gives in its ``config.mk`` are listed in this table.

===================================  =======================================================================
Setting                              Meaning
===================================  =======================================================================
``VERILOG_FILES``                    ``$(call design_files,BLOCK)``, less any hardened sub-block's RTL
``SDC_FILE``, ``LDPC_SDC``           its constraints
``ADDITIONAL_LEFS``, ``MACRO_LIBS``  its macros; a hardened sub-block adds its abstract and
                                     ``SLOW_BLOCK_LIBS``, ``FAST_BLOCK_LIBS``, ``TYPICAL_BLOCK_LIBS``
``GDS_ALLOW_EMPTY``                  ``fake.*`` while the SRAMs are fakeram macros
``DIE_AREA``, ``CORE_AREA``          its outline
``MAX_ROUTING_LAYER``                ``$(TECH_MAX_ROUTING_BLOCK)`` from the set-up, never a layer name
``MACRO_PLACEMENT_TCL``              macro placement of its floorplan
``IO_CONSTRAINTS``                   its pin placement
``PDN_TCL``                          its power grid
``IO_PLACER_H``, ``IO_PLACER_V``     its pin layers
``PLACE_DENSITY``                    its placement density
``LDPC_CHAINS``                      its scan chains by clock, as ``clock {first last}``
``PRE_CTS_TCL``                      its ``clock.tcl``
``POST_CTS_TCL``                     ``flow/common/post_cts.tcl``
optional hooks                       ``TAPCELL_TCL``, ``POST_GLOBAL_PLACE_TCL``, ``POST_DETAIL_PLACE_TCL``,
                                     ``PRE_GLOBAL_ROUTE_TCL``, ``PRE_FINAL_REPORT_TCL``, ``PLACE_PINS_ARGS``
===================================  =======================================================================

A block hook that takes the place of a library hook must run the library's script at its end:
the top's ``POST_GLOBAL_PLACE_TCL`` sources ``scan_stitch.tcl``, and its
``POST_DETAIL_PLACE_TCL`` sources ``supplies.tcl``. A block's ``clock.tcl`` sets
``LDPC_MACRO_CLOCK_BUFFER`` (a buffer of ``clock_cells.txt``) and detaches its macro clocks with
``macro_clock.tcl``.

A block must not change the library's settings: the don't-use list (the Makefile passes the
set-up's), the threshold flavours and corners, the tree buffers, the lowest routing and clock
layers, the synthesis settings, the placement and repair settings and margins, the layer RC file,
or any file of ``flow/common``. A setting that one block needs different is either derived by the
set-up from that block's limits or moved into the library for every level.
