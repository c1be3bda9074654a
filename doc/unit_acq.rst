======================
Acquisition unit (acq)
======================

1 Design
========

The acquisition unit turns the interleaved sample stream of eight channels
into FFT windows. For each channel it searches for the STF, finds the frame
timing and carrier offset, derotates the samples with a numerically
controlled oscillator and writes the LTF and every following symbol into the
channel's FFT buffers. It holds each channel's state in its own registers and
reads older samples from the channel's history ring in the bank.

Samples are processed in arrival order. A sample enters a four-entry queue,
a fetch stage issues its bank reads, and once its read data has returned the
sample passes two stages. The slot loads the channel's state into working
registers, starts a CORDIC and runs the multipliers and lag sums. The
decision stage then takes a copy of the working registers, waits for the
CORDIC and writes the channel's state back, while the next sample already
runs in the slot. Two CORDICs (one iteration a cycle) take samples in turn,
and two 8 x 8 multipliers and the control are shared by all channels. Only
the sample's own channel is written back, so no other channel is touched.

Every channel is in one of the following modes.

.. table:: Channel modes

   ======== ====================================================================
   Mode     Work per sample
   ======== ====================================================================
   IDLE     none (``chan_search`` low)
   SEARCH   delay-and-correlate, threshold test, coarse angle
   PLATEAU  correlation continues, sign test, plateau sum
   WAIT     coarse frequency, derotation, LTF lag correlation
   LTF1     first LTF copy written to FFT0
   LTF2     second copy read back, mean written to FFT0, phase product summed
   FINE     fine frequency from the two copies
   DATA     one 128-point window every 160 samples, alternating buffers
   ======== ====================================================================

2 Algorithm
===========

2.1 Search
----------

Each sample x(n) is reduced to a(n) = x(n) >> 2 (8 bits). The correlation
C(n) is the sum of a(m) conj(a(m-16)) over the last 16 samples and P(n) the
sum of ``|a(m)|^2`` over the same samples. Both are running sums: the term of
sample n is added and the term of sample n-16 is subtracted, which needs the
history samples n-16 and n-32. Subtraction starts 16 samples after the search
starts, so the sums are exact.

The threshold test uses the sums up to the previous sample. A vectoring CORDIC
gives M = 1.6468 ``|C|`` and the angle of C. Its shifts round to nearest,
because a floored shift leaves a residual y of -1 that adds one to x at every
iteration, and a small correlation such as C = (2, 0) would then give M = 15
instead of 3. The sample passes when 64 M > T P, where T is
``stf_threshold``, so the test is ``|C| / P > T / 105.4``.
A detection needs 24 passing samples in a row, counted from the 32nd sample of
the search. It pulses ``stf_found``, sets the oscillator frequency to the
angle of C divided by 16 and clears the phase.

The unit is characterized at T = 74 (0x4A, ``|C| / P`` above 0.70), which
is the value that the model and the unit test use, so the reset value of
``STF_THRESH`` must be 74. At an input level of 100 LSB RMS and a random
CFO within 40 kHz the STF was found, with the LTF start within 2 samples, in
100 of 100 trials at each of 2, 4, 6, 8 and 10 dB SNR, and in 50 of 100 at
0 dB.

On noise alone at low levels the metric takes few distinct values, because
a(n) is the sample shifted right by two. At 1 LSB RMS most a(n) are 0 or -1,
and a few equal samples 16 apart give ``|C|`` close to P. In 100,000 samples
of noise the longest run of passing samples was 20 at 1 LSB RMS and 15 at
3 LSB RMS, against the 24 that a detection needs. The detections counted in
10,000,000 samples of noise are listed below for two thresholds. These counts
come from the metric on the sample stream without the restart after a
detection, so they are an estimate.

.. table:: Detections on noise alone in 10,000,000 samples

   ============== ======== ======== ======== ======== ========
   T              0.5 LSB  1 LSB    2 LSB    3 LSB    6 LSB
   ============== ======== ======== ======== ======== ========
   64             2        5        43       15       0
   74             2        1        2        0        0
   ============== ======== ======== ======== ======== ========

Below about 1 LSB RMS the rare nonzero samples can repeat 16 samples apart,
which passes any threshold, so a floor on P would be needed to remove the
last false detections.

2.2 STF end and coarse frequency
--------------------------------

In the plateau the correlation keeps running. Each sample rotates C by minus
the detection angle and tests the real part. The last 64 STF samples are
negated, and because the STF energy peaks on the first negated sample, the
real part turns negative on the sample after it. The first sample with a
real part of zero or less is the sign change, and the LTF start estimate is
63 samples later. A sign change within 24 samples of the detection, or none
within 640, returns the channel to the search without a pulse.

The plateau also sums C over every plateau sample (30 bits). On the first
WAIT sample this sum, shifted right by 10, is vectored, and its angle replaces
the frequency. This is the coarse frequency. Its range is the angle range of
a 16-sample delay, +-41.7 kHz.

2.3 LTF timing
--------------

From the LTF start estimate on, derotated points y are reduced to y >> 8 and
correlated with the signs of the LTF cyclic prefix samples 8 to 39 (table
``acq_ltf_rom``, generated from ``model/ofdm_tables.py``) at five lags, -2 to
+2. The terms are only sums and differences of the two parts of y. The lag
with the largest magnitude (max + min / 2, first one on a tie) moves the
estimate, and the LTF start is then known to within the noise of one sample
on the test signals.

2.4 Windows
-----------

Every FFT window starts 4 samples before its ideal position, inside the cyclic
prefix. The fixed shift is a linear phase across the bins that the channel
estimate absorbs. The windows are placed as follows (T is the LTF start).

.. table:: Window positions

   ================ ================= ============= ===============================
   Window           First sample      Buffer        Report
   ================ ================= ============= ===============================
   LTF copy 1       T + 60            FFT0          none
   LTF copy 2       T + 188           FFT0          ``sym_valid``, KIND_LTF, buf 0
   Data symbol k    T + 348 + 160 k   FFT1 if k is  ``sym_valid``, KIND_DATA
                                      even
   ================ ================= ============= ===============================

While copy 2 arrives, each copy 1 point is read back and the mean
(x1 + x2) >> 1 is written in its place. ``sym_valid`` is pulsed when the
window's last write is granted. Before the first write of a window the unit
checks ``buf_busy`` of its buffer. If it is set, the unit pulses
``overrun_valid`` and returns the channel to the search.

2.5 Frequency and derotation
----------------------------

The oscillator phase theta has 20 bits per turn and the frequency f is a
17-bit signed phase step per sample (1.27 Hz). The phase advances by f on every
sample from the detection on. During copy 2 the unit sums
F = sum (y2 >> 8) conj(x1 >> 8) over the 128 point pairs. On the second
sample after the LTF the angle phi of F >> 3 (2^16 per turn) gives the
residual offset, and the unit sets f = f + (phi >> 3) and adds 24 phi to
theta. The phase step of 1.5 phi aligns the data phase with the phase of the
LTF mean. The fine range is +-5.2 kHz around the coarse value.

A point is the sample rotated by minus theta[19:4] in the CORDIC with a
prescale of 311: point = round(x 311 K / 16) = x 32.01 e^(-j theta), with
K = 1.6468, which fits 16 bits for any 10-bit sample.

3 Fixed-point formats
=====================

The formats of the stored and compared quantities are listed below.

.. table:: Formats

   ====================== ========== =========================================
   Quantity               Bits       Note
   ====================== ========== =========================================
   a(n)                   8 signed   sample >> 2
   C, real and imaginary  21 signed  16 terms
   P                      20         16 terms
   plateau sum            30 signed  C over at most 641 samples
   CORDIC x, y            22 signed  14 iterations, arctangents in 2^16 units,
                                     vectoring shifts rounded
   theta                  20         2^20 per turn
   f                      17 signed  phase step per sample
   lag sums               14 signed  32 terms of y >> 8
   F, real and imaginary  24 signed  128 terms
   point                  16 + 16    bank point format
   ====================== ========== =========================================

4 Control
=========

``chan_stop[c]`` is recorded and acts on the channel's next sample, which
finds the channel in SEARCH (``chan_search[c]`` high) or IDLE, with its frame
state cleared. A symbol whose last point was fetched before the stop is still
reported. ``chan_search[c]`` is sampled per sample: IDLE enters SEARCH when it
is high and SEARCH returns to IDLE when it is low. A frame in progress
ignores it.

``slip_valid`` is taken in WAIT, LTF1, LTF2, FINE and DATA and waits for the
next data gap. Counting the samples of a symbol from 0 at the window start,
the slip is applied at sample 144: a late slip repeats that count and an early
slip skips one, so the next window starts one sample later or earlier. Two opposite slips before a gap cancel.

5 Cycle budget
==============

Eight channels at 1.333 MS/s give one sample every 12.5 cycles. The slot
takes eleven cycles of each sample, so it is busy 88 % of the time, and the
decision stage of a sample overlaps the slot of the next. The cycles of one
sample are listed below, counted from the cycle in which its slot starts.

.. table:: Sample schedule

   ========= ========== ======================================================
   Cycle     Stage      Work
   ========= ========== ======================================================
   0         slot       working registers loaded
   1         slot       CORDIC operands selected and prescaled, fold decided
   2         slot       CORDIC loaded, operands folded
   3 to 16   CORDIC     14 iterations
   1 to 6    slot       products selected, each summed three cycles later
   1 to 2    slot       plateau sum, lower and upper half
   2 to 9    slot       threshold product, lag sums in 2 to 6
   5 to 9    slot       lag magnitudes compared
   10        slot       working registers copied to the decision registers
   17        decision   CORDIC outputs captured
   18        decision   point rounded, compares and sums formed, busy, search
                        and slip state sampled
   19        decision   write-back decided
   20        decision   channel state written back, point queued for the port
   ========= ========== ======================================================

The slot waits in cycle 10 while the decision stage still holds the previous
sample, and the decision stage waits in cycle 20 while the write queue is
full. A slot can start two cycles after its entry has been fetched, because
the entry and the channel's state are first copied into registers. The bank
port carries at most two requests a sample: two history reads in SEARCH and
PLATEAU, one read and one write in LTF2, one write in LTF1 and DATA. Reads
for the next sample are issued while the current slot runs, and writes go
ahead of reads. The queue holds four samples. While it is full, ``smp_room`` is low
and ``fe_rx`` leaves further samples in its FIFO, so a backlog drains at
the slot rate and no sample is lost here. An assertion in the RTL flags a
sample that arrives at a full queue.

The registered copies assume that a channel's samples are far apart, with
at least three samples of other channels between them. At most two
samples are fetched ahead of the slot, and a slot starts only after the
sample two places before it has been written back, so the fourth sample
after a channel's sample reads that channel's state as written back. ``fe_rx``
keeps five samples of other channels between them even after a FIFO
overflow. Assertions in the RTL check that every
copy of a queue entry or of the channel state equals its source when it is
used, and that a slot never starts on a channel whose previous sample has
not been written back.

6 Verification
==============

``tb/unit/run_acq.sh`` generates the vectors with ``model/gen_acq_vectors.py``
and runs ``tb/unit/acq_tb.sv`` twice, with the port granted at random in 70 %
and in 35 % of the cycles. The bench has its own bank and crossbar model
(read data in the fifth cycle after the grant, requests held until granted,
checked) and writes each history sample two samples of its channel late. The
vectors hold eight channels of STF, LTF and five data symbols of random QPSK,
with these settings:

.. table:: Test channels

   ======= ========= ========= ========= ==========================================
   Channel Start     CFO (Hz)  SNR (dB)  Other
   ======= ========= ========= ========= ==========================================
   0       300       -40,000   20
   1       300       +38,000   40        starts in the same sample as channel 0
   2       331       -21,500   22        echo at 2 samples, 0.3; late slip
   3       357       +9,300    25        search enabled at sample 150
   4       372       0         28        echo at 1 sample, 0.2; early slip
   5       401       +27,800   21        opposite slips that cancel
   6       418       -3,300    24
   7       440       +15,600   26        echo at 3 samples; buffers held 400 samples, overrun
   ======= ========= ========= ========= ==========================================

All eight channels are in the LTF at once between samples 1,080 and 1,260.
Every channel is stopped 40 samples after its frame and searches noise
afterwards. The bench compares every bank write (bank, address, mask, point)
and every ``sym_valid``, ``stf_found`` and ``overrun_valid`` with the model,
in order. The vector script checks the model's estimates against the channel
truth: LTF start within 2 samples, coarse CFO within 1.5 kHz, final CFO
within 150 Hz and exactly one detection per channel. Channel 1 has about
1 LSB RMS of noise before its frame, where a floored vectoring shift gives
false detections. The script also runs the model over 100,000 samples of
noise alone at 1 and at 3 LSB RMS and fails on any detection.

.. table:: Results

   ============================== ===========================================
   Check                          Result
   ============================== ===========================================
   writes, bit-exact              6,747 of 6,747 (both grant rates)
   symbols, detections, overruns  44, 8, 1, as the model
   LTF start error                0 samples on all channels
   coarse CFO error               at most 4 Hz
   final CFO error                at most 33 Hz
   noise alone, 1 and 3 LSB RMS   no detection in 100,000 samples
   one flipped point bit          BENCH FAIL, 1 mismatch
   RTL vectoring shifts floored   BENCH FAIL, 5,241 mismatches, 13 detections
   grants in 25 % of cycles       queue assertion fails
   RTL copies taken a cycle late  copy assertions fail
   one channel every 12 cycles    write-back assertion fails
   ============================== ===========================================

Not covered: a stop in the middle of a frame followed by a new frame, a
detection that times out in the plateau, and frames from the project's
transmitter and channel models.

7 Size
======

A generic Yosys synthesis gives 18,004 cells, of which 3,937 are
flip-flops. Before the timing changes of section 8 it gave 14,666 cells and
2,765 flip-flops. The channel state is 207 bits a channel, 1,656 flip-flops
with about 1,450 multiplexer cells to read it. The second CORDIC, the
decision registers and the registered copies of the queue entries, the
channel state and the CORDIC results account for the 1,172 added
flip-flops. The planned figure is 6,000.

8 Timing
========

The unit is timed alone. It is synthesized with the core's Yosys script,
placed alone on a square core at 55 % utilization, repaired with
``repair_design`` and ``repair_timing -setup``, and timed with placement
parasitics at the slow corner (1.08 V, 125 C) with a 7.5 ns clock, 0.25 ns
of setup uncertainty and a late derate of 1.05. Inputs arrive 2.0 ns and
``req_grant`` 4.0 ns into the cycle, and outputs are required 2.0 ns before
the edge. The targets are a worst register-to-register slack of +1.0 ns and
+0.5 ns from the inputs and the grant, which leave room for the wires of the
full core.

In this flow every adder is mapped as a ripple chain (a 22-bit adder takes
about 3 ns placed), and the fanout of a control flop is buffered in trees of
small buffers that cost 0.3 to 0.8 ns a level. The RTL therefore keeps one
carry chain between flip-flops and drives wide selects from flip-flops of
their own. The changes are these:

- The CORDIC does one iteration a cycle, two CORDICs take samples in turn,
  and the write-back moves into the decision stage of section 5. The shifted
  operands, the step angle and the direction of the next iteration are
  registered, so an iteration is one 22-bit adder from flip-flops.
- The CORDIC operands and the fold are selected and registered a cycle
  before the CORDIC takes them.
- The entries under the fetch and slot pointers and the channel state read
  for the slot are copied into registers, the channel one-hot. The slot
  start is a register decided a cycle ahead, with a copy without reset for
  the working registers.
- The decision stage registers the CORDIC outputs, then the rounded point
  and every compare and sum, then the write-back values and controls.
- Each multiplier target has its own accumulator adder, and the sum of the
  two products is registered, so a product selected in step s is summed at
  the end of step s + 3.
- The threshold product is formed least significant bit first with a 20-bit
  adder, and the plateau sum is added in two 15-bit halves.
- The lag sums take their stored value, reference signs and term number from
  registers written a step ahead.
- The write queue keeps its entries in place behind a head pointer, and the
  last read of an entry completes its fetch a cycle after its grant, so the
  grant only enables the port and read registers and two counters.

None of the changes alters the arithmetic. The results of the unit timing
run are listed below, before the changes (the RTL of commit d8cf802) and
after them.

.. table:: Worst setup slack, unit placed alone, slow corner

   ==================================== ================== ==================
   Item                                 Before             After
   ==================================== ================== ==================
   register to register                 -1.49 ns           +0.07 ns
   inputs other than the grant          -1.19 ns           +1.67 ns
   ``req_grant``                        -0.18 ns           +0.19 ns
   worst slack before ``repair_timing`` -8.80 ns           -0.84 ns
   total negative slack                 -775.8 ns          0
   cells after repair                   19,807             22,574
   area after repair                    281,561 um2        350,530 um2
   ==================================== ================== ==================

The unit does not meet the targets of this run. The repair stops at zero
slack, so the paths listed near zero were negative before it. The worst
paths left are the CORDIC iteration, which is a 22-bit adder followed by the
select of the next shift, the read of the channel state into its copy,
whose one-hot select drives about 205 multiplexer inputs, and the request
registers behind ``req_grant``.
