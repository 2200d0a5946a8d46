=============================
Bowral-BDM partition datapath
=============================

1. Pipeline
===========

Each partition despreads one chip, two samples, per cycle. A burst is read
twice from its bank. The acquisition pass reads the 512-chip preamble from the
first stored chip and decides the code phase, the pilot amplitude and the
carrier seeds. The demodulation pass follows in the next cycle and reads the
whole burst from its first stored chip. The next burst's acquisition pass
follows the last chip of the demodulation pass, and every register stage
carries a pass tag, so the despreader never idles while a full bank is
waiting.

The units are listed in data-flow order in the following table.

==============  ===============================================================
Unit            Function
==============  ===============================================================
``rd_sched``    Pass scheduler, read addresses, read registers, chip unpacking
``code_gen``    Gold code, period 2,047
``nco``         24-bit phase accumulator, quarter-wave sine and cosine lookup
``derot``       Two complex multipliers, two register stages
``corr_array``  ``N_LAGS`` half-chip lags, energy and pilot products, decision
``freq_seed``   CORDIC angles, frequency seed and phase seed
``costas``      Discriminator and proportional-integral loop filter
``dll``         Early-late discriminator, half-chip slips
``demap``       Soft demapping to 6-bit LLRs
==============  ===============================================================

A pass has *M* pairs (512 for acquisition, *L* for demodulation), numbered
*m* from 0. Pair *m* holds the stored samples 2\ *m* + *d* and
2\ *m* + 1 + *d*, where *d* is the alignment, and samples outside the stored
burst read as zero. The alignment is zero in the acquisition pass and until
the switch of the demodulation pass (section 4).

The lag accumulators are clocked through a clock gate that is enabled only
while a derotated pair is being accumulated, so the array holds still between
passes. ``scan_en`` forces the gate open.

2. Code and lags
================

The code is the sum modulo 2 of two maximal-length sequences of degree 11,
x\ :sup:`11` + x\ :sup:`2` + 1 started at all ones and
x\ :sup:`11` + x\ :sup:`8` + x\ :sup:`5` + x\ :sup:`2` + 1 started at the
descriptor seed. This is a preferred pair, with cross-correlation values
-65, -1 and 63. Chip bit 0 stands for +1. Chip *c* of a burst uses code
chip *c* mod 2,047, and symbol *n* holds chips *n*·SF to (*n* + 1)·SF - 1.

Lag *i* (0 to ``N_LAGS`` - 1) assumes that burst chip *c* starts at sample
2\ *c* - *i* of the pair stream. At pair *m* it multiplies sample 0 by code
chip *m* + ⌊\ *i*/2⌋ and sample 1 by code chip *m* + ⌈\ *i*/2⌉, and it dumps
symbol (*m* + ⌊\ *i*/2⌋)/SF after pair *m* when *m* + ⌊\ *i*/2⌋ is the last
chip of a symbol. An odd lag then closes its sum with sample 0 and opens the
next with sample 1. Chips before the first stored sample are absent, so only
the first pilot symbol can be partial.

``N_LAGS`` is even, from 6 to 12, because the lags work in pairs that share a
code chip and a symbol end. The prompt is lag *P* = 2·⌊\ ``N_LAGS``/4⌋ (4 at
eight lags), with the early lag *P* + 1 and the late lag *P* - 1 beside it.
The prompt's symbol *n* ends at pair *j*\ :sub:`n` = (*n* + 1)·SF - *P*/2 - 1.

3. Acquisition
==============

Each pilot symbol sum of every lag is normalized to Ŝ (section 7). The
energy of a lag is the sum of \|Ŝ\ :sub:`I`\| + \|Ŝ\ :sub:`Q`\| over the 512/SF
pilot symbols, and the chosen lag is the first lag of highest energy. The
pilot amplitude *A* is that energy divided by the number of pilot symbols.
The pilot products Ŝ\ :sub:`n`·conj(Ŝ\ :sub:`n-1`) are summed over every lag
and every pilot symbol from the second on. Lags away from the code phase add
little to that sum, because their pilot correlations are small and of random
sign.

The frequency seed *f*\ :sub:`seed` is the angle of the product sum divided
by the 2·SF samples of a symbol. The phase seed is the angle α of the chosen
lag's pilot symbol *n*\ :sub:`sw` less 45 degrees, moved back along the
frequency seed by SF - 1/2 samples, plus the alignment step times the
nominal frequency *f*\ :sub:`nom`. It is taken modulo 2\ :sup:`24` and
rounded down to the 16 bits of θ:

θ\ :sub:`seed` = (α·2\ :sup:`8` - 2\ :sup:`21` + (*P* - *lag*)·*f*\ :sub:`nom`
- *f*\ :sub:`seed`·SF + (*f*\ :sub:`seed` >> 1)) >> 8, modulo 2\ :sup:`16`

The last three terms remove the phase step of the alignment change and the
phase that the frequency seed adds before the switch symbol, so that symbol
lands on 1+j.

The status of a burst is laid out as in the following table.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
3:0      lag         Chosen lag, the code offset in half-chips (0 to 11), or
                     0xF when *A* is below the acquisition threshold of 64
11:4     amplitude   Pilot amplitude *A*, mean \|Ŝ\ :sub:`I`\| + \|Ŝ\ :sub:`Q`\|
=======  ==========  ==========================================================

Lag code 0xF is set only in the status word that ``so_pack`` sends. The
alignment change at the switch and the loops use the chosen lag of every
burst.

4. Demodulation and the switch
==============================

The demodulation pass starts with alignment zero, the nominal frequency and
no phase correction, while the decision and the seeds are still being
computed. At the switch pair *j*\ :sub:`sw` = *n*\ :sub:`sw`·SF - *P*/2 the
alignment becomes *P* - *lag*, so that the chosen lag is the prompt, the NCO
frequency becomes the nominal frequency plus the seed, and the phase
correction is loaded with the phase seed. The switch symbol is
*n*\ :sub:`sw` = max(1, 64/SF), the first symbol that starts at least 64
chips into the pass. It is the second symbol at SF 64 and above, the third at
SF 32 and the fifth at SF 16, because the seeds are ready only 44 cycles into
the pass (section 8).

Symbols before the switch symbol drive no loop, and their LLRs are zero.
From the switch symbol on, every prompt symbol drives the Costas loop and the
delay-locked loop. The Costas discriminator is data-aided on the pilot
symbols and decision-directed after them. The last symbol of a pass drives
no loop, because its correction would land after the pass.

The pass schedule of a burst of *L* chips is given in the following table.

===================  ===============  ==========================================
Cycles               Pass             Despreader input
===================  ===============  ==========================================
0 to 511             acquisition      stored chips 0 to 511
512 to 511 + *L*     demodulation     stored chips 0 to *L* - 1, realigned at
                                      *j*\ :sub:`sw` and at every slip
===================  ===============  ==========================================

5. Carrier loop
===============

The carrier loop takes 9 cycles from the read of a symbol's last sample to the
first sample derotated with that symbol's correction. The stages are listed
in the following table, counted from the edge at which the read register
captures the word that holds the symbol's last sample. ``rd_sched`` reads that
word a second time so that this capture falls in the cycle before the chip is
unpacked.

=====  ==========================================================
Cycle  Register
=====  ==========================================================
0      Read register at the macro edge (repeated read)
1      Chip unpack and alignment, sine and cosine of the same pair
2      Derotator multiply
3      Derotator add and round
4      Prompt accumulator holds the symbol sum
5      Costas discriminator
6      Loop filter output (phase correction and frequency integral)
7      Sine and cosine, correction added to the lookup address
8      Derotator multiply with the corrected sine and cosine
9      Derotator output, first corrected sample
=====  ==========================================================

A correction from symbol *n* therefore applies from pair *j*\ :sub:`n` + 6,
and its frequency integral from pair *j*\ :sub:`n` + 7, so it reaches only the
later chips of symbol *n* + 1. No stage may be added to this path.

The loop filter is computed as follows, with the error *e* of section 7.

* Phase correction: θ ← θ + (*e*·2\ :sup:`9`) >> ``costas_kp``, modulo
  2\ :sup:`16`.
* Frequency integral: *F*\ :sub:`i` ← *F*\ :sub:`i` + (*e*·2\ :sup:`17`) >>
  (``costas_ki`` + log2 SF + 1), modulo 2\ :sup:`24`.

The frequency integral is scaled by the symbol length, so the gains mean the
same at every spreading factor. At the defaults (2 and 6) the proportional
gain is about 0.6 of the phase error per symbol and the integral gain
1/16 of it, a damping near 1.5.

6. Code tracking
================

The delay-locked loop compares the early and late sums of each symbol from
the switch symbol on. Its discriminator is
\|Ê\ :sub:`I`\| + \|Ê\ :sub:`Q`\| - \|L̂\ :sub:`I`\| - \|L̂\ :sub:`Q`\|, shifted
right by ``dll_gain`` and accumulated. When the accumulator exceeds *A* the
stream slips by -1 sample (a sample is read twice), and when it falls below
-*A* by +1 sample (a sample is skipped). The accumulator is then cleared. A
slip decided from symbol *n* applies from pair *j*\ :sub:`n` + 12, and the NCO
phase steps by the present NCO frequency (nominal, seed and integral) with
it. A full half-chip error gives a
slip after about eight symbols at the default gain.

7. Fixed-point formats
======================

The formats of every stage are given in the following table. Shifts written
>> are arithmetic, and saturation is symmetric.

=====================  ========  =============================================
Quantity               Format    Rule
=====================  ========  =============================================
Sample                 s8        I and Q of the sample word
NCO phase, frequency   u24       per sample, modulo 2\ :sup:`24`
Phase correction θ     u16       modulo 2\ :sup:`16`
Lookup address         u10       phase[23:14] + θ[15:6], modulo 1,024
Table entry            u7        ⌊127·sin(2π(*i* + 0.5)/1,024) + 0.5⌋, 256
                                 entries, folded by quadrant
Sine, cosine           s8        -127 to 127
Derotator output       s9        (x\ :sub:`I`\ c + x\ :sub:`Q`\ s + 64) >> 7,
                                 (x\ :sub:`Q`\ c - x\ :sub:`I`\ s + 64) >> 7
Symbol sum *S*         s18       sum of ± derotated samples
Normalized sum Ŝ       s8        *S* >> (log2 SF + 1), saturated to ±127
Lag energy             u13       sum over pilot symbols
Pilot product sum      s26       over every lag and pilot symbol
CORDIC input           s17       common shift to 14 significant bits
CORDIC angle           u16       14 vectoring steps, 2\ :sup:`-16` cycle
Frequency seed         s24       (angle·2\ :sup:`8`) >> (log2 SF + 1)
Phase seed             u16       θ\ :sub:`seed` of section 3
Demapper input *y*     s8        Ŝ >> *sh*, *sh* = max(bit length of *A* - 6, 0)
Costas error *e*       s9        *y*\ :sub:`Q` - *y*\ :sub:`I` on pilots,
                                 sgn(*y*\ :sub:`I`)\ *y*\ :sub:`Q` -
                                 sgn(*y*\ :sub:`Q`)\ *y*\ :sub:`I` on data,
                                 with sgn(0) = +1
DLL accumulator        s11       cleared at a slip and at the pass start
LLR                    s6        (*y* >> ``llr_shift``) saturated to ±31
=====================  ========  =============================================

The normalization shift *sh* places the pilot component of the demapper input
between 16 and 31, so the LLRs of a clean burst lie near the top of their
range at ``llr_shift`` 0. The CORDIC negates a vector with x < 0 and starts
its angle at half a cycle (0x8000), else at zero. It then applies 14 steps
with the arctangent table 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20,
10, 5, 3 and 1, and a step adds the table angle when y >= 0 and subtracts it
otherwise.

8. Seed timing
==============

The seeds are computed while the demodulation pass runs. The following table
gives the cycle of each event in simulation, counted from the edge at which
pair 0 of the demodulation pass is unpacked, for ``N_LAGS`` = 12 (the slowest
case) and 8.

=================================================  ========  =======
Event                                              12 lags   8 lags
=================================================  ========  =======
Last pilot dump of the acquisition pass            2         2
Lag decision, amplitude and status                 7         7
Pilot products complete                            14        12
Phase reference angle (17-cycle CORDIC job)        26        26
Frequency and phase seeds ready                    44        44
Switch pair issued                                 58        59
=================================================  ========  =======

The base frequency is loaded one edge after the switch pair is issued. The
CORDIC takes one vectoring step a cycle, because two steps in series do not
fit the slow corner, so the switch cannot come before chip 64 of the pass.
The margin is 14 cycles, and ``rd_sched`` asserts in simulation that the
seeds are ready at the switch.

9. Reads
========

Each macro has a read register that takes its output at every edge with no
logic in front. A half-word (four samples) is read once, in the cycle before
the first pair that needs it is unpacked, and a hold register keeps it for the
following pairs. The half-word that holds the last sample of a prompt symbol
in the demodulation pass is read again, so that the read register captures it
in the cycle before that pair is unpacked, which is cycle 0 of the carrier
loop. A pair that straddles two words takes one sample from each half, from
two different macros. Samples outside the stored burst read as zero and are
not fetched. The bank is released at the issue of the last pair of its
demodulation pass.

10. Throughput
==============

A burst of *L* chips costs 512 + *L* despreader cycles, so a full burst takes
2,560 cycles and four partitions sustain
4 × 2,048 / 2,560 × 120 MHz = 384 Mchip/s. A burst of 768 chips takes 1,280
cycles. A bank is written at up to four chips a cycle, so a full bank fills
in 512 cycles, within the 2,560 that the other bank is read.

The soft output leaves through a queue of six words in ``so_pack``. Within a
demodulation pass an LLR word comes at most once per 2.5 symbols, and the
last two words of a burst can come on consecutive edges. The next burst's
status word follows its acquisition pass, 512 cycles later at every SF. The
densest case is therefore at SF 256 with a 768-chip burst next: the last two
words of one burst, the status word 512 cycles later and both LLR words of
the short burst 768 cycles after that, five words within 1,281 cycles. The
following status word comes 512 cycles later again. At every SF at most
five words arrive while ``so_ready`` stays low for the 110 × SF/16 cycles
that the interface allows (*Bowral-BDM interface*, section 10.2), so the
sixth entry is a word in hand.

11. Reference model
===================

``model/bdm_model.py`` is the bit-exact model of this datapath and
``model/test_model.py`` its self-test. The model's ``dump_trace`` writes the
per-pair and per-symbol values named in sections 2 to 7 for co-simulation of
the units.
