=====================================
Drohobych-BBRX interface description
=====================================

1 Overview
==========

Drohobych-BBRX takes time-multiplexed baseband samples of eight MR-OFDM
option 1 channels from a front end, decodes the frames of every channel, and
sends each frame's PSDU to a host over a byte-wide port. A host configures and
monitors the chip over SPI. This document gives what is seen at the pins, fully
enough to verify the chip from.

2 Pins
======

The chip's signal pins are listed below. Supply pins are in the pad table of the
specification.

.. table:: Signal pins

   ============== ===== ===== ===================================================
   Pin            Dir   Width Function
   ============== ===== ===== ===================================================
   clk            in    1     core clock, 133.33 MHz (25 MHz in scan shift)
   rst_n          in    1     chip reset, active low, asynchronous assertion
   fe_clk         in    1     front-end forwarded clock, 10.667 MHz
   fe_frame       in    1     marks the sample of channel 0 of each round
   fe_tag         in    3     channel of the sample
   fe_data        in    10    I on one half period, Q on the other
   host_clk       out   1     host port clock, ``clk`` divided by 4 (33.33 MHz)
   host_data      out   8     host byte
   host_valid     out   1     a byte is offered
   host_last      out   1     last byte of a chunk
   host_error     out   1     with ``host_last``: the frame is in error
   host_ready     in    1     the host takes the byte
   spi_sck        in    1     SPI clock, up to 10 MHz
   spi_cs_n       in    1     SPI chip select, active low
   spi_mosi       in    1     SPI data in
   spi_miso       out   1     SPI data out
   irq            out   1     interrupt, active high level
   scan_en        in    1     scan shift enable, 0 in functional use
   scan_in        in    4     scan chain inputs
   scan_out       out   4     scan chain outputs
   ============== ===== ===== ===================================================

3 Front-end bus
===============

Each ``fe_clk`` period carries one complex sample of one channel. The channels
follow in the order 0 to 7, so every channel gets one sample each eight
periods, 1.333 MS/s. ``fe_frame`` is high in the period that carries channel 0.

The bus is double data rate. ``fe_data`` carries I (10 bits, two's
complement) from the rising edge of ``fe_clk`` and Q from the falling edge.
``fe_tag`` and ``fe_frame`` change only at the rising edge. Every input is
valid from 20 ns after its launching edge until 2 ns after the next edge of
``fe_clk``. The chip captures I, ``fe_tag`` and ``fe_frame`` at the falling
edge and Q at the following rising edge.

A sample enters the chip's sample FIFO of eight places when its Q half is
taken, and the core takes it from there in the ``clk`` domain. The FIFO can
only fill while ``clk`` runs below its nominal frequency. ``clk`` may run from
126.7 MHz to 133.33 MHz (7.9 to 7.5 ns), and the core then keeps up with the
samples. It may also stop, or run slower, for up to five ``fe_clk`` periods
(469 ns) at a time without a sample being lost, if such phases are at least
10 us apart. A sample that finds the FIFO full is lost and sets
``ERR_STATUS.FIFO_OVERFLOW``.

After a reset of the front end, the chip drops samples until the first period
with ``fe_frame`` high. A stored sample from a period with ``fe_frame`` high
and ``fe_tag`` not 0 sets ``ERR_STATUS.FE_FRAMING`` and is dropped. The
framing of a sample lost at the full FIFO is not checked and sets only
``FIFO_OVERFLOW``, because the framing check is made in the ``clk`` domain on
stored samples and ``FIFO_OVERFLOW`` already reports the loss.

The core uses a sample only if at least five samples of other channels have
been used since the previous sample of its channel. After a lost or
misframed sample it may therefore drop a few more samples without a flag,
and every sample is used again from the eighth after the last lost or
misframed one.

4 Host port
===========

4.1 Timing
----------

``host_clk`` is high for two ``clk`` periods and low for two. Every other host
output changes only at the ``clk`` edge at which ``host_clk`` falls. The chip
samples ``host_ready`` at the ``clk`` edge at which ``host_clk`` rises. A byte
is transferred at a rising edge of ``host_clk`` at which ``host_valid`` and
``host_ready`` are both high. ``host_valid``, ``host_data``, ``host_last`` and
``host_error`` hold until the byte is taken. The host drives ``host_ready``
from its own rising edge, at most 14 ns after it. The outputs are valid from
2 ns after to 12 ns before the rising edges of ``host_clk`` at the pin, with a
10 pF load.

4.2 Chunks
----------

Each channel's decoded PSDU bytes are sent in chunks. A chunk is a header byte
followed by zero to 16 bytes of one frame of one channel. ``host_last`` is high
with the chunk's last byte. The header is given below.

.. table:: Chunk header byte

   ======= ========= ========================================================
   Bits    Name      Meaning
   ======= ========= ========================================================
   2:0     CHANNEL   channel of the chunk
   3       reserved  0
   4       SOF       the chunk holds the frame's first byte
   5       EOF       the chunk holds the frame's last byte
   6       ERR       the frame ends in error
   7       reserved  0
   ======= ========= ========================================================

A frame that is delivered intact is a sequence of chunks of its channel, the
first with SOF and the last with EOF, whose bytes are the PSDU in order (octet
order as sent on air). Chunks of different channels interleave freely, and
``host_valid`` may be low between any two bytes. ``host_error`` is high, with
``host_last``, on the last byte of any chunk that ends a frame in error. The
host then discards all of that frame's bytes. This happens when:

- the channel's output ring overflowed (section 6.2); the chunk has EOF and ERR
  set;
- a symbol buffer of the channel overran (``ERR_STATUS.OVERRUN``); the chunk has
  EOF and ERR set;
- the channel was restarted or the front end was reset while the frame was
  open (section 7); such a chunk can end early, and its header may lack EOF.

A frame whose PHR fails its check sends nothing. A channel's frames are sent
in the order in which they were received.

5 SPI and registers
===================

5.1 Protocol
------------

The SPI target works in mode 0 (``spi_sck`` low when idle, data sampled at the
rising edge and changed at the falling edge), most significant bit first. A
transfer starts with ``spi_cs_n`` falling and ends with it rising. The first
byte is the command: bit 7 is 1 for a read and 0 for a write, bits 6:0 the
register address. A write is followed by data bytes, written to the address
and the addresses after it, one per byte. A read is followed by one dummy byte,
during which ``spi_miso`` is 0, then by data bytes read from the address and
the ones after it. The address wraps from 0x7F to 0x00. ``spi_miso`` is 0
outside read data. Inputs are valid from
20 ns after to the next edge of ``spi_sck``, and ``spi_miso`` is valid 22 ns
after the falling edge. ``spi_cs_n`` falls at least 50 ns before the first
rising edge of ``spi_sck``, rises at least 50 ns after the last falling edge,
and stays high at least 100 ns between transfers.

A write takes effect in the core within 10 ``clk`` periods of the last rising
edge of its data byte. A read returns the register's value as it was at most
one byte period before the byte was sent.

5.2 Register map
----------------

Registers are 8 bits wide. Unused bits read 0 and ignore writes. Addresses not
listed read 0. The registers are listed below.

.. table:: Registers

   ======= ============ ====== ======= =========================================
   Address Name         Access Reset   Fields
   ======= ============ ====== ======= =========================================
   0x00    ID           RO     0xB8    device identifier
   0x01    CTRL         RW     0x00    bit 0 FE_RESET, bit 1 DEPTH
   0x02    CH_ENABLE    RW     0x00    bit c: channel c searches for frames
   0x03    CH_RESTART   RW1S   0x00    bit c: restart channel c
   0x04    STF_THRESH   RW     see 5.3 STF detection threshold
   0x05    IRQ_STATUS   RW1C   0x00    bit c: channel c closed a frame
   0x06    IRQ_MASK     RW     0x00    bit c enables IRQ_STATUS bit c
   0x07    ERR_STATUS   RW1C   0x00    error events, see below
   0x08    ERR_MASK     RW     0x00    bit n enables ERR_STATUS bit n
   0x09    STATUS       RO     0x00    bit 0 FE_BUSY
   0x10+c  CH_STATE     RO     0x00    state of channel c, see below
   0x18+c  FRAMES       RO     0x00    frames of channel c closed intact, mod 256
   0x20    DROPS        RO     0x00    frames dropped whole, mod 256
   ======= ============ ====== ======= =========================================

``CTRL.FE_RESET`` holds the front end in reset while it is 1 (section 7).
``CTRL.DEPTH`` selects the interleaving depth: 0 for one symbol, 1 for SF
symbols (phyOFDMInterleaving). It is read at each frame's LTF, so a change
applies from the next frame.

Writing 1 to ``CH_RESTART`` bit c restarts channel c; writing 0 has no effect.
The bit reads 1 until the restart is complete.

``IRQ_STATUS`` bit c is set when channel c closes a frame with a frame-end
record (section 6.2): when its decoder ends a frame, intact or in error, and
when an overrun ends a frame that holds decoded bytes. A frame ended by a
restart or a front-end reset, a frame dropped whole and a PHR that fails its
check set no ``IRQ_STATUS`` bit. ``FRAMES`` counts only the intact frames.

``ERR_STATUS`` bits: 0 FIFO_OVERFLOW (a sample lost at the full sample FIFO,
section 3), 1 FE_FRAMING (a framing error in a stored sample, section 3), 2
OVERRUN (a symbol buffer was still busy), 3 PHR_REJECTED (HCS mismatch, rate
above 3 or zero length), 4 RING_OVERFLOW, 5 FRAME_DROPPED (section 6.2).

``CH_STATE`` fields: bits 1:0 state (0 idle, 1 searching, 2 receiving the PHR,
3 receiving the PSDU), bits 3:2 MCS of the last accepted PHR, bit 4 restart in
progress. The state is 2 from the end of a frame's LTF until its PHR has been
decoded, and 3 from then until the frame's last symbol has been taken, shortly
before its last sample. It is 1 at all other times while the channel is
enabled, during an STF too, and 0 while a disabled channel has no frame in
progress.

5.3 Events against register writes
----------------------------------

An event that sets an ``IRQ_STATUS`` or ``ERR_STATUS`` bit in the same
``clk`` cycle in which an SPI write clears it leaves the bit set, so no event
is lost. ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_MASK`` or of
``ERR_STATUS & ERR_MASK`` is set. ``CH_RESTART`` bits set by a write while the
same channel's restart is still in progress extend it. The reset value of
``STF_THRESH`` detects the STF at 10 dB SNR and above at an input level of
about 100 LSB RMS.

6 Frame reception
=================

6.1 Normal operation
--------------------

A channel enabled in ``CH_ENABLE`` searches for the STF of a frame, times and
corrects the frame from its STF and LTF, decodes its PHR, and, if the PHR is
accepted, decodes its PSDU and sends it to the host. It then searches again.
All eight channels are independent: frames may start on several channels in
the same sample. Frames at MCS0 to MCS3 with PSDUs of 1 to 2047 bytes are
received. Clearing a channel's ``CH_ENABLE`` bit lets a frame in progress
finish, and stops the search after it.

A frame whose STF had begun before its channel's search started (after an
enable, a restart, a reset or the channel's previous frame) may be received,
lost, or rejected with ``PHR_REJECTED``. Rarely it is delivered without an
error but with wrong bytes, so the host must check the frame check sequence
of every PSDU.

On noise alone, at the reset value of ``STF_THRESH``, the bit-exact model of
a channel detected an STF falsely at most twice in 10,000,000 samples (7.5 s)
at noise levels from 0.5 to 6 LSB RMS. Such a detection usually ends with
``PHR_REJECTED``, and rarely its PHR passes the check and noise is delivered
as a frame. The channel is busy for up to 1.3 ms after a
false detection, so a frame that starts on it in that time can be lost.

At eight channels of back-to-back MCS3 frames, every frame is delivered
intact, a sustained 6,400 kb/s of PSDU data, provided that the host takes the
bytes.

6.2 Output rings and back-pressure
----------------------------------

Each channel buffers 96 bytes of decoded data, in 24 groups of four bytes, and
up to two frame ends that the host has not yet taken. Each frame starts a new
group, so a frame of L bytes takes 4 x ceil(L / 4) bytes. The port holds the
byte that it offers and the next byte of the chunk. A chunk frees its groups,
and the frame-end record of a frame that it ends, once its last byte is in the
port, so a one-byte frame whose chunk waits there holds neither. Decoding
never waits on the host. When a channel's ring is full and another byte of its
frame is decoded, the frame is closed in error (``RING_OVERFLOW``), its
remaining bytes are dropped, and it reaches the host as a frame with ERR set.
When a channel's PHR is accepted while both of its frame-end records are in
use, that frame is dropped whole (``FRAME_DROPPED``, ``DROPS`` counts it) and
the channel searches again. Other channels are not affected in either case.

7 Resets
========

The resets and what each does are listed below. No port accepts a transfer
while the logic behind it is in reset.

.. table:: Resets

   =============== ========== ===============================================
   Reset           Minimum    Effect
   =============== ========== ===============================================
   rst_n low       200 ns     whole chip; registers to their reset values
   CTRL.FE_RESET   500 ns     front end; all eight channels restarted
   CH_RESTART[c]   self-timed channel c restarted
   spi_cs_n high   100 ns     SPI transfer state
   =============== ========== ===============================================

The host port takes ``rst_n`` through a ``clk`` synchronizer, so it enters
reset two ``clk`` periods after ``rst_n`` falls. While it is in reset,
``host_valid`` is 0 and ``host_clk`` is low, except that a high phase of
``host_clk`` that had started before finishes at full width with the data
held. A high phase can therefore still begin up to two ``clk`` periods after
``rst_n`` falls. The host port starts again within
16 ``clk`` periods of ``rst_n`` rising.

``spi_cs_n`` must be high from 100 ns before ``rst_n`` rises until at least
100 ns and 8 ``clk`` periods after it, because the reset of the SPI logic is
released through two reset synchronizers in series and then through its
``spi_cs_n`` synchronizer, 7 ``clk`` edges after ``rst_n`` rises. A transfer
whose ``spi_cs_n`` falls after that time is handled normally. A transfer that
overlaps a reset, or whose ``spi_cs_n`` falls less than 4 ``clk`` periods
after ``rst_n`` rises, is ignored, and transfers are handled again once
``spi_cs_n`` has been high for at least 100 ns and 4 ``clk`` periods. The
outcome of a transfer whose ``spi_cs_n`` falls 4 to 8 ``clk`` periods after
``rst_n`` rises is undefined.

While ``CTRL.FE_RESET`` is 1 the front-end bus is ignored and the sample FIFO
is emptied on both sides. Every channel is restarted as below, so every frame
open at that moment ends at the host with ``host_error``, and every enabled
channel searches for a new STF once the reset ends. ``STATUS.FE_BUSY`` reads 1
until both sides of the FIFO are running again, at most five ``fe_clk``
periods and eight ``clk`` periods (530 ns at the nominal clocks) after
``CTRL.FE_RESET`` returns to 0. ``FE_BUSY`` does not wait for ``fe_frame``.

A channel restart returns the channel to its search. No job of the channel that
was queued or running when the restart started has any effect afterwards. The
restart completes when no engine holds a job of that channel, so
``CH_RESTART`` bit c reads 1 for at most 20 us after the write (the longest
job of an engine). The channel's undelivered ring contents are discarded. A
chunk of that channel being sent at that moment is cut short. The byte offered
when the restart or front-end reset lands goes out unchanged, and so does the
next byte if it is already staged. The byte after them carries ``host_last``
and ``host_error``. If a byte that went out unchanged was already the chunk's
last (``host_last`` without ``host_error``), a header-only chunk with ERR
follows.

After a restart, a front-end reset or an enable in the middle of a frame on
air, and after a PHR that fails its check or a frame dropped whole, the search
can detect the rest of that frame falsely as an STF, set
``PHR_REJECTED`` and stay busy for up to 1.3 ms. A frame that starts within
1.3 ms of the end of the interrupted frame can then be lost, and a frame that
starts later is received.

After ``rst_n`` rises, the front end and the channels leave reset only once
``fe_clk`` runs: until then ``STATUS.FE_BUSY``, every ``CH_RESTART`` bit and
every ``CH_STATE`` restart bit read 1.

A transfer in the first ``clk`` cycle after any reset ends is handled normally.

8 Test mode
===========

``scan_en`` is held low in functional use. If it is high at any edge of
``clk``, ``fe_clk`` or ``spi_sck``, that edge shifts the chains, so the state
of the chip, the registers and the frames in progress included, is undefined
from then on, and so are its outputs. The chip is back in its reset state once
``rst_n`` has been low for its minimum length with ``scan_en`` low, and every
frame that was open at the host must then be discarded as after any ``rst_n``.

With ``scan_en`` high, the four chains shift from ``scan_in`` to ``scan_out``
at up to 25 MHz on every clock pin. Shift releases every synchronized reset,
holds register-driven resets inactive and opens every clock gate. A capture
cycle is a ``clk`` edge with ``scan_en`` low and ``rst_n`` high. Patterns load
ones into the reset synchronizers so that a captured pattern is not cleared by
the core reset. The SPI frame logic is cleared asynchronously while
``spi_cs_n`` is high or the core-side block flag (set by reset until
``spi_cs_n`` is seen high) is set, so patterns also load that flag clear and
the tester holds ``spi_cs_n`` low through capture. The flag's flop stores it
inverted, so its Q pin loads 1.
