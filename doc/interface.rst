==============================================
Fuqing-LDPC decoder: interface specification
==============================================

1. Conventions
==============

This document gives every port of the top level ``ldpc_dec`` and of the partition
``ldpc_engine``, every register, the rules of each transfer and the outcome wherever two requests
can meet on one address or resource. The decoding itself, the resets and the timing are given in the
specification, and the pin positions in the integration notes, section 2.

A transfer happens on a rising edge of the interface's clock. Signals are active high unless the
name ends in ``_n``. Every top port is registered (a flop behind each input and ahead of each
output), except the clocks, the resets, the test pins and ``dec_ready``, which drives the load
enables of the output registers and the valid bit of the output stage's skid entry directly so that
a beat can change on the edge that takes it. The pass-through ports are registered next to their
pins. The soft-bit, decoded-output and register ports are registered at the mouths of their
channels between the engines, behind repeater chains about 300 um long (integration notes,
section 4.2). Every engine port, the reset included, is registered inside the engine. Bit 0 of a
bus is its least significant bit, and LLRs are 4-bit two's complement values.

2. Top-level ports
==================

The ports of ``ldpc_dec`` are listed in this table. ``ENGINE_SCAN_CHAINS`` is 64 and
``TOP_SCAN_CHAINS`` is 16, so the scan buses are 272 bits wide.

====================  =====  =====  ==========  ============================================
Port                  Dir    Width  Clock       Description
====================  =====  =====  ==========  ============================================
``clk_core``          in     1                  core clock, 1.0 GHz
``clk_ds``            in     1                  pass-through clock, 777.6 MHz
``clk_cfg``           in     1                  register port clock, 100 MHz
``rst_core_n``        in     1      async       core reset, active low
``rst_ds_n``          in     1      async       pass-through reset, active low
``rst_cfg_n``         in     1      async       register port reset, active low
``sb_data``           in     64     clk_core    16 LLRs, LLR i in bits [4i+3:4i]
``sb_valid``          in     1      clk_core    beat valid
``sb_flush``          in     1      clk_core    with ``sb_valid``, a flush marker beat
``sb_ready``          out    1      clk_core    beat accepted when high with ``sb_valid``
``dec_data``          out    64     clk_core    64 decoded information bits
``dec_valid``         out    1      clk_core    beat valid
``dec_last``          out    1      clk_core    with the 228th beat of a codeword
``dec_status``        out    16     clk_core    codeword status, on every beat
``dec_ready``         in     1      clk_core    beat accepted when high with ``dec_valid``
``cfg_req``           in     1      clk_cfg     request, four-phase
``cfg_write``         in     1      clk_cfg     1 for a write, 0 for a read
``cfg_addr``          in     8      clk_cfg     register index
``cfg_wdata``         in     32     clk_cfg     write data
``cfg_ack``           out    1      clk_cfg     acknowledge, four-phase
``cfg_rdata``         out    32     clk_cfg     read data, valid while ``cfg_ack`` is high
``ds_in_data``        in     512    clk_ds      pass-through data
``ds_in_parity``      in     8      clk_ds      one parity bit for each 64-bit lane
``ds_in_valid``       in     1      clk_ds      pass-through valid
``ds_out_data``       out    512    clk_ds      ``ds_in_data`` two edges later
``ds_out_parity``     out    8      clk_ds      ``ds_in_parity`` two edges later
``ds_out_valid``      out    1      clk_ds      ``ds_in_valid`` two edges later
``scan_en``           in     1                  scan shift enable, 0 in ``func``
``test_mode``         in     1                  test mode, 0 in ``func``
``scan_in``           in     272                scan chain inputs
``scan_out``          out    272                scan chain outputs, the top's own tied low
                                                in RTL
====================  =====  =====  ==========  ============================================

Scan chains 0 to 15 are the top's own (0 to 11 on ``clk_core``, 12 to 14 on ``clk_ds``, 15 on
``clk_cfg``), and chains 16 + 64e to 79 + 64e belong to ``u_engine_<e>``.

3. Soft-bit input and decoded output
====================================

3.1 Soft-bit input
------------------

A beat moves on a ``clk_core`` edge where ``sb_valid`` and ``sb_ready`` are both high.
``sb_ready`` comes from a flop and does not depend on ``sb_valid`` in the same cycle. The source may
hold ``sb_valid`` low between any two beats. A codeword is 1,080 data beats. Beat n of a codeword
holds line positions 16n to 16n+15, LLR i of the beat in bits [4i+3:4i], where line position 0 is
codeword position 384. An LLR of -8 is taken as -7.

``sb_ready`` is low in these cases:

* the next beat would start a codeword and all six channel slots are in use (while the sixth slot
  holds a partly received codeword, ``sb_ready`` is high at most every other cycle);
* the ``CTRL`` enable is 0;
* the core is in reset (specification, section 8.2).

3.2 Flush marker
----------------

A beat with ``sb_flush`` high is a flush marker. It is accepted like a data beat, its ``sb_data`` is
ignored, and it ends the burst. Its effect on each codeword received before it is given in the
specification, section 7.5. A partly received codeword is completed with LLRs of 0, including the
rest of a partly filled 256-bit word, and reported as cut short. Codewords after the marker are
decoded normally and leave after the flushed ones.

3.3 Decoded output
------------------

A beat moves on a ``clk_core`` edge where ``dec_valid`` and ``dec_ready`` are both high.
``dec_valid`` does not wait for ``dec_ready``. While ``dec_valid`` is high and ``dec_ready`` low,
``dec_data``, ``dec_status`` and ``dec_last`` hold. ``dec_valid`` may be low between two beats of
one codeword.

Codewords leave in the order in which they arrived, each as 228 beats. Beat n holds information
bits 64n to 64n+63 of the codeword, bit i of ``dec_data`` being information bit 64n+i and 1 for a
negative APP value. ``dec_last`` is high with beat 227 only. ``dec_status`` is constant over the
228 beats. Its bits are given in this table, bits 0 to 9 coming from the engine's ``job_status``.

=======  ==============  ==============================================================
Bits     Field           Meaning
=======  ==============  ==============================================================
[4:0]    iterations      complete iterations, 0 to 16
[5]      decoded         every check was satisfied; never set together with bit 9
[6]      early           stopped early (zero syndrome and no sign change in an iteration)
[7]      capped          the iteration cap was reached
[8]      pressure        stopped by buffer pressure
[9]      flushed         stopped or never started because of a flush marker
[10]     cut short       received only in part before a flush marker, padded with LLR 0
[12:11]  engine          number of the engine that decoded it
[15:13]  sequence        sequence number modulo 8, counting from 0 after reset
=======  ==============  ==============================================================

Exactly one of bits 6 to 9 is set.

4. Register port
================

4.1 Handshake
-------------

The register port uses a four-phase handshake on ``clk_cfg``, whose steps are given in this table.

=====  ==========  =========================================================================
Step   Side        Action
=====  ==========  =========================================================================
1      master      drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` no later than the edge
                   that raises ``cfg_req``, and holds them until step 3
2      decoder     performs the access in ``clk_core`` and raises ``cfg_ack``; for a read,
                   ``cfg_rdata`` is valid while ``cfg_ack`` is high
3      master      lowers ``cfg_req`` after it has seen ``cfg_ack`` high
4      decoder     lowers ``cfg_ack`` after it has seen ``cfg_req`` low
=====  ==========  =========================================================================

The next request may start once ``cfg_ack`` is low. ``cfg_ack`` and ``cfg_rdata`` come from
``clk_cfg`` flops, and ``cfg_rdata`` is 0 while ``cfg_ack`` is low and during the acknowledge of a
write. The request passes a port register and one more ``clk_cfg`` flop, is synchronised into
``clk_core`` through two flops and served once, and the acknowledge is synchronised back through
two flops. A core reset during an access is the exception (section 7). The latency is not fixed,
and the master must wait for each edge of ``cfg_ack``. A write is performed before ``cfg_ack`` rises.

4.2 Registers
-------------

``cfg_addr`` is a register index. The registers are listed in this table. An unmapped index reads
0 and ignores writes, unused bits read 0, and writes to read-only registers are ignored.

=======  ============  ======  =======  ==========  ================================================
Index    Name          Access  Bits     Reset       Description
=======  ============  ======  =======  ==========  ================================================
0x00     ``CTRL``      RW      [0]      1           enable; 0 stops intake (``sb_ready`` low) and
                                                    dispatch
0x01     ``ITER_CAP``  RW      [4:0]    8           iteration cap, 1 to 16; a write of 0 stores 1,
                                                    and a write whose 32-bit value is above 16
                                                    stores 16
0x02     ``OFFSET``    RW      [2:0]    1           offset beta of the min-sum update
0x03     ``STATUS``    RO      [3:0]    0           engine busy, bit e for ``u_engine_<e>``
                               [6:4]    0           channel slots in use, 0 to 6
                               [10:7]   0           decoded-data slots in use, 0 to 8
0x04     ``DECODED``   RW      [31:0]   0           codewords retired with status bit 5; any write
                                                    clears it
0x05     ``FAILED``    RW      [31:0]   0           codewords retired without status bit 5; any
                                                    write clears it
0x06     ``STOPPED``   RW      [31:0]   0           codewords retired with status bit 8; any write
                                                    clears it
0x07     ``FLUSHED``   RW      [31:0]   0           codewords retired with status bit 9; any write
                                                    clears it
0x08     ``ID``        RO      [31:0]   0x4C445043  identification
=======  ============  ======  =======  ==========  ================================================

The counters are 32 bits wide, wrap, and count a codeword when its last beat is accepted.
``ITER_CAP`` and ``OFFSET`` are sampled when a codeword is dispatched to an engine, so a write
applies to the codewords dispatched after it. A codeword whose first beat is sent after the write's
``cfg_ack`` has risen always uses the new value. A slot is in use, for ``STATUS``, from the first
beat of its codeword (channel slot) or its dispatch (decoded-data slot) until it is freed.

5. Pass-through bus
===================

The pass-through bus has no handshake. On every ``clk_ds`` edge the first stage takes
``ds_in_data``, ``ds_in_parity`` and ``ds_in_valid``, and the second stage takes the first, so each
``ds_out_*`` port shows its ``ds_in_*`` port two edges later. The path holds exactly these two
register stages and nothing else. During a ``rst_ds_n`` reset the valid bit of both stages is 0,
and the data and parity bits keep passing unchanged.

6. Engine ports
===============

6.1 Port list
-------------

The ports of ``ldpc_engine`` are listed in this table. ``LANES`` is 64 and ``SCAN_CHAINS`` is 64.
All are on ``clk_core``.

==================  =====  =====  ==================================================================
Port                Dir    Width  Description
==================  =====  =====  ==================================================================
``clk_core``        in     1      core clock
``rst_core_n``      in     1      synchronised core reset, synchronous, active low
``job_start``       in     1      one-cycle pulse that starts a job
``job_cap``         in     5      iteration cap, 0 to 16, sampled with ``job_start``
``job_offset``      in     3      offset beta, sampled with ``job_start``
``job_stop``        in     1      stop for buffer pressure, a level
``job_abort``       in     1      flush, a level
``job_busy``        out    1      a job is in progress
``job_done``        out    1      one-cycle pulse at the end of a job
``job_status``      out    16     status of the job, bits 0 to 9 as in section 3.3, bits 10 to 15 0
``job_stopped``     out    1      decoding has stopped; the status is known except the syndrome
                                  result
``ld_data``         in     256    one slice of 64 LLRs, LLR k in bits [4k+3:4k]
``ld_valid``        in     1      load beat valid
``ul_data``         out    64     unload beat, in the format of ``dec_data``
``ul_valid``        out    1      unload beat valid
``ul_req``          out    1      ready to unload, a level
``ul_grant``        in     1      one-cycle pulse that starts the unload
``scan_en``         in     1      scan shift enable
``test_mode``       in     1      test mode
``scan_in``         in     64     scan chain inputs
``scan_out``        out    64     scan chain outputs, tied low in RTL
==================  =====  =====  ==================================================================

6.2 Job interface
-----------------

The top pulses ``job_start`` for one cycle, only while ``job_busy`` is low. ``job_busy`` is high
from the cycle after ``job_start`` to the cycle of ``job_done`` inclusive. ``job_done`` is a
one-cycle pulse in the cycle after the last unload beat. ``job_status`` is valid with ``job_done``
and holds up to and including the cycle after the next ``job_start``. ``job_stopped`` rises when
decoding has stopped (early, at the cap, by a stop or by a flush) and stays high up to and
including the cycle after the next ``job_start``. After a stop or flush during
decoding it rises only once the layer in phase 2 has been written back.

``job_stop`` and ``job_abort`` are levels. Once raised, the top holds each until ``job_done``. The
engine's response to each is given in the specification, section 4.2. A cap of 0 is used only
together with ``job_abort``, and the engine then loads and unloads.

6.3 Load port
-------------

After ``job_start`` the top sends 270 load beats, the transmitted slices 6 to 275 in order. The
first may come in the cycle after ``job_start``. The engine accepts a beat in every cycle where
``ld_valid`` is high and has no back-pressure. Gaps between beats are allowed.

6.4 Unload port
---------------

When the engine is ready to unload it raises ``ul_req`` and holds it until ``ul_grant``, and
lowers it in the cycle after the grant. After the grant it sends 228 beats on ``ul_data`` with
``ul_valid``, gaps allowed, without back-pressure.
The top grants one engine at a time.

7. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is given in this table.
Where the order is free, every listed outcome is correct, and the testbench accepts any of them.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Counter clear and counter increment in one cycle
     - The clear wins and the increment is lost.
   * - Read of a counter or of ``STATUS`` and a change of its value
     - The order is free. The read returns the value before or after the change.
   * - ``ITER_CAP`` or ``OFFSET`` write and dispatch
     - The codeword dispatched in the cycle of the write uses the old value. Since dispatch is
       not seen at the ports, the order is free for codewords already received when the write is
       made.
   * - ``CTRL`` enable write of 0 and a beat at the input or a dispatch
     - A beat accepted before ``sb_ready`` falls is kept. A partly received codeword stays in its
       slot until intake resumes. A dispatch in the cycle of the write goes ahead, and later
       ones, flushed codewords too, wait for the enable. Engines that are running finish their
       codewords, and the output goes on. Buffer pressure still applies (specification, section
       7.4). While all six channel slots are in use, none partly received, and a beat waits at
       the input, the oldest unretired codeword is pressure-stopped if it is still decoding, as
       with the enable at 1.
   * - Input write and load read on one channel-buffer macro
     - The write goes first and the read follows one cycle later. The engine sees a gap in
       ``ld_valid``, and the data is unchanged.
   * - Unload write and output read on one decoded-data macro
     - The write goes first and the read follows one cycle later. The output may show a gap in
       ``dec_valid``, and the beats keep their order.
   * - Two engines ready to unload
     - The lower-numbered engine is granted first. Codewords still leave in sequence order.
   * - Two engines idle at a dispatch
     - The lower-numbered engine takes the codeword.
   * - Flush marker and a codeword that stops at the same time
     - The order is free. If the engine had stopped when ``job_abort`` reached it, the abort is
       ignored and the codeword keeps its status. Otherwise it is flushed after k complete
       layers.
   * - Flush marker and the dispatch of a codeword received before it
     - The codeword is flushed with 0 iterations, as a cap-0 job or as an aborted load with the
       same output.
   * - Buffer pressure and an early stop
     - The order is free. If ``job_stop`` reaches the engine by the end of the iteration, that
       iteration does not end early and the codeword is pressure-stopped after k complete layers.
       Otherwise the early stop stands and the stop is ignored. When k is a whole number of
       iterations, the last of which met the early-stop rule, both outcomes give the same data
       and differ only in status bits 6 and 8.
   * - Buffer pressure and the cap
     - The order is free. Both run the syndrome pass, and the status has bit 7 or bit 8.
   * - Flush marker and a pressure stop in progress
     - If ``job_abort`` reaches the engine before ``job_stopped`` rises, the codeword is flushed,
       with bit 9 and without bit 8. Otherwise it keeps its pressure status.
   * - Second flush marker before the first flush has completed
     - Only the codewords that arrived between the two markers are affected by the second.
   * - Register request and ``rst_core_n``
     - A request raised during the core reset waits and is served once after it. A request whose
       access was made before the reset took effect, and whose ``cfg_req`` is still high when the
       reset ends, is served again after the reset: a write takes effect a second time, and a
       read returns the value before or after the reset, or 0. ``cfg_ack`` can then fall while
       ``cfg_req`` is still high, and rise a second time after the master has lowered
       ``cfg_req``, where a master would take it for the acknowledge of its next request. The
       integration notes, section 5, give the reset rule that avoids this.
   * - Register request and ``rst_cfg_n``
     - The request is abandoned. A write whose request had already passed the ``clk_core``
       synchroniser takes effect once, and otherwise not at all, so the master repeats it after
       the reset.

In the cases above, k is the number of complete layers when the engine stops, so the iterations
field is floor(k/12).
