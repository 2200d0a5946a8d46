==========================
Bowral-BDM interface
==========================

1. Conventions
==============

Every port of ``bdm_top`` is sampled or driven at the rising edge of its
clock. A transfer on a valid/ready pair takes place at a rising edge at which
both are high. Cycle counts are given in edges of the named clock. Edge *n*
of a port means the rising edge at which the port is sampled, and a signal
"high at edge *n*" is seen high by a register clocked at that edge.

Bit fields are written high:low. Unused bits of every output word are zero.

2. Ports of ``bdm_top``
=======================

The ports are listed by interface in the following table.

=================  =====  =====  ========  ================================================
Port               Dir    Width  Clock     Function
=================  =====  =====  ========  ================================================
``clk``            in     1      \-        Core clock, 120 MHz
``rst_n``          in     1      async     Core reset, active low
``ring_clk``       in     1      \-        Register-ring clock, 20 MHz
``ring_rst_n``     in     1      async     Ring reset, active low
``ch_data``        in     128    clk       Eight complex samples, sample 0 in bits 15:0
``ch_valid``       in     1      clk       ``ch_data`` holds a word
``ch_start``       in     1      clk       First word of a burst (with ``ch_valid``)
``ch_tag``         in     8      clk       Descriptor index of the burst (with ``ch_start``)
``ch_credit``      out    1      clk       One credit returned for each cycle it is high
``dec_data``       out    32     clk       Header or soft-decision word
``dec_valid``      out    1      clk       ``dec_data`` holds a word
``dec_last``       out    1      clk       Last word of a burst
``dec_ready``      in     1      clk       Decoder accepts the word
``desc_valid``     in     1      clk       Descriptor write request
``desc_addr``      in     8      clk       Descriptor index
``desc_data``      in     64     clk       Descriptor
``desc_ready``     out    1      clk       Write accepted when high with ``desc_valid``
``ring_rx_data``   in     8      ring_clk  Request byte
``ring_rx_valid``  in     1      ring_clk  ``ring_rx_data`` holds a byte
``ring_tx_data``   out    8      ring_clk  Response byte
``ring_tx_valid``  out    1      ring_clk  ``ring_tx_data`` holds a byte
``scan_en``        in     1      \-        Scan shift enable
``test_mode``      in     1      \-        Test mode, bypasses the reset synchronizers
``scan_in``        in     41     \-        Scan chain inputs
``scan_out``       out    41     \-        Scan chain outputs
=================  =====  =====  ========  ================================================

Scan chain *8p + c* (0 to 31) is chain *c* of partition ``u_part``\ *p*.
Chains 32 to 39 are the top's ``clk`` chains and chain 40 is its ``ring_clk``
chain. In functional mode ``scan_en`` and ``test_mode`` are low.

With ``test_mode`` high, ``rst_n`` and ``ring_rst_n`` reach the registers
directly. ``test_mode`` may therefore rise and fall while both resets are
low, and the outputs then keep their reset values of section 7.

3. Sample words and descriptors
===============================

3.1 Sample word
---------------

A sample word holds eight complex samples, two for each chip. Sample *k*
(0 to 7) occupies bits 16k+15:16k, with I in the low byte and Q in the high
byte, both in two's complement. Samples 2m and 2m+1 are the two half-chip
samples of chip *m* of the word, so a word carries four chips in time order.

3.2 Descriptor
--------------

A descriptor is written into the 256-entry table over the descriptor port and
read when a burst with its index starts. Its fields are listed in the
following table. Bits 63:50 are reserved and are written as zero.

=======  =========  ===========================================================
Bits     Field      Meaning
=======  =========  ===========================================================
10:0     seed       Initial state of the second Gold-code register
13:11    sf         Spreading factor: 0 = 16, 1 = 32, 2 = 64, 3 = 128, 4 = 256
25:14    length     Burst length in chips, a multiple of 256 from 768 to 2,048
49:26    freq       Nominal NCO frequency word, two's complement, per sample
=======  =========  ===========================================================

Codes 5 to 7 of ``sf`` and lengths outside the stated range are not
supported, and the soft output of such a burst is undefined.

4. Channelizer port
===================

4.1 Credits
-----------

A credit stands for one bank that is free and whose previous soft output has
left on the decoder link. The block holds eight banks, two in each partition.
``ch_credit`` is high for one cycle for each credit returned, so eight credits
are eight cycles with ``ch_credit`` high, not necessarily consecutive. The
channelizer starts a burst only while it holds a credit, and each ``ch_start``
spends one.

A credit for bank *b* of partition *p* is returned once both of the following
have happened for the last burst written into that bank: the partition has
read the bank for the last time, and the last word of the burst's soft output
has been transferred on the decoder link.

4.2 Bursts
----------

A burst is ``length``/4 words. Its first word carries ``ch_start`` and
``ch_tag`` with ``ch_valid``. The following words carry ``ch_valid`` alone and
may have gaps of any length. The channelizer starts the next burst only after
the last word of the current one. ``ch_start`` and ``ch_tag`` are ignored
without ``ch_valid``.

The block discards every word that does not belong to an accepted burst: words
before the first ``ch_start`` after a reset, words after a burst's last word,
and the words of a burst that started while the block was in reset or while
memory BIST was pending or running (section 9).

The block writes each burst into the next partition, in round-robin order,
that has a bank for which a credit was returned. The first stored sample lies
0 to ``N_LAGS`` - 1 half-chips after the burst's first chip, the code-phase
window of one preamble pass (three chips at ``N_LAGS`` = 6).

5. Descriptor port
==================

A write is accepted at an edge at which ``desc_valid`` and ``desc_ready`` are
both high. The table is single-port, and the read at a burst's start wins over
a write. A write that meets that read waits one cycle in a holding register,
so its table update is one cycle late. Starts accepted on consecutive edges,
which follow bursts of one word, read the table on consecutive edges, and up
to two accepted writes then wait and are written in order once the reads end.
A read returns the latest waiting write to its own address, so every burst
uses the descriptor that the table below gives, whatever the starts before it.

``desc_ready`` is low at the second edge after each accepted ``ch_start``,
whether or not a write met the read. It is otherwise high, except in reset and
while memory BIST is pending or running.

A burst whose ``ch_start`` is accepted at edge *S* reads its descriptor from
the table at edge *S* + 2. The outcome of a write presented in each cycle
around *S* is given in the following table. A write presented at *S* + 2 is
held off by ``desc_ready`` and accepted at the next edge.

==================  ===============  ======================  =======================
Write presented at  Accepted at      Table written at edge   Burst at *S* uses
==================  ===============  ======================  =======================
*S* - 1 or earlier  same edge        acceptance + 2          the new descriptor
*S*                 *S*              *S* + 3                 the previous descriptor
*S* + 1             *S* + 1          *S* + 3                 the previous descriptor
*S* + 2             *S* + 3          *S* + 5                 the previous descriptor
*S* + 3 or later    same edge        acceptance + 2          the previous descriptor
==================  ===============  ======================  =======================

6. Decoder link
===============

Each burst is sent as one header word followed by its soft-decision words, in
the order in which the bursts' ``ch_start`` was accepted. ``dec_last`` is high
on the last word. ``dec_valid``, ``dec_data`` and ``dec_last`` hold their
values until the word is transferred, and ``dec_ready`` may change in any
cycle.

The header word is laid out as in the following table.

=======  =========  =================================================
Bits     Field      Meaning
=======  =========  =================================================
7:0      tag        ``ch_tag`` of the burst
19:8     length     Burst length in chips, from the descriptor
31:20    status     Acquisition status, from the partition (section 10)
=======  =========  =================================================

A burst of length *L* at spreading factor *SF* has *L*/*SF* symbols,
counted from the burst's first chip, so the first pilot symbol is included
even when it is stored partly. Each symbol gives two 6-bit LLRs, I then Q, in
two's complement, where a positive value stands for the bit 0 (a positive
component). LLR *k* of the burst is placed in word 1 + floor(*k*/5) after the
header, in bits 6j+5:6j with j = *k* mod 5. Bits 31:30 and the unused fields of
the last word are zero. The pilot symbols before the demodulation pass's
switch symbol, max(1, 64/SF), carry zero LLRs.

The status field is laid out as in the following table.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
3:0      lag         Chosen lag, the code offset in half-chips (0 to 5), or
                     0xF when the amplitude is below the acquisition
                     threshold of 64
11:4     amplitude   Pilot amplitude, the mean of \|I\| + \|Q\| of the
                     normalized pilot sums at the chosen lag
=======  ==========  ==========================================================

Lag code 0xF marks a burst whose pilot amplitude is below 64. A burst that
was found can be marked too, for example one at a signal amplitude of 48 LSB
whose timing falls between two lags. Its amplitude field and LLRs are sent as
for any other burst, and the demodulation pass still runs at the chosen lag,
so a decoder may drop the burst or try it at its own risk.

7. Resets
=========

7.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. Edge *R* is the second rising edge of ``clk`` at which ``rst_n``
is high. While the core is in reset, up to and including edge *R*,
``ch_credit``, ``desc_ready`` and ``dec_valid`` are low, and every input of
the channelizer, descriptor and decoder ports is ignored.

A core reset drops every burst in flight and every soft output not yet sent.
It keeps LOOP_GAIN, TRACK_GAIN and the descriptor table. BIST_STATUS and
the fail flags read zero after it, or aborted when it met a run. A
descriptor write
accepted before ``rst_n`` falls is completed, because the write path into the
table has no reset. The channelizer's and the decoder's interface logic share
``rst_n``, clearing their credit count and framing with it.

After release:

====================  ======================================================
Edge                  Event
====================  ======================================================
*R* + 2               ``desc_ready`` sampled high, first write accepted
*R* + 2 to *R* + 9    ``ch_credit`` sampled high, eight credits
*R* + 3               first ``ch_start``, on the credit sampled at *R* + 2
====================  ======================================================

A ``ch_start`` sampled before the channelizer holds a credit is discarded and
spends none.

The core's copy of the settings returns to the defaults with the core. A
burst that starts after *R* is therefore demodulated with LOOP_GAIN 0x62 and
TRACK_GAIN 0x03, whatever the ring holds, until the settings transfer that
the release starts completes (section 8.3), at most 69 ``clk`` edges after
*R*.

7.2 Ring reset
--------------

``ring_rst_n`` is released through a two-stage synchronizer on ``ring_clk``.
Edge *Q* is the second rising edge of ``ring_clk`` at which ``ring_rst_n`` is
high. Up to and including edge *Q*, ``ring_tx_valid`` is low and request bytes
are ignored. The first request byte is accepted at edge *Q* + 1.

A ring reset returns the ring registers to their defaults and leaves bursts in
flight running. The core takes the default settings from the first burst that
starts after the transfer of section 8.3 completes. The BIST status is sent
again by the core after either reset, so a ring reset alone does not lose it.

8. Register ring
================

8.1 Frames
----------

A request is a frame of two bytes on consecutive edges with ``ring_rx_valid``
high: a command byte (bit 7 high for a write, bits 6:0 the register address)
and a data byte, which a read ignores. The byte after a complete frame starts
the next frame. A frame can follow the previous one at the next edge.

For each request the node returns a two-byte response frame with
``ring_tx_valid`` high on two consecutive edges. If the data byte of the
request is sampled at edge *T*, the response bytes are sampled at edges
*T* + 2 (the command byte as received) and *T* + 3 (the register's value after
the request). A write to a read-only address is ignored, and its response
carries the register's value. An unused address reads zero.

8.2 Registers
-------------

The ring registers are listed in the following table.

=======  ===========  ======  ======  ========================================
Addr     Name         Access  Reset   Fields
=======  ===========  ======  ======  ========================================
0x00     ID           RO      0xBD    Identification
0x01     CONTROL      W       0x00    bit 0: write 1 to start memory BIST;
                                      reads zero
0x02     BIST_STATUS  RO      0x00    bit 0 done, bit 1 pending or running
                                      (section 9), bit 2 aborted, bit 3 any
                                      macro failed
0x03     BIST_FAIL0   RO      0x00    fail flags of macros 7 to 0
0x04     BIST_FAIL1   RO      0x00    fail flags of macros 15 to 8
0x05     BIST_FAIL2   RO      0x00    bits 1:0: fail flags of macros 17 and 16
0x06     REVISION     RO      0x01    Design revision
0x08     LOOP_GAIN    RW      0x62    bits 3:0 Costas proportional shift,
                                      bits 7:4 Costas integral shift
0x09     TRACK_GAIN   RW      0x03    bits 3:0 DLL gain shift,
                                      bits 7:4 LLR scale shift
=======  ===========  ======  ======  ========================================

Macro 4p + k is macro *k* of partition *p*: 0 and 1 are the low and high
halves of bank 0, 2 and 3 those of bank 1. Macro 16 is the descriptor table
and macro 17 the soft-output buffer.

8.3 Settings and status crossing
--------------------------------

The settings (LOOP_GAIN, TRACK_GAIN and a pending BIST start) are sent from
the ring domain to the core as one bus with a request and acknowledge
handshake. Every write to a settings register, and every release of either
reset, starts a new transfer of all settings. The core keeps the last bus it
received in registers that change only when a transfer completes, and return
to the defaults at a core reset (section 7.1). Each partition takes the
settings at the first word of each burst, so a ring write applies from the
first burst that starts after its transfer completes.

A write whose data byte is sampled at edge *T* starts a transfer at edge
*T* + 1 when none is in flight. Its request and acknowledge each cross a
two-stage synchronizer in both directions, so the transfer is in flight up
to edge *T* + 5, and a write whose data byte is sampled at *T* + 6 or later
finds it done. The release of the ring reset starts a transfer at edge
*Q* + 3, in flight up to edge *Q* + 7. The release of the core reset starts
one at the fourth ``ring_clk`` edge after the first edge that samples the
core's status request, which rises at ``clk`` edge *R* + 35, and it is in
flight up to the eighth edge after that first edge. When no transfer is
in flight, a ring write reaches the core, and a BIST request closes the ports
(``desc_ready`` sampled low, ``ch_start`` discarded), before the response's
last byte is sampled. When a transfer is already in flight, the new one
waits for it, and the write reaches the core, and a BIST request closes the
ports, at most 26 ``clk`` edges after the response's last byte.

The BIST status returns to the ring domain by the same scheme, and is sent
again after either reset.

9. Memory BIST
==============

A write of 1 to CONTROL bit 0 requests a run of March C- over all 18 macros.
BIST_STATUS bit 1 reads 1 from the request until the ring has received the
end of the run, and a request made while it reads 1 is ignored. A request
that meets a core reset before it reaches the core either runs after the
release or ends with BIST_STATUS reading aborted. On a request the
block:

1. stops accepting bursts and descriptor writes (``desc_ready`` low);
2. completes the decoder frame already begun, through ``dec_last``, and sends
   no further frame. That frame is the one the block has started to read
   from the buffer. Its header is sampled with ``dec_valid`` high at most
   four edges after the first edge at which ``desc_ready`` is sampled low
   for the run;
3. drops every burst in flight, and all stored soft output;
4. runs March C- on the 18 macros at the core clock, switching each macro's
   ``A_BIST_EN`` only in a cycle in which neither of its ports is enabled;
5. reports done, busy, and one pass/fail flag for each macro in the ring
   registers;
6. returns credits so that the channelizer again holds eight: one for each
   credit that the channelizer spent or held at the request, and one for each
   burst started during the run. Bursts started while the run is pending or
   running are discarded.

The request reaches the core through the settings crossing of section 8.3,
so the edge at which the ports close is not fixed. A ``ch_start`` accepted
shortly before that edge belongs to a burst in flight and is dropped by
step 3, and one sampled after it is discarded. Which of the two happens is
left free, and in both cases no frame is sent for the burst and its credit
is returned by step 6.

The descriptor table and the soft-output buffer hold the March background
afterwards, so every descriptor must be written again before it is used.
A core reset during a run aborts it, and BIST_STATUS then reads aborted
(bit 2) with done low. A run aborted by a core reset also leaves part of the
March background, so every descriptor must be written again. A core reset
that meets the end of a run leaves BIST_STATUS reading aborted or zero.

10. Partition ``bdm_part``
==========================

10.1 Ports
----------

Every port except ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` is
registered inside the partition at its pin. The ports are listed in the
following table.

=================  =====  =====  ===================================================
Port               Dir    Width  Function
=================  =====  =====  ===================================================
``clk``            in     1      Core clock
``rst_n``          in     1      Synchronized core reset of the top
``scan_en``        in     1      Scan shift enable
``test_mode``      in     1      Test mode
``scan_in``        in     8      Scan chain inputs
``scan_out``       out    8      Scan chain outputs
``wr_valid``       in     1      Sample word of the burst being written
``wr_start``       in     1      First word of a burst, ignored without ``wr_valid``
``wr_data``        in     128    Sample word
``bd_seed``        in     11     Descriptor seed (with ``wr_start``)
``bd_sf``          in     3      Descriptor spreading-factor code (with ``wr_start``)
``bd_len``         in     12     Descriptor length in chips (with ``wr_start``)
``bd_freq``        in     24     Descriptor frequency word (with ``wr_start``)
``cfg_costas_kp``  in     4      Costas proportional shift (taken with ``wr_start``)
``cfg_costas_ki``  in     4      Costas integral shift (taken with ``wr_start``)
``cfg_dll_gain``   in     4      DLL gain shift (taken with ``wr_start``)
``cfg_llr_shift``  in     4      LLR scale shift (taken with ``wr_start``)
``so_valid``       out    1      ``so_data`` holds a word
``so_data``        out    32     Status or LLR word
``so_last``        out    1      Last word of a burst's soft output
``so_ready``       in     1      Top has room for further words
``bank_free``      out    1      High for one cycle when a bank is released
``bist_start``     in     1      High for one cycle to start BIST
``bist_busy``      out    1      BIST running
``bist_done``      out    1      High for one cycle at the end of a run
``bist_fail``      out    4      Pass/fail flag of each macro, valid from ``bist_done``
=================  =====  =====  ===================================================

10.2 Operation
--------------

The top sends a partition a burst only while one of its banks is free. The
partition fills its banks in turn (0, 1, 0, ...) and demodulates them in the
same order, so the *n*-th ``bank_free`` pulse releases the bank of the *n*-th
burst. A bank is complete after ``bd_len``/4 words, and its acquisition pass
starts when the despreader is free.

The soft output of each burst is one status word followed by the LLR words,
laid out as on the decoder link (section 6), with ``so_last`` on the last LLR
word. Bits 11:0 of the status word are the header's status field, and its
other bits are zero.

``so_valid`` is high for one cycle for each word, and the top takes every
word that arrives. Because ``so_ready`` is registered at the partition's pin,
a word sampled at edge *n* is sent only if ``so_ready`` was high at edge
*n* - 2. The top therefore lowers ``so_ready`` while it has room for fewer
than three words from that partition. The partition holds six words, enough
for ``so_ready`` to stay low for at most 110 cycles at SF 16, and SF/16
times as long at larger spreading factors.

``bist_start`` drops the bursts in flight and the soft output not yet sent,
leaves both banks free without a ``bank_free`` pulse, and runs March C- on the
four macros. If ``bist_start`` is sampled at edge *S*, ``bist_busy`` is
sampled high from edge *S* + 2 until ``bist_done``, words sampled from edge
*S* on are ignored, and one more soft-output word and one ``bank_free`` pulse
can arrive at edge *S* + 1. ``bist_done`` is sampled high at edge *S* + 5,126.
