==============================
Reference model and test cases
==============================

1 Design
========

The reference model builds IEEE 802.15.4g MR-OFDM option 1 frames bit for bit,
passes them through a channel with the usual impairments, quantizes them to
the chip's 10-bit front-end format and writes the result as case files for
the chip testbench. It is written in Python 3.11 with numpy only and is run by
``make model``.

The model files are listed below.

.. table:: Model files

   ====================== =====================================================
   File                   Content
   ====================== =====================================================
   model/ofdm_tables.py   constants and small functions of the standard
   model/tx.py            frame builder, PSDU bytes to complex baseband
   model/channel.py       carrier, clock and multipath impairments, noise,
                          quantizer
   model/gen_cases.py     case definitions and case file writer
   model/rx_check.py      floating-point receiver that checks the case files
   ====================== =====================================================

Every rule of the standard that the RTL needs is taken from
``model/ofdm_tables.py``. The standard is IEEE Std 802.15.4g-2012, clause 18.2.
Rules that could not be checked against the standard's text are listed in
section 6.

2 Frame
=======

A frame is the STF, the LTF, the PHR symbols and the data symbols, at
1.3333 MS/s (128 tones of 10.417 kHz). Its sample counts are given below.

.. table:: Frame fields

   ========= ========= ===================================================
   Field     Samples   Content
   ========= ========= ===================================================
   STF       640       4 symbols of 32 + 128, tones ±8 to ±48 in steps of
                       8 at sqrt(104/12), boosted by 1.25; the last 64
                       samples of the fourth symbol are negated
   LTF       320       64-sample prefix (the second half of the symbol),
                       then two 128-sample copies; ±1 on all 104 tones
   PHR       3 x 160   MCS0, 4 x 160 at interleaving depth SF
   Data      N x 160   N from the length, MCS and depth (section 3.5)
   ========= ========= ===================================================

Symbol ``n`` counts from the first PHR symbol (0). It selects pilot set
``n mod 13`` and the pilot values, which are BPSK bits of a PN9 sequence
(seed 0x1FF) that runs on from the first PHR pilot, eight bits a symbol in
ascending tone order. The data tones of a symbol are the 96 active tones
that are not pilots in that symbol, in ascending order.

3 Bit processing
================

3.1 PHR
-------

The PHR holds 36 bits, sent at MCS0 and not scrambled. At depth SF it is
followed by 12 zero bits to fill one interleaver block. The bit layout is
given below.

.. table:: PHR bits

   ======= ======================================================
   Bits    Field
   ======= ======================================================
   0-4     rate (MCS), most significant bit first
   6-16    PSDU length in octets, most significant bit first
   19-20   scrambler seed index
   22-29   HCS
   30-35   tail, zero
   ======= ======================================================

The HCS is the CRC-8 with generator x^8 + x^2 + x + 1 over bits 0 to 21, with
the register preset to ones and the result complemented.

3.2 Scrambler
-------------

The data field is the PSDU (octets sent least significant bit first), 6 tail
bits and the pad bits. All of it is added modulo 2 to a PN9 sequence
(x^9 + x^4 + 1) started from the seed that the PHR selects (0x017, 0x01C,
0x177 or 0x17C), after which the 6 tail bits are set to zero. Seed bit ``n``
is register bit ``n``. Each step forms bit 0 xor bit 5, shifts right and
enters the new bit at bit 8, and the new bit is the sequence bit.

3.3 Code and interleaver
------------------------

The convolutional code has K = 7, g0 = 133 and g1 = 171 (octal). Its state
starts at zero for the PHR and again for the data field, and each input bit
gives the g0 bit, then the g1 bit.

Coded bit ``k`` of an interleaver block is sent at place
``i = (Ncbps / Nrow) (k mod Nrow) + floor(k / Nrow)``. The second permutation
is the identity for BPSK and QPSK. The block sizes are given below.

.. table:: Interleaver blocks

   ====== ===== ============ ============ ============ ============
   MCS    SF    Ncbps, depth Nrow, depth  Ncbps,       Nrow,
                1            1            depth SF     depth SF
   ====== ===== ============ ============ ============ ============
   0      4     24           12           96           3
   1      2     48           12           96           6
   2      2     96           12           192          6
   3      1     192          12           192          12
   ====== ===== ============ ============ ============ ============

At depth SF one block spans SF symbols, and place ``p`` of the block goes to
symbol ``p / (Ncbps / SF)`` of the block.

3.4 Mapping and frequency spreading
-----------------------------------

BPSK maps bit 1 to +1 and bit 0 to -1. QPSK takes the first of two bits for
I and the second for Q, each as BPSK, scaled by 1/sqrt(2). A symbol carries
96 / SF values ``d_k`` (``k`` from 1). The 96 data tones are cut into SF
blocks of consecutive tones, and block ``b`` carries ``d_k j^q`` at its place
``k``, with ``q`` given below.

.. table:: Copy rotation in quarter turns

   ==== ============ ============ ============ ============
   SF   Block 0      Block 1      Block 2      Block 3
   ==== ============ ============ ============ ============
   2    2k - 1       0
   4    2k - 1       3k - 1       0            k - 1
   ==== ============ ============ ============ ============

3.5 Padding
-----------

The data field has ``N = ceil((8 L + 6) / Ndbps)`` symbols for ``L`` octets,
rounded up to a whole interleaver block, with Ndbps of 12, 24, 48 and 96 for
MCS0 to MCS3. The pad fills the last symbol.

4 Channel and quantizer
=======================

Each frame is scaled to unit mean power before the channel. The impairments
are applied in the order of the following table.

.. table:: Impairments

   =============== ====================================================
   Step            Rule
   =============== ====================================================
   Echo            second path of a given delay, gain and phase, total
                   power kept at one
   Carrier offset  rotation by ``exp(j 2 pi f n / 1.3333 MHz)``
   Clock offset    output sample ``n`` is the input at ``n (1 + ppm
                   1e-6)``, by a 32-tap Hann-windowed sinc
   Noise           complex Gaussian, power ``10^(-SNR/10)``
   Quantizer       times 100 (RMS magnitude in LSB), rounded, clipped to
                   -512 to 511 for I and Q
   =============== ====================================================

A channel without a frame carries noise only, 30 dB below a frame.

5 Case files
============

Each case NAME has three files in tests/cases. Their formats are given below.

.. table:: Case file formats

   ============ ==========================================================
   File         Format
   ============ ==========================================================
   NAME.fe.hex  one 24-bit hex word per ``fe_clk`` cycle: bit 23
                ``fe_frame`` (high with tag 0), bits 22:20 tag, bits 19:10
                I, bits 9:0 Q; tags run 0 to 7 in turn; last line FFFFFF
   NAME.exp.hex one byte per line; per expected frame, in order of the bus
                cycle of its last sample (ties by channel): channel, length
                high byte, length low byte, PSDU bytes; last line FF
   NAME.txt     MCS, depth, length, scrambler seed, start, impairments and
                end cycle of every frame
   ============ ==========================================================

The cases are listed below. Every PSDU is random from a fixed seed, so the
files are the same on every run.

.. table:: Cases

   ========= ========== ============================================================
   Case      Air time   Content
   ========= ========== ============================================================
   workload  5.17 ms    8 channels, two 127-byte MCS3 frames each, depth 1, CFO up
                        to ±20 kHz, starts 40 to 120 samples, gaps of 40 to 80
                        samples, 30 dB
   mcs0      3.75 ms    channels 1, 4 and 6, MCS0, depth 1, 12 to 25 bytes
   mcs1      3.57 ms    as mcs0 at MCS1, 20 to 48 bytes
   mcs2      2.46 ms    as mcs0 at MCS2, 20 to 48 bytes
   mcs0_d    3.92 ms    as mcs0 at depth SF
   mcs1_d    3.74 ms    as mcs1 at depth SF
   mcs2_d    2.74 ms    as mcs2 at depth SF
   rates     5.18 ms    MCS0 on channels 0 to 2, MCS1 on 3, 4 and 7, MCS2 on 5
                        and 6, depth-1 frames first and depth-SF frames after
                        sample 1,300, 9 to 40 bytes, the three channel
                        settings of the MCS cases
   aligned   4.30 ms    channels 0, 3, 5 and 7 start frames in the same sample
                        (MCS3, MCS2, MCS1, MCS3), then one MCS3 frame each
                        with a noise burst over the PSDU
   long      5.07 ms    channel 2, one 360-byte MCS3 frame, -20 ppm, 7.3 kHz
   queued    4.65 ms    channel 1, three MCS3 frames of 12, 9 and 48 bytes,
                        -6.2 kHz, +15 ppm, 30 dB
   short     4.53 ms    8 channels, three MCS3 frames of 4 to 16 bytes each,
                        starts spread over 700 samples, up to 20 kHz, 40 ppm,
                        30 dB, channel 0's second frame one symbol long
   dropped   7.21 ms    channels 0, 1 and 3 to 7 after their last frame in the
                        stall run's other cases, 2 to 4 one-symbol frames each
                        (MCS2 on channels 4 and 6, MCS3 elsewhere) of 1 to 11
                        bytes, gaps of 40 to 80 samples, up to 20 kHz, 30 dB
   ========= ========== ============================================================

In the MCS cases, channel 1 has 3.1 kHz of carrier offset at 40 dB, channel 4
has -12.4 kHz, an echo of 6 samples at 0.5 and 30 dB, and channel 6 has
18.2 kHz, +40 ppm, an echo of 9 samples at 0.4 and 20 dB. No case clips.
The long frame is nearly four times the 96-byte output ring, so the ring
must drain while the frame is decoded.

6 Self-check
============

``python3 model/rx_check.py`` decodes every frame of every case from the
.fe.hex file with a floating-point receiver that is given each frame's start,
carrier offset and clock offset. It estimates the channel from the LTF,
removes the common phase with the pilots, combines the copies weighted by
the channel power, deinterleaves, decodes the PHR and the data field with a
soft Viterbi decoder and descrambles. The results are given below.

.. table:: Self-check results

   ========================== =========================================
   Run                        Result
   ========================== =========================================
   rx_check, all 14 cases     PASS, 102 of 102 frames checked
   rx_check ``--corrupt``     FAIL in 13 of 14 cases as intended
   ========================== =========================================

The nine frames with a noise burst over the PSDU (aligned, backlog, rates)
are decoded with bit errors on purpose and are left out of this check. Their
expected bytes are those of the fixed-point chain.

With ``--corrupt`` the first data symbol of each case's first frame is
reversed in time. In mcs0_d the frame still decodes, because at MCS0 and
depth SF the damaged symbol's 24 coded bits are spread over a 96-bit block
and the code corrects them. A sign flip is not used as corruption, because
the pilot phase tracking removes it.

7 Rules not checked against the standard
========================================

The following rules are assumed, not checked against the standard's text.
They follow public implementations that report agreement with the
standard's worked frame, or the plan where no source was found.

.. table:: Assumed rules

   ================================= =========================================
   Rule                              Assumption
   ================================= =========================================
   Copy placement and rotation       section 3.4
   Pilot PN9 order                   one bit a pilot, ascending tones, no
                                     restart between PHR and data
   PN9 output bit                    the newly formed bit, not the bit shifted
                                     out
   PHR at depth SF                   4 symbols, 12 zero bits after the tail
   Nrow at depth 1                   12 for every MCS
   Block to symbol order at depth SF consecutive places fill one symbol
   ================================= =========================================
