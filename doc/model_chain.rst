=============================
Fixed-point receiver chain
=============================

1 Design
========

``model/rx_chain.py`` is the whole receiver in fixed point, assembled from the
bit-exact unit models ``acq.py``, ``fft.py``, ``eq.py``, ``deint.py`` and
``vit.py``. It reads a case's bus stream (``NAME.fe.hex``, all eight channels
interleaved as on the front-end bus), keeps one 256 x 64-bit image per bank
in the word map of the specification, and runs the engine jobs in the order
that ``sched`` issues them. The decoded PSDUs are compared with the case's
expected file. The chain adds no signal processing of its own, so a frame
that fails points at a unit model or at the contract between two of them.

Every channel is enabled and the interleaving depth is taken from the case.
Each job runs to completion as soon as the scheduler would issue it, and each
output ring is drained at once.

2 Job sequence
==============

The jobs that follow each symbol report of ``acq`` are listed below. Symbol
``n`` counts from the first PHR symbol, and P is the number of PHR symbols
(3 at depth 1, 4 at depth SF).

.. table:: Jobs per symbol

   ====================== =====================================================
   Symbol                 Jobs
   ====================== =====================================================
   LTF                    FFT, EQ LTF (only while the channel searches)
   PHR, n < P             FFT, EQ PHR with slot n; after slot P - 1, DEINT
                          with ``job_phr`` and VIT PHR of 36 steps
   Data, n >= P           FFT, EQ DATA with slot (n - P) mod SF (depth SF) or
                          0 (depth 1); after the last slot of a block, DEINT
                          and VIT PSDU, or VIT PSDU_LAST for the last block
   Data, n > last symbol  dropped unseen
   ====================== =====================================================

An accepted PHR sets the rate, the scrambler seed, the last symbol and the
steps of the last block, with the scheduler's own integer arithmetic. That
arithmetic agrees with ``ofdm_tables.data_symbols`` for every length from 1 to
2,047 octets at every MCS and both depths. A rejected PHR, or the last data
symbol, pulses the channel's stop, and ``acq`` returns to its search. A slip
request from the equalizer is passed to ``acq`` at once.

3 Stage comparison
==================

With ``--stages`` every planned frame of the case is rebuilt by ``tx.py`` and
compared with what the chain left at each unit boundary. The comparisons are
listed below.

.. table:: Boundary checks

   ============== ===========================================================
   Boundary       Check
   ============== ===========================================================
   acq to fft     LTF window position against the planned frame start
   fft to eq      EVM of the FFT bins against the sent spectrum, through the
                  channel seen in the LTF bins, after a common gain and phase
                  slope are removed
   eq to deint    sign of every soft bit in SOFT_A against the interleaved
                  coded bits (positive is a coded 1)
   deint to vit   sign of every soft bit in SOFT_B against the encoder output
   vit            PHR fields, and the PSDU bytes from the output ring
   ============== ===========================================================

4 Results
=========

The chain was run on the nine cases in ``tests/cases`` with
``python3 model/rx_chain.py --stages``, which takes about 10 seconds. The
results per case are given below.

.. table:: Frames decoded intact

   ========= ======== ======== ===============================================
   Case      Intact   Planned  Other LTFs and PHR rejections
   ========= ======== ======== ===============================================
   workload  16       16       none
   mcs0      2        3        channel 1 missed, 2 PHRs rejected
   mcs1      2        3        channel 1 missed, 1 PHR rejected
   mcs2      3        3        none
   mcs0_d    3        3        none
   mcs1_d    2        3        channel 1 missed, 2 PHRs rejected
   mcs2_d    2        3        channel 1 missed, 2 PHRs rejected
   aligned   8        8        none
   long      1        1        1 PHR rejected (channel 3, noise only)
   ========= ======== ======== ===============================================

Every one of the 39 frames whose LTF was found decodes as expected. Four of
them, in aligned, carry a noise burst over the PSDU, and their expected bytes
are the chain's own output with its bit errors. The soft bits of the other 35
in SOFT_A and SOFT_B have no bit of the wrong sign and no zero, and the mean
soft-bit magnitude per frame is 3.9 to 4.2, close to the equalizer's nominal
level of 4. On the 30 dB channels without an echo the FFT bins show a mean EVM
of -27.6 to -28.8 dB, which is about the 28.2 dB that the noise of the symbol
and of the two-copy LTF allow, so acquisition and the FFT add little. The
formats at every boundary therefore agree with each other and with
``ofdm_tables.py``: the point and bin order, the scaling from ``acq`` through
``fft`` to ``eq``, the soft-bit sign and packing, the interleaver direction,
the PHR bit order, the scrambler and the byte order in the ring.

The four missed frames are all on channel 1 of the MCS cases, the only
channel at 40 dB SNR. Its noise before the frame is about 1 LSB RMS, and the
STF search of ``acq`` passes its threshold on that noise. The search then
either stays in its plateau through the real STF (mcs0, mcs1_d) or runs a
false LTF and a PHR that fails its check (mcs1, mcs2_d), and the real frame
is lost. The same false detection on noise of about 3 LSB RMS causes the
rejected PHRs on idle channels, which cost nothing in these cases.

The cause is the magnitude of the search's vectoring CORDIC. Its shifts
truncate toward minus infinity, so a residual y of -1 stays -1 at every
iteration and adds one to x each time. For a small correlation the magnitude
is then far too large, as the following examples of ``acq.cordic_vector``
show.

.. table:: Vectoring magnitude for small inputs

   =========== ================ ======== ==============
   C           1.6468 abs(C)    acq      rounded shifts
   =========== ================ ======== ==============
   (2, 0)      3.3              15       3
   (3, 1)      5.2              16       5
   (40, -25)   77.7             87       78
   =========== ================ ======== ==============

With a window power P of 8, the threshold of 74 needs 64 M > 592, which the
error alone passes. The error is the same in the RTL, which shifts with
``>>>``. When the model's vectoring shifts round, or when 16 is subtracted
from the magnitude before the threshold test, all 39 frames decode, with no
search passing on the noise of these cases. A floor on P also works but sets
a lowest input level.

5 Not covered
=============

The chain checks formats and arithmetic, not timing. It does not model job
latency, the job queue, buffer overruns, the crossbar, ring overflow, the
host port or restarts. Slips reach ``acq`` sooner than in the RTL, because
the jobs take no time. The chain follows the unit models, so the agreement of
each model with its RTL rests on the unit testbenches. Agreement with
``ofdm_tables.py`` is not agreement with the standard for the rules that the
reference model lists as assumed.
