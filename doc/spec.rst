==========================================
Drohobych-BBRX baseband receiver datasheet
==========================================

1 Design
========

Drohobych-BBRX receives IEEE 802.15.4g MR-OFDM option 1 frames on eight
channels at once and delivers the decoded PSDUs to a host. Each channel
carries 128-point OFDM symbols of 160 samples at 1.333 MS/s (120 us), with 96
data tones and 8 pilots, at MCS0 to MCS3. One shared datapath serves all
channels at a core clock of 133.33 MHz (7.5 ns), which gives every engine 2,000
cycles per channel per symbol.

The chip has two levels. The core partition ``bbrx_core`` holds all logic and
the ten SRAM macros. The chip top ``bbrx_chip`` holds the 64 pads, the core,
the chip power ring and grid, seal ring and fill. The external behaviour at
the pins is given in the interface description (doc/interface.rst). This
document gives the internal organization that the RTL follows.

The standard is IEEE Std 802.15.4g-2012, clause 18.2 (MR-OFDM PHY). Its facts
are typed into ``model/ofdm_tables.py`` as far as a test needs them, and every
other file takes them from there.

2 Data flow
===========

The receive path of one channel is given below. Every engine reads and writes
the channel's own bank through the crossbar.

.. table:: Units in data flow order

   ========== ============ ===================================================
   Unit       Requestor    Job
   ========== ============ ===================================================
   fe_rx      FE (0)       DDR capture, asynchronous FIFO, sample history
   acq        ACQ (1)      STF search, LTF timing, CFO, derotation to FFT buffer
   fft        FFT (2)      in-place 128-point radix-2 FFT of one buffer
   eq         EQ (3)       channel estimate, pilot tracking, combining, demap
   deint      DEI (4)      deinterleave soft frame A into soft frame B
   vit        VIT (5)      Viterbi decoder, traceback, descrambler, bytes
   host_tx    VIT (5)      drains the output rings to the host port
   sched      none         job queues, per-channel frame state
   spi_regs   none         SPI target and registers
   xbar       none         per-bank arbitration, request and return pipelines
   ========== ============ ===================================================

3 Bank word map
===============

Bank ``c`` holds channel ``c``. Addresses are word addresses of the 256 x 64
bank. The constants are in ``rtl/bbrx_pkg.sv``.

.. table:: Bank word map

   ========= ====== ======= ==================================================
   Region    First  Words   Content
   ========= ====== ======= ==================================================
   HIST      0x00   24      sample history, 72 raw samples, three a word
   FFT0      0x18   64      FFT buffer 0, two points a word
   FFT1      0x58   64      FFT buffer 1
   CHEST     0x98   52      channel estimate, two tones a word
   SOFT_A    0xCC   12      soft-bit frame A (equalizer output)
   SOFT_B    0xD8   12      soft-bit frame B (deinterleaver output)
   CTX       0xE4   16      decoder context
   RING      0xF4   12      output ring, 96 bytes
   ========= ====== ======= ==================================================

3.1 Formats
-----------

- Raw sample: 20 bits, ``{Q[9:0], I[9:0]}``, two's complement. History word
  ``w`` holds samples ``3w`` (bits 19:0), ``3w+1`` (bits 39:20) and ``3w+2``
  (bits 59:40) of the 72-sample ring; bits 63:60 are zero.
- Point: 32 bits, ``{Q[15:0], I[15:0]}``, two's complement. FFT buffer word
  ``w`` holds point ``2w`` in bits 31:0 and ``2w+1`` in bits 63:32. Before the
  FFT, point ``n`` is time sample ``n`` of the window. After it, point ``k`` is
  frequency bin ``k`` (natural order, bins 64 to 127 are the negative
  frequencies -64 to -1).
- Channel estimate: entry ``t`` (0 to 103) is logical tone -52 to -1 for
  ``t`` = 0 to 51 and tone 1 to 52 for ``t`` = 52 to 103. Word ``0x98 + t/2``,
  half ``t % 2``, same point format.
  CHEST entries are the estimate divided by the LTF's mean tone power.
- Soft bit: 4 bits, two's complement, -7 to +7 (-8 is never written). A
  positive value favours a coded bit of 1, zero is an erasure. Soft bit ``j``
  of a frame lies in word ``j/16``, bits ``4(j%16)+3 : 4(j%16)``.
- Output ring: 24 half-words of four bytes. Byte ``b`` of half-word ``h`` is
  bits ``8b+7 : 8b`` of that half. Half-word ``h`` is word ``0xF4 + h/2``,
  half ``h % 2``.

4 Bank access
=============

Six requestors reach the eight banks through the crossbar. The requestor side
of each port is given below (``r`` is the requestor number).

.. table:: Crossbar requestor port

   ============ ===== ====== ================================================
   Signal       Dir   Width  Meaning
   ============ ===== ====== ================================================
   req_valid    in    1      a request is presented
   req_bank     in    3      target bank
   req          in    75     ``bank_req_t``: addr 8, write 1, mask 2, wdata 64
   req_grant    out   1      the request is taken at the end of this cycle
   rsp_valid    out   1      read data is present this cycle
   rsp_data     out   64     read data
   ============ ===== ====== ================================================

A request is taken at the clock edge that ends a cycle in which ``req_valid``
and ``req_grant`` are both high (edge 0). The requestor holds the request
unchanged until then. ``req_grant`` depends combinationally on ``req_valid``
and ``req_bank`` of all requestors in the same cycle, and never on
``req_grant`` itself. For a read, ``rsp_valid`` is high with the word on
``rsp_data`` in exactly the fifth cycle after the grant cycle (the return
register captures it at edge 4). A requestor can have a request taken in every
cycle, and its reads return in order. Writes return nothing. ``mask`` selects
the 32-bit halves that a write changes (bit 0 low, bit 1 high).

The pipeline is fixed for every bank:

.. table:: Bank read pipeline

   ====== ========================================================
   Edge   Register
   ====== ========================================================
   0      hub request registers with the grant and bank of each
   1      launch select, then bank request register at the pin edge
   2      macro captures address and data
   3      bank read register beside the DOUT pins
   4      requestor return register, after the return mux
   ====== ========================================================

Each bank takes at most one request a cycle. The front-end writer (FE) has
fixed top priority at every bank, so its requests are always granted. The
other five rotate: at each bank, the requestor after the last one granted
there goes first, and after reset the rotation starts with ACQ. Requestor 5
is shared by vit and host_tx in ``ring_mux``, which takes one side's request
into its own port register when that register is empty and presents it from
there until the crossbar grants it. When both sides ask, the side not taken
last goes first, vit after reset. A request of vit or host_tx therefore
reaches the crossbar a cycle after ``ring_mux`` takes it, and both sides
share one request every second cycle. The grant of requestor 5 is the
crossbar's grant of the port register's request, and the four-cycle bound
counts from it. ``ring_mux`` taking a side's request is not a grant: without
contention that side's read returns in the sixth cycle after it was taken.
A reset drops every read in flight and no grant is given while it lasts. A
write is done only if the macro captured it (edge 2) before the reset, and
bank contents are kept. A reset that starts within the macro's setup time
before edge 2 can leave the word of that write undefined; since every channel
restarts after ``rst_n``, no bank content is relied on across it. Requests that meet at one bank in one cycle are therefore
served in a known order, and accesses to one address are done in the order in
which they are granted. A read granted after a write to the same word returns
the written data.

5 Engine jobs
=============

``sched`` hands each engine jobs through a valid and ready pair. A job is
taken at the edge that ends a cycle with ``job_valid`` and ``job_ready`` both
high. The engine pulses ``job_done`` for one cycle once the crossbar has
granted all of that job's writes. An engine takes one job at a time, and
``job_ready`` is low from the cycle after a job is taken until after its
``job_done``.

.. table:: Job fields by engine

   ======= ================================================================
   Engine  Fields
   ======= ================================================================
   fft     job_channel[2:0], job_buf
   eq      job_channel[2:0], job_buf, job_kind[1:0], job_mcs[1:0],
           job_depth, job_slot[1:0], job_symbol[10:0]
   deint   job_channel[2:0], job_mcs[1:0], job_depth, job_phr
   vit     job_channel[2:0], job_kind[1:0], job_mcs[1:0], job_depth,
           job_steps[7:0], job_seed[1:0]
   ======= ================================================================

``job_kind`` for eq is LTF (0), PHR (1) or DATA (2). ``job_slot`` is the
symbol's place within its interleaver block, and ``job_symbol`` counts symbols
from the first PHR symbol (0), for the pilot sequence. The PHR is always
MCS0. ``job_depth`` is 0 for an interleaving depth of one symbol and 1 for a
depth of SF symbols.

``job_kind`` for vit is PHR (0), PSDU (1) or PSDU_LAST (2). ``job_steps`` is
the number of trellis steps in the block that carry code bits.

6 Sample stream and symbols
===========================

``fe_rx`` passes every accepted sample to ``acq`` as a one-cycle pulse:
``smp_valid``, ``smp_channel[2:0]``, ``smp_i[9:0]``, ``smp_q[9:0]`` and
``smp_index[6:0]``, the sample's place in the 72-sample history ring. The
sample is written to the history in the bank within 3 samples of the same
channel. Two pulses are at least 8 cycles apart, at least five pulses of
other channels lie between two pulses of one channel, and ``fe_rx`` pops no
sample while ``acq`` holds ``smp_room`` low, which it does while its
four-place sample queue is full.

``acq`` reports each symbol that it has written to an FFT buffer with a
one-cycle pulse: ``sym_valid``, ``sym_channel[2:0]``, ``sym_kind[1:0]`` (LTF or
DATA) and ``sym_buf``. It writes the LTF (the mean of its two copies) once per
frame, then one symbol every 160 samples, alternating buffers starting with
buffer 1, until ``sched`` pulses ``chan_stop[c]``. Before it writes the first
point of a symbol to buffer ``p``, ``acq`` checks ``buf_busy[c][p]``; if the
buffer is still busy it pulses ``overrun_valid`` with ``overrun_channel`` and
returns the channel to the search. A channel searches only while
``chan_search[c]`` is high. ``eq`` requests a sample slip with
``slip_valid``, ``slip_channel`` and ``slip_late`` (1: start the next window
one sample later).

7 Decoder results and output rings
==================================

After a PHR job ``vit`` pulses ``phr_valid`` with ``phr_channel[2:0]``,
``phr_ok``, ``phr_mcs[1:0]``, ``phr_length[10:0]`` and ``phr_seed[1:0]``.
``phr_ok`` is high when the HCS matches, the rate field is 0 to 3 and the
length is not zero.

``vit`` writes decoded bytes to the channel's output ring through its own
port, one half-word at a time, at half-word ``ring_wr_hw[c]``, and only when
``ring_free_hw[c]`` is not zero. After each half-word write is granted it
pulses ``ring_push_valid`` with ``ring_push_channel[2:0]``,
``ring_push_data`` (a half-word was written), ``ring_push_bytes[2:0]`` (1 to
4 bytes in it; only a frame's last half-word holds fewer than 4),
``ring_push_end`` (this push closes the frame) and ``ring_push_error``. A push
with ``ring_push_data`` low and ``ring_push_end`` high closes a frame without
data. ``host_tx`` keeps the ring pointers and, per channel, a queue of two
frame-end records. ``endq_full[c]`` is high when that queue is full.

When a half-word must be written and the ring is full, the frame overflows:
``vit`` writes nothing more of it and closes it with ``ring_push_error``. A
frame whose PHR is decoded while ``endq_full[c]`` is high is dropped whole and
counted.

8 Resets
========

``rst_n`` is asserted asynchronously and released through a synchronizer in
each of the ``clk`` and ``fe_clk`` domains. In shift (``scan_en`` high) every
synchronized reset is released and every register-driven reset is held
inactive. Register-driven resets (the front-end reset bit and the channel
restart bits) act as synchronous clears in their domains.
