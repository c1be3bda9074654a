=====================================
Drohobych-BBRX control units
=====================================

1 Design
========

Four units surround the shared datapath. ``fe_rx`` captures the front-end
bus, moves samples into the core clock domain and writes each channel's
sample history. ``sched`` keeps the frame state of every channel and hands
jobs to the FFT, equalizer, deinterleaver and decoder. ``host_tx`` keeps the
eight output rings and sends their bytes to the host in chunks. ``spi_regs``
is the SPI target, the register file and the interrupt. Every register is on
``clk`` except the front-end capture and FIFO write side (``fe_clk``) and the
SPI frame logic (``spi_sck``).

The RTL files are listed below.

.. table:: Files

   ================= ===============================================
   File              Content
   ================= ===============================================
   rtl/fe_rx.sv      capture, reset handshake, framing, packing
   rtl/fe_fifo.sv    eight-entry asynchronous FIFO, Gray pointers
   rtl/sched.sv      engine arbiters, job registers, PHR arithmetic
   rtl/sched_chan.sv frame state and pending jobs of one channel
   rtl/host_tx.sv    rings, end records, chunk engine, host port
   rtl/spi_target.sv SPI frame logic on ``spi_sck``
   rtl/spi_regs.sv   register file, handshakes, interrupt
   ================= ===============================================

2 Front-end receiver
====================

2.1 Capture and FIFO
--------------------

I, ``fe_tag`` and ``fe_frame`` are captured at the falling edge of
``fe_clk`` and Q at the following rising edge, where the 24-bit entry
``{frame, tag[2:0], I[9:0], Q[9:0]}`` is written to the FIFO. The FIFO has
eight entries and 4-bit Gray pointers, each crossing through four
``sync_bit`` instances. A sample that finds the FIFO full is dropped and
toggles a flag whose synchronized edge pulses ``fifo_overflow``.

The core side pops at most one entry every eight cycles, which also spaces
the ``smp_valid`` pulses, and only while ``acq`` signals room in its
sample queue (``smp_room``). Whether the next cycle may pop (pace, hold,
write request and room) is registered from the next values of all four,
so the entry register's load enable comes from that flag and the FIFO's
pointer compare alone. ``smp_room`` passes a register in each unit, so it
is up to three cycles old when a pop uses it. That is safe because a
popped sample reaches the queue count four cycles after its pop and the
next pop comes at least eight cycles after it.

A sample arrives every 12.5 cycles on average (93.75 ns over 7.5 ns). The
pace alone has 36% in hand and the acquisition slot (11 cycles) 14%, so a
backlog left by a slow or stopped ``clk`` drains at the slot rate and stays
in the FIFO, where an overflow is reported as ``fifo_overflow``. The FIFO
holds the pointer latency of two ``fe_clk`` and two ``clk`` edges several
times over.

2.2 Framing and history
-----------------------

After any reset the core side drops entries until one has ``frame`` set and
tag 0. An entry with ``frame`` set and a tag other than 0 pulses
``frame_error`` and is dropped.

``acq`` needs at least three samples of other channels between two samples
of one channel (doc/unit_acq.rst section 5), and the unit keeps five. In the
round order seven lie between them, but around a misframed entry or the gap
that a FIFO overflow leaves, two could come closer. The unit keeps the
channels of the last five accepted entries and takes an entry of channel
``c`` only if channel ``c + j`` (modulo 8) is not among the last ``5 - j``
of them, for ``j`` from 0 to 4. The test for ``j = 0`` keeps the spacing,
and the others refuse an entry that would leave one of the next four
channels of the round too close when its own entry comes. The accepted
entries therefore keep to the round order, and entries in the round order
without a gap are all taken again from the eighth after the last lost or
misframed one, whatever the five channels were. A test of ``j = 0`` alone
can instead settle in a pattern that takes every other entry.
``model/fe_guard_check.py`` searches every window that a tag sequence can
reach under the rule (281) and checks both properties from each of them,
and it finds the greedy rule failing. It checks the rule as written there,
not the RTL itself.

Every accepted sample goes to ``acq`` with
its history index ``3w + s``, where ``w`` (0 to 23) and ``s`` (0 to 2) are
kept per channel. Because the half-word mask cannot place a 20-bit sample,
slots 0 and 1 of a word wait in the unit, and slot 2 writes the whole word
(mask ``11``) at ``HIST + w``. A sample therefore reaches the bank at most
two samples of its channel later. The unit does not pop while its write
request is still waiting for ``req_grant``.

An entry takes three cycles. It is popped into the entry register, its
channel's position is looked up in the next cycle, where every load enable
of the following cycle (sample stream, history position, the two waiting
samples, write request) is decided and registered, and the loads happen in
the third cycle. The next pop comes at least eight cycles later, so the
position it looks up has been updated. Because no write is pending while an
entry is in the lookup, the write request data loads on slot 2 alone and
only ``req_valid`` waits for the framing checks.

2.3 Front-end reset
-------------------

``CTRL.FE_RESET`` clears both sides of the FIFO. The core side holds its
read pointer, the framing state and the packer at once and does not pop
while held, so the synchronized write pointer, which can be stale then, is
not used until the hold ends. A request flag crosses to ``fe_clk``, where
it clears the write side and sets a held flag that crosses back. The
request stays up until the held flag has been seen, and the core side is
released only after the held flag has cleared again, so both pointers start
from 0 with the write side already running. ``fe_reset_busy`` (``STATUS.FE_BUSY``)
is high throughout and also after ``rst_n`` until the ``fe_clk`` side runs.
``scan_en`` forces the request and both clears inactive.

``fe_reset`` is registered on arrival, because it comes from the register
file across the die, and the core-side hold is a register as well, because
it fans out to this unit and the scheduler. The hold therefore starts two
cycles after ``CTRL.FE_RESET`` is written, and an entry is dropped in the
lookup if the hold will be up in the cycle it would be used.

3 Scheduler
===========

3.1 Channel state
-----------------

Each channel has a receive side and an equalizer side. The receive side
follows ``sym_valid``: it enters the PHR state at the LTF, latching
``CTRL.DEPTH``, counts the symbols that follow and pulses ``chan_stop`` when
the frame's last symbol has arrived. The equalizer side holds the index of
the next symbol to equalize and the frame parameters that its jobs need. It
moves to the new frame only when it reaches the LTF, because a new LTF can
arrive while the previous frame's last symbol still waits for its equalizer
job.

``sym_valid`` and its fields come from ``acq`` across the die and are
registered on arrival, so the receive side, ``buf_busy`` and ``chan_stop``
follow a symbol one cycle later. ``acq`` checks ``buf_busy`` of a buffer
only when it starts a symbol there, hundreds of cycles later. It acts on
``chan_stop`` at the channel's next sample, so when a sample of the channel
arrives in the cycle after the symbol's ``sym_valid``, the stop now takes
effect one sample later.

Each FFT buffer is empty, waiting for the FFT, in the FFT, waiting for the
equalizer, or in the equalizer. ``buf_busy`` is high unless it is empty.
FFT and equalizer jobs of a channel run in the order of arrival.

3.2 Job sequence
----------------

The jobs of one frame are listed below. ``P`` is the number of PHR symbols,
3 at an interleaving depth of one symbol and 4 at a depth of SF symbols.
``B`` is the number of symbols in an interleaver block, 1 at a depth of one
symbol and 4, 2, 2 or 1 for MCS0 to MCS3 at a depth of SF symbols.

.. table:: Jobs of one frame

   ========== ==================================================================
   Engine     Jobs
   ========== ==================================================================
   fft        every symbol written by ``acq``, LTF first
   eq         LTF; PHR symbol ``s`` (slot ``s``, symbol ``s``, MCS0); data
              symbol ``s`` (slot ``(s - P) mod B``, symbol ``s``, MCS of the PHR)
   deint      PHR block (``job_phr`` 1, MCS0), then one per data block
   vit        PHR (36 steps), then PSDU per block, PSDU_LAST for the last
   ========== ==================================================================

With ``T = 8 * length + 6`` trellis steps and ``K = N_DBPS * B`` steps a
block (``N_DBPS`` 12, 24, 48, 96), the frame has ``ceil(T / K)`` blocks,
``B * ceil(T / K)`` data symbols and ``T - (ceil(T / K) - 1) * K`` steps in
its last block. Since ``K = 3 * 2^k``, the block count is
``ceil(ceil(T / 2^k) / 3)``, and the division by three is a multiply by
21846 followed by a 16-bit shift, exact for operands below 32,768. The
multiply is split into the partial products by 0x5500 and 0x56, which are
added in the next stage, so the arithmetic takes five pipeline stages after
``phr_valid``. Equalizer jobs of
data symbols wait until the PHR is accepted. Data symbols beyond the frame's
end are dropped without an equalizer job.

The equalizer side keeps four flags beside its symbol count: the count is
below ``P``, past the frame's last symbol, at the last symbol, and at the
first symbol of a block. Each flag is loaded with its value for the count
after a job and for the count without one, and the job selects between
them, so the readiness of a channel needs no 11-bit compare. A decoded PHR
changes the last symbol and the rate, and the flags follow one cycle later,
so the channel's equalizer side waits for that one cycle.

3.3 Hazards
-----------

A data or PHR block's first equalizer job waits until no deinterleave job of
the channel is pending or running, because soft frame A still belongs to the
previous block. A deinterleave job waits until the channel has no decoder
job pending or running, because soft frame B still belongs to the previous
block. The deinterleaver and decoder jobs carry the depth latched at their
own frame's LTF.

3.4 Arbitration and load
------------------------

Each engine has one job register. In every cycle the scheduler picks, for
each engine, the next ready channel after the last one served and registers
the pick. In the next cycle the job of the picked channel is selected if the
engine is free and the channel is still ready, and otherwise the new pick
is used a cycle later. A channel whose job waits on a hazard therefore never
blocks the others, and the readiness of a channel reaches its state through
one gate instead of the round-robin. The register holds the job from
selection until ``job_done``. The next job is presented two cycles after
``job_done`` if its channel was ready in the cycle of ``job_done``, and one
cycle later if the channel became ready only after it. At eight MCS3 channels the loads per 16,000-cycle symbol
period are about 8,800 (FFT), 4,800 (equalizer), 1,360 (deinterleaver) and
12,000 (decoder) cycles, so every queue drains within each period.

3.5 PHR outcome and errors
--------------------------

A PHR with ``phr_ok`` low pulses ``phr_reject``. An accepted PHR that finds
``endq_full`` high pulses ``frame_drop``. Every accepted PHR, a dropped
frame's included, loads the channel's MCS that ``CH_STATE`` shows. A dropped
frame issues no data job, so no job decodes with that MCS. Both return the channel to its
search with ``chan_stop``. ``overrun_valid`` is registered on arrival, like
the restart requests, and an overrun during a frame aborts it one cycle
later:
queued jobs are removed, results of running jobs are ignored, ``chan_abort``
is high until no engine holds a job of the channel, and ``host_tx`` closes
the frame in error if it has ring data.

3.6 Restart
-----------

``CH_RESTART`` and ``fe_reset_busy`` restart a channel. The restart pulses
``chan_stop``, removes queued jobs, ignores PHR results, job results and
ring pushes of the channel, and holds ``restart_busy`` and ``chan_flush``
until no engine has held a job of the channel for two cycles. A restart
request that arrives while the restart is running extends it.
``chan_search`` is low while the channel is held. ``restart_pulse`` and
``fe_reset_busy`` come from other units and reach most registers of every
channel, so they are registered on arrival and a restart starts one cycle
after its request.

4 Host transmitter
==================

4.1 Rings
---------

Per channel the unit keeps the write position, the count of unsent
half-words and a queue of two frame-end records, each holding the frame's
unsent half-words, the bytes in its last half-word and its error flag. The
open frame owns the unsent half-words that no record holds. They are
counted in a register of their own, so a frame-end record takes that count
directly instead of the unsent count less both records. The read position is
the write position less the unsent count, modulo 24.

Decoder pushes and the abort edges are registered on arrival and take effect
a cycle later, judged by the flush and abort levels of the cycle in which
they arrived. ``ring_wr_hw`` and ``ring_free_hw`` therefore move two cycles
after a push, which the decoder allows for.

4.2 Chunks
----------

A channel is served when it has a frame-end record, four unsent half-words
of its open frame, or a pending error chunk. Channels are served round-robin.
A chunk carries at most four half-words: the head record's frame if there is
one (EOF when four or fewer remain, ERR from the record), else 16 bytes of
the open frame. The header is followed by the bytes, read one half-word per
bank read, and ``host_last`` marks the final byte. Freed half-words return
to the ring in the cycle after the chunk's last read is back.

The chunk fields of all eight channels are formed in parallel, and the
round-robin pick only selects among them. While no chunk is being sent the
pick is loaded into the chunk registers every cycle, and a chunk starts from
them a cycle later, so it may start from a ring one cycle old. A push in that
cycle only adds data, and the end records already allow for it. The first
idle cycle after a chunk starts nothing, because its pick still counts the
chunk's half-words. Flushes reach the pick through a register. A channel
flushed in the cycle before is not started, and a chunk whose flush rises in
the cycle it starts is cut before its header. The reads are issued from a
request register that holds one read until it is granted and is loaded with
the next when empty or granted.

A flush of the channel being sent ends the chunk as doc/interface.rst section
7 gives. A chunk whose header has not been staged is dropped. When a flush
finds a frame open at the host with no chunk in progress, a header-only chunk
(ERR set, ``host_last`` and ``host_error`` on the header) ends it. An abort
closes the open frame with an error record if it holds data.

4.3 Host port
-------------

The port registers run on ``clk`` with a two-bit phase. ``host_clk`` is a
register output that toggles every second cycle. ``host_ready`` is sampled
at the edge where ``host_clk`` rises and the outputs load at the edge where
it falls, from a one-byte staging register. ``host_valid``, ``host_data``,
``host_last`` and ``host_error`` are clocked through a ``clock_gate`` that
opens only for a load or while the port is in reset, so they take a clock
edge once in four cycles at most in operation. The phase and ``host_clk``
registers run on ``clk``. The port registers take a
two-flop synchronized copy of the pad reset and have no asynchronous clear.
In reset a high phase already under way completes at two cycles with its
data, then ``host_clk`` stays low and ``host_valid`` is 0. Because of the
synchronizer, a high phase can still start in the first two cycles after
``rst_n`` falls. The port runs again about four cycles after ``rst_n``
rises.

From the second cycle of the port reset (``port_clear``, the synchronized
reset seen low at two edges in a row) the phase, ``host_clk``, ``taken`` and
output registers are cleared unconditionally. No high phase can be left by
then, so the outputs do not change. A four-state simulation, in which the
registers start unknown, then sees them known in reset instead of unknown
through their own feedback.

With the host ready, a 16-byte chunk occupies at least 18 ``host_clk``
periods (72 ``clk`` cycles), because ``host_valid`` is low for at least one
period after the header while the first half-word is read. How much longer
it takes depends on the other requestors of the channel's bank. Eight MCS3
channels produce 800 kB/s, about 0.006 bytes a ``clk`` cycle, against about
0.2 on the port, so the rings fill only when the host holds ``host_ready``
low.

5 Registers
===========

The SPI frame logic is cleared asynchronously while ``spi_cs_n`` is high or
a ``clk`` flag is set. The flag is set by the core reset and cleared when
the synchronized ``spi_cs_n`` is seen high, so a transfer that overlaps a
reset is ignored until ``spi_cs_n`` rises. Each complete data byte of a
write toggles a request with its address and data held in registers that
``spi_cs_n`` does not clear. The ``clk`` side sees the toggle through a
``sync_bit`` and writes three edges after the last rising ``spi_sck`` edge.
Reads request the next address at the end of each byte. The ``clk`` side
registers the address when it sees the toggle and reads the register in the
following cycle, so the read crossing ends in a register, and it holds the
value until the end of the next byte, when it is loaded into the shift
register.

Events set ``IRQ_STATUS`` and ``ERR_STATUS`` bits after the W1C clear of the
same cycle, so an event is never lost. The event sources are listed below.

.. table:: Status sources

   ================= ============================================================
   Bit               Source
   ================= ============================================================
   IRQ_STATUS[c]     frame-end record of channel c created (intact or in error)
   FIFO_OVERFLOW     ``fifo_overflow`` from ``fe_rx``
   FE_FRAMING        ``frame_error`` from ``fe_rx``
   OVERRUN           ``overrun_valid`` from ``acq``
   PHR_REJECTED      ``phr_reject`` from ``sched``
   RING_OVERFLOW     decoder push that closes a frame in error
   FRAME_DROPPED     ``frame_drop`` from ``sched``, which also counts ``DROPS``
   ================= ============================================================

``FRAMES[c]`` counts records created without error. ``STF_THRESH`` resets to
0x4A, the value set for the acquisition detector scale.

6 Core connections
==================

The signals added between these units in ``bbrx_core`` are listed below.

.. table:: Added core nets

   ================ ===================== =========================================
   Net              From to               Meaning
   ================ ===================== =========================================
   chan_abort[7:0]  sched to host_tx      channel held after an overrun
   chan_state       sched to spi_regs     CH_STATE bits 1:0 per channel
   chan_mcs         sched to spi_regs     CH_STATE bits 3:2 per channel
   phr_reject       sched to spi_regs     PHR refused
   frame_drop       sched to spi_regs     frame dropped whole
   frame_closed     host_tx to spi_regs   frame-end record created, per channel
   frame_intact     host_tx to spi_regs   with ``frame_closed``: no error
   ring_overflow    host_tx to spi_regs   decoder closed a frame in error
   ================ ===================== =========================================

``chan_flush`` is a level equal to ``restart_busy``. ``spi_regs`` no longer
takes ``phr_valid``, ``phr_ok`` or the ring push signals.

7 Verification
==============

The unit testbenches are ``tb/unit/ctrl_sched_tb.sv``,
``ctrl_host_tb.sv``, ``ctrl_fe_tb.sv`` and ``ctrl_spi_tb.sv``, run by
``tb/unit/run_ctrl.sh``. Their runs are listed below.

.. table:: Unit runs

   ======================== ==================================================================
   Run                      Checks
   ======================== ==================================================================
   sched frames             both depths; stub acquisition and engines with random latencies,
                            3 frames per channel at rotating MCS, 1 to 61 bytes and two longer
                            frames (300, 120 bytes); every job's fields, order and hazards,
                            symbols before ``chan_stop``, ``buf_busy`` before each symbol, next
                            LTF as soon as its buffer is free
   sched errors             PHR rejected, dropped, restarted and overrun frames, 2 each
   sched fe_reset           ``fe_reset_busy`` in mid-frame on all channels
   sched phr_length         one PHR a cycle for every length from 1 to 2047 bytes, MCS0 to MCS3
                            and both depths; PSDU steps, steps in thirds of a block, block
                            count, last data symbol and steps of the last block against the model
   sched max_length         both depths; a 2047-byte frame on each channel at MCS ``c mod 4``,
                            symbols as soon as their buffer is free, engine latencies of 2 to
                            8 cycles; every job, symbols before ``chan_stop``
   sched ch_state           both depths; on channel 2 two MCS3 frames fill both frame-end
                            records, then a passing MCS0 PHR is dropped, an MCS2 PHR is
                            rejected, and an MCS1 frame is taken after the host frees a record
   host traffic             8 channels, 40 frames each of 1 to 200 bytes, random grants and
                            ``host_ready``; frames rebuilt from chunks, port timing assertions
   host backpressure        ``host_ready`` low for 20,000 cycles: ring overflow and dropped frames
   host flush               one flush and one abort per channel in mid-traffic
   host reset               pad reset in mid-traffic: high phase width, no rise, restart delay
   fe traffic               12,000 samples, ``fe_clk`` asynchronous, input changes within the
                            2 to 20 ns windows, 11 misframed samples; stream, index, history words
   fe fe_reset              17 front-end resets in mid-traffic at random phase
   fe overflow              grant withheld 400 cycles: overflow pulses, no corruption
   fe reset                 17 pad resets in mid-traffic
   spi registers            reset values, every register, unused bits, read-only writes,
                            CH_RESTART, W1C with an event one cycle before, in and after the
                            clearing edge, irq, counters modulo 256, reset during a transfer
   ======================== ==================================================================

The ``phr_length`` run compares the stage registers ``p2_total``,
``p2_units``, ``p4_blocks``, ``p5_last_symbol`` and ``p5_last_steps`` with
``tests/cases/unit/sched/phr_length.hex``, which ``run_ctrl.sh`` writes with
``model/gen_sched_vectors.py`` from the symbol count of
``model/ofdm_tables.py``. It reads them by hierarchical name, unlike the other
runs, because a frame of every length through the stub engines would take
about 16 million cycles. The rounding sum shows in ``p2_units``, and the
partial products of the division by three and the steps before the last block
show only in the block count and the last block's steps. The ``max_length``
runs carry the largest values through the ports instead, with the last data
symbol at 1,371 on the receive side and in ``eq_job_symbol`` (MCS0 at depth
SF) and 1,366 blocks in a frame (MCS0 at depth one). In every run
the channel's ``chan_mcs`` is checked at the end of each frame against the
MCS of the last PHR that passed its check.

Every run passes. Each bench also fails as intended with ``+break=1``,
which corrupts one expected value. Metastability is not modelled, so the
FIFO and handshakes are checked for order and content only. No four-state
or gate-level simulation has been run on these units. The ``fe fe_reset``
run lets a sample through up to three cycles after the request, to match
the registered request and hold.

8 Synthesis
===========

The cell counts from Yosys with the slow-corner SG13G2 library and ABC at a
7.5 ns target are listed below. They are well above the planning figures.
Most of the scheduler's cells are the eight copies of the channel state
with their 11-bit symbol counters and comparators, and most of
``host_tx``'s are the eight ring updates and the chunk buffer.

.. table:: Cells

   ========== ======= ======= ==============================
   Unit       Cells   Flops   Planned cells
   ========== ======= ======= ==============================
   fe_rx      2,324   757     1,500
   sched      5,490   777     2,500 for sched, host_tx and
   host_tx    3,537   475     spi_regs together
   spi_regs   777     197
   ========== ======= ======= ==============================

In ``fe_rx`` the two waiting samples of every channel take 320 flops and
the FIFO 192, both fixed by the word format and the FIFO depth.

9 Timing
========

Each unit was synthesized alone with the core settings (``read_slang``,
``synth -flatten``, ABC with the area script and ``-D 6500``) and timed in
OpenROAD at the slow corner with a 7.5 ns clock, 0.25 ns setup uncertainty
and a 5% late derate on cells, after ``repair_design`` and
``repair_timing -setup`` with no wire load. Paths from and to ports are not
included. The target is a worst register-to-register slack of 1.5 ns,
which is left for placement wires. The results before and after the changes
above are listed below.

.. table:: Worst register-to-register slack and cells

   ========== ========== ========== ======== ======== ===========================================
   Unit       Slack      Slack      Cells    Cells    Worst path after
              before     after      before   after
   ========== ========== ========== ======== ======== ===========================================
   fe_rx      0.84 ns    2.95 ns    3,551    3,703    ``write_data`` to the 76 request registers
   sched      1.95 ns    1.70 ns    6,838    6,954    channel state to the equalizer job register
   host_tx    1.77 ns    2.16 ns    4,491    4,150    ``chunk_hw`` to the frame-end records
   spi_regs   4.61 ns    4.61 ns    1,010    1,010    ``blocked`` to the ``spi_sck`` frame logic
   ========== ========== ========== ======== ======== ===========================================

In ``fe_rx`` the path from the entry register through the channel lookup,
the slot compare and the load enables of about 500 registers was a single
cycle. It is now split over the lookup cycle above, with the enables
registered. In ``host_tx`` the frame-end record took the unsent count less
both records after the chunk and push updates, and now takes the open
count. In ``sched`` the restart inputs are registered and the PHR multiply
is split. The scheduler's worst path moved to the equalizer job selection
(ready, round-robin pick and the 8-way field mux into the job register),
which had more than 2.27 ns before. The difference comes from a different
ABC mapping of the same logic, and this path has not been changed. Much of the
remaining delay on every worst path is nets with 30 to 150 loads that
``repair_design`` leaves unbuffered without placement.

In the placed core the front-end request registers missed by about 8 ns and
the scheduler's channel registers by about 11 ns on paths from
``CTRL.FE_RESET`` through the combinational hold of ``fe_rx``. Both are now
cut by the input registers of section 2.3 and 3.6, so ``CTRL.FE_RESET``
drives one register in ``fe_rx``. The placed core has not been rerun.

In placement run P7 the worst path of ``host_tx`` ran from ``chunk_hw``
through its combinational read request, ``ring_mux`` and the crossbar
arbiter, whose grants then reached the frame-end records and the other
requestors (-2.45 ns). The read request now comes from a register, the pick
is registered as described in section 4.2, pushes and aborts are registered
on arrival, and the chunk's half-words are freed from registered
per-channel strobes. ``host_tx`` was then synthesized with the core's
script, placed alone on a square core at 55% utilization and repaired with
placement parasitics, with 2 ns of delay on inputs and outputs and 4 ns on
``req_grant``. The targets are 1.0 ns of slack between registers and 0.5 ns
from inputs. The results before and after are listed below.

.. table:: host_tx placed alone, worst slack

   ============================ ========== ==========
   Path                         Before     After
   ============================ ========== ==========
   register to register         +0.02 ns   +1.22 ns
   inputs to registers          -0.04 ns   +0.84 ns
   ``req_grant`` to registers   +1.44 ns   +0.84 ns
   mapped cells                 4,150      4,412
   flip-flops                   515        564
   ============================ ========== ==========

The worst path between registers is now the round-robin pick into the
chunk registers. The grant path is the request register's load of the next
ring address.

In the same placement run the scheduler missed by 2.20 ns from one
channel's symbol count through its equalizer readiness (11-bit compares),
the round-robin pick and the issue into the counts of other channels, and
by 2.09 ns from a channel's restart flag through the hold and the receive
count into ``chan_stop``. ``fe_rx`` missed by 1.86 ns from the core-side
hold, whose net also runs to the scheduler and the register file, through
the FIFO's empty flag and the pop into the entry register. The count flags
and the registered pick of sections 3.2 and 3.4, the receive-side compare
made for both counts, the registered hold, symbol and overrun inputs, and
the registered pop permission of section 2.1 take these paths apart. The
read crossing of the register file ran from the ``spi_sck`` address
register through the read mux into ``rd_data`` (about ten gates, +2.29 ns
against its 7.5 ns bound in P7). The bound holds with a clk period to spare,
because the data is used at least two edges after the toggle is first
captured, and the crossing now ends in the address register of section 5
after one mux level.

The three units were placed alone as ``host_tx`` was above, with
``scan_en`` held at 0 as in the functional constraints. The results before
and after are listed below. The input rows leave out ``rst_n``.

.. table:: sched, fe_rx and spi_regs placed alone, worst slack

   ===================================== ========== ==========
   Path                                  Before     After
   ===================================== ========== ==========
   sched, register to register           +0.05 ns   +1.19 ns
   sched, inputs to registers            +0.00 ns   +2.61 ns
   fe_rx, register to register           +2.70 ns   +1.29 ns
   fe_rx, inputs to registers            +1.51 ns   +2.62 ns
   fe_rx, ``req_grant`` to registers     +2.85 ns   +2.62 ns
   spi_regs, register to register        +4.66 ns   +3.70 ns
   spi_regs, inputs to registers         +2.67 ns   +3.33 ns
   mapped cells, sched                   6,954      7,466
   mapped cells, fe_rx                   3,703      3,641
   mapped cells, spi_regs                1,010      1,025
   ===================================== ========== ==========

Before the change the scheduler's register paths were repaired only up to
zero slack, and its worst path from inputs ran from ``overrun_valid``
through the hold into ``chan_stop``.
Its worst path now runs from the equalizer-side buffer select through the
readiness and the issue into the first-slot flag. With ``scan_en`` free,
as in a run without case analysis, the scheduler's inputs show +0.11 ns on
the ``scan_en`` gate of the restart request. The worst register path of
``fe_rx`` in both runs is ``write_data`` to the 76 request registers, logic
that was not changed, and the two figures differ by the buffer trees that
repair built on its enable. The hold-to-entry path of P7 does not show when
the unit is placed alone, because its delay came from the hold net's run
across the die. In ``spi_regs`` the worst register path after the change is
the read mux between the address and data registers, which has the whole
cycle.
