#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  --  front-end bus cases for the chip testbench
# ============================================================================
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel                  # noqa: E402
import ofdm_tables as tables    # noqa: E402
import tx                       # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CHANNELS = 8
RMS_LSB = 100.0
IDLE_SNR_DB = 30.0
TAIL_SAMPLES = 320
SYMBOL_TAIL = 160
END_MARK = 0xFFFFFF
END_BYTE = 0xFF

# rates case: CTRL.DEPTH switch, in samples of the case, and the distance
# kept from every LTF; LTF_SPREAD covers the longest echo
DEPTH_SWITCH = 1300
RATES_MCS = (0, 0, 0, 1, 1, 2, 2, 1)
SWITCH_MARGIN = 150
LTF_SPREAD = 10
RATES_BURSTS = {6: 0.0}         # noise burst in a channel's second frame, dB

# Frames with a noise burst over their PSDU symbols decode with bit errors,
# and their expected bytes are those of the fixed-point chain
# (model/rx_chain.py). Each needs at least BURST_MIN_RATE errors per bit.
BURST_MIN_RATE = 0.05

# aligned case: a second, noisy frame on each channel. The seed was picked
# in trial runs against hand-made mutants of the numeric units.
BURST_START = 2800
BURST_SNR_DB = 2.0
BURST_SEED = 3020
RING_BYTES = 96                 # output ring of a channel

# backlog case: the bench slows clk at OVERFLOW_SAMPLE until the sample FIFO
# overflows, inside the STF of the frames on the even channels, and briefly
# at BACKLOG_SAMPLES, inside the STF, the LTF and the PHR of the frames on the
# odd channels, which start after the overflow
OVERFLOW_SAMPLE = 200
BACKLOG_SAMPLES = (400, 1000, 1400)
BACKLOG_BURST_DB = -2.0

# dropped case: continues channels of the stall run's cases while the host
# is still stalled, so that DROPS passes 15. Channel c is taken from this
# case from sample DROPPED_RESUME[c] on (None: not played), after the last
# frame of the earlier case there. Channels 4 and 6 hold one frame end, so
# their first frame here is held and the later ones are dropped whole.
DROPPED_RESUME = (5070, 5950, None, 5260, 2990, 5440, 2720, 5140)
DROPPED_FRAMES = (2, 2, 0, 2, 3, 2, 4, 2)
DROPPED_MARGIN = 20

# recovery case: the bench disturbs the front-end bus at each of
# RECOVERY_SAMPLES, with every channel searching and no frame on air, and
# a frame starts on every channel RECOVERY_LEAD to RECOVERY_LEAD + 7 samples
# later. Frames are held to RECOVERY_SYMBOLS data symbols to keep the run
# short, and the set before a disturbance ends RECOVERY_QUIET samples ahead.
RECOVERY_SAMPLES = (60, 2176, 4289, 6403, 8519)
RECOVERY_LEAD = 130
RECOVERY_SYMBOLS = 3
RECOVERY_QUIET = 60

# on_air case: the bench cuts the frames that start at each of
# ON_AIR_CUT_FRAMES with rst_n at ON_AIR_CUT samples into their STF, and
# resumes the bus at ON_AIR_RESUMES, ON_AIR_LEAD samples ahead of the next
# set of frames.
ON_AIR_CUT_FRAMES = (40, 3494, 6948)
ON_AIR_CUT = 150
ON_AIR_RESUMES = (1700, 5153, 8607)
ON_AIR_LEAD = 67
ON_AIR_GAP = 120

# drop_mcs case: MCS of the four frames on DROP_MCS_CHANNEL
DROP_MCS_CHANNEL = 3
DROP_MCS_RATES = (3, 3, 1, 0)

# longest case: one PSDU of the largest length on LONGEST_CHANNEL
LONGEST_CHANNEL = 5
LONGEST_LENGTH = 2047


# ============================================================================
# Case description
# ============================================================================


class FramePlan:
    def __init__(self, start, psdu, mcs, seed, depth, burst_db=None):
        self.start = start
        self.psdu = bytes(psdu)
        self.mcs = mcs
        self.seed = seed
        self.depth = depth
        self.burst_db = burst_db      # SNR of extra noise over the PSDU symbols
        self.bit_errors = None

    def samples(self):
        return tables.frame_samples(len(self.psdu), self.mcs, self.depth)

    def psdu_span(self):
        first = self.start + tables.PREAMBLE_LEN + tables.phr_symbols(self.depth) * tables.SYMBOL_LEN
        return first, self.start + self.samples()


class ChannelPlan:
    def __init__(self, impairments, frames):
        self.impairments = impairments
        self.frames = frames

    def end(self):
        last = self.frames[-1]
        return last.start + last.samples()


class Case:
    def __init__(self, name, title, seed, channels, tail=TAIL_SAMPLES):
        self.name = name
        self.title = title
        self.seed = seed
        self.channels = channels                  # list of (channel, ChannelPlan)
        self.total = max(plan.end() for _, plan in channels) + tail
        self.depth_switch = None                  # sample at which CTRL.DEPTH becomes 1
        self.burst_seed = seed + 11               # noise bursts


def random_psdu(rng, length):
    return rng.integers(0, 256, length).tolist()


# ============================================================================
# The cases
# ============================================================================


def workload_case():
    rng = np.random.default_rng(1001)
    channels = []
    for chan in range(CHANNELS):
        impairments = channel.Impairments(cfo_hz=float(rng.uniform(-20e3, 20e3)), snr_db=30.0)
        start = int(rng.integers(40, 120))
        frames = []
        for _ in range(2):
            frame = FramePlan(start, random_psdu(rng, 127), 3, int(rng.integers(0, 4)), 0)
            frames.append(frame)
            start += frame.samples() + int(rng.integers(40, 80))
        channels.append((chan, ChannelPlan(impairments, frames)))
    return Case("workload", "eight channels, two 127-byte MCS3 frames each", 1001, channels)


def mcs_case(mcs, depth):
    seed = 2000 + 10 * mcs + depth
    rng = np.random.default_rng(seed)
    lengths = (12, 25, 17) if mcs == 0 else (20, 48, 33)
    setups = (
        (1, channel.Impairments(cfo_hz=3.1e3, snr_db=40.0)),
        (4, channel.Impairments(cfo_hz=-12.4e3, snr_db=30.0, echo=(6, 0.5, 1.1))),
        (6, channel.Impairments(cfo_hz=18.2e3, ppm=40.0, snr_db=20.0, echo=(9, 0.4, -2.0))),
    )
    channels = []
    for (chan, impairments), length in zip(setups, lengths):
        start = int(rng.integers(64, 400))
        frame = FramePlan(start, random_psdu(rng, length), mcs, int(rng.integers(0, 4)), depth)
        channels.append((chan, ChannelPlan(impairments, [frame])))
    name = "mcs%d%s" % (mcs, "_d" if depth else "")
    title = "MCS%d at interleaving depth %s, three channels" % (mcs, "SF" if depth else "1")
    return Case(name, title, seed, channels)


def rates_case():
    # Channels 0 to 2 carry MCS0, channels 3, 4 and 7 MCS1 and channels 5
    # and 6 MCS2 (RATES_MCS), first at depth 1 and then at depth SF, with
    # the three channel settings of the MCS cases spread over each MCS.
    # Every depth-1 LTF ends before DEPTH_SWITCH and every depth-SF LTF
    # starts after it, so the bench can switch CTRL.DEPTH in between.
    # Channel 5's first frame is restarted by the bench between its first
    # and its last chunk, so it needs three blocks.
    rng = np.random.default_rng(2101)
    clean = channel.Impairments(cfo_hz=3.1e3, snr_db=40.0)
    echo = channel.Impairments(cfo_hz=-12.4e3, snr_db=30.0, echo=(6, 0.5, 1.1))
    hard = channel.Impairments(cfo_hz=18.2e3, ppm=40.0, snr_db=20.0, echo=(9, 0.4, -2.0))
    plans = (
        (0, clean, ((12, 0), (17, 1))),
        (1, echo, ((17, 0), (9, 1))),
        (2, hard, ((9, 0), (12, 1))),
        (3, clean, ((33, 0), (20, 1))),
        (4, echo, ((20, 0), (40, 1))),
        (5, hard, ((33, 1), (40, 1))),
        (6, echo, ((20, 1), (33, 1))),
        (7, hard, ((25, 0), (33, 1))),
    )
    channels = []
    for chan, impairments, frames_wanted in plans:
        mcs = RATES_MCS[chan]
        if frames_wanted[0][1] == 0:
            start = int(rng.integers(40, 120))
        else:
            start = int(rng.integers(1000, 1100))
        frames = []
        for length, depth in frames_wanted:
            frame = FramePlan(start, random_psdu(rng, length), mcs, int(rng.integers(0, 4)), depth)
            if frames:
                frame.burst_db = RATES_BURSTS.get(chan)
            frames.append(frame)
            start += frame.samples() + int(rng.integers(40, 80))
        channels.append((chan, ChannelPlan(impairments, frames)))
    case = Case("rates", "MCS0 to MCS2 at both depths, CTRL.DEPTH switched at sample %d"
                % DEPTH_SWITCH, 2101, channels)
    case.depth_switch = DEPTH_SWITCH
    check_depth_switch(case)
    return case


def check_depth_switch(case):
    for chan, plan in case.channels:
        for frame in plan.frames:
            ltf_first = frame.start + tables.STF_LEN
            ltf_end = frame.start + tables.PREAMBLE_LEN + LTF_SPREAD
            if frame.depth == 0 and ltf_end > DEPTH_SWITCH - SWITCH_MARGIN:
                raise ValueError("depth-1 LTF on channel %d too close to the switch" % chan)
            if frame.depth == 1 and ltf_first < DEPTH_SWITCH + SWITCH_MARGIN:
                raise ValueError("depth-SF LTF on channel %d too close to the switch" % chan)


def aligned_case():
    # Played in the stall run, where the host is stalled from about sample
    # 1,830 to about 9,180, so both frames of a channel must fit in its ring.
    rng = np.random.default_rng(3001)
    start = 150
    setups = ((0, 3, 40, 8.0e3), (3, 2, 30, -15.0e3), (5, 1, 20, 1.5e3), (7, 3, 40, 19.0e3))
    channels = []
    for chan, mcs, length, cfo in setups:
        impairments = channel.Impairments(cfo_hz=cfo, snr_db=30.0)
        frame = FramePlan(start, random_psdu(rng, length), mcs, int(rng.integers(0, 4)), 0)
        channels.append((chan, ChannelPlan(impairments, [frame])))
    for chan, plan in channels:
        length = RING_BYTES - 4 - len(plan.frames[0].psdu)
        noisy = FramePlan(BURST_START + 10 * chan, random_psdu(rng, length), 3,
                          int(rng.integers(0, 4)), 0, burst_db=BURST_SNR_DB)
        if noisy.start < plan.end() + 40:
            raise ValueError("noisy frame on channel %d does not fit" % chan)
        plan.frames.append(noisy)
    case = Case("aligned", "four frames starting in the same sample, then four MCS3 frames "
                "with a noise burst over the PSDU", 3001, channels)
    case.burst_seed = BURST_SEED
    return case


def long_case():
    rng = np.random.default_rng(4001)
    impairments = channel.Impairments(cfo_hz=7.3e3, ppm=-20.0, snr_db=30.0)
    frame = FramePlan(40, random_psdu(rng, 360), 3, 2, 0)
    return Case("long", "one 360-byte MCS3 frame on channel 2", 4001,
                [(2, ChannelPlan(impairments, [frame]))])


def queued_case():
    # Played beside the long case, whose frame reaches the host at about
    # sample 1,840. The first frame ends about 160 samples after that, so
    # that two frame ends are held when the third PHR arrives.
    rng = np.random.default_rng(5001)
    impairments = channel.Impairments(cfo_hz=-6.2e3, ppm=15.0, snr_db=30.0)
    start = 240
    frames = []
    for length in (12, 9, 48):
        frame = FramePlan(start, random_psdu(rng, length), 3, int(rng.integers(0, 4)), 0)
        frames.append(frame)
        start += frame.samples() + 40
    return Case("queued", "three short MCS3 frames on channel 1", 5001,
                [(1, ChannelPlan(impairments, frames))])


def short_case():
    # Channel starts are spread over about 700 samples, so that after a
    # restart on the first channel and its next frame, some channels still
    # start a frame after a burst of resets of about 500 samples. The
    # restarted channel's next frame is cut to one symbol, which brings the
    # resets forward, and the case is played to its end, so its tail is short.
    rng = np.random.default_rng(6001)
    channels = []
    for chan in range(CHANNELS):
        impairments = channel.Impairments(cfo_hz=float(rng.uniform(-20e3, 20e3)),
                                          ppm=float(rng.uniform(-40.0, 40.0)), snr_db=30.0)
        start = 40 + 95 * chan + int(rng.integers(0, 30))
        frames = []
        for index in range(3):
            length = int(rng.integers(4, 17))
            psdu = random_psdu(rng, length)
            if chan == 0 and index == 1:
                psdu = psdu[:11]
            frame = FramePlan(start, psdu, 3, int(rng.integers(0, 4)), 0)
            frames.append(frame)
            start += frame.samples() + int(rng.integers(40, 100))
        channels.append((chan, ChannelPlan(impairments, frames)))
    return Case("short", "eight channels, three MCS3 frames of 4 to 16 bytes each", 6001,
                channels, tail=SYMBOL_TAIL)


def backlog_case():
    rng = np.random.default_rng(7001)
    channels = []
    for chan in range(CHANNELS):
        impairments = channel.Impairments(cfo_hz=float(rng.uniform(-20e3, 20e3)), snr_db=30.0)
        if chan % 2 == 0:
            start = int(rng.integers(40, 100))
            length = int(rng.integers(8, 25))
            samples = (OVERFLOW_SAMPLE,)
        else:
            start = int(rng.integers(230, 290))
            length = int(rng.integers(4, 11))
            samples = BACKLOG_SAMPLES
        frame = FramePlan(start, random_psdu(rng, length), 3, int(rng.integers(0, 4)), 1,
                          burst_db=None if chan % 2 == 0 else BACKLOG_BURST_DB)
        places = ((start + 100, start + tables.STF_LEN),
                  (start + tables.STF_LEN, start + tables.PREAMBLE_LEN),
                  (start + tables.PREAMBLE_LEN, start + tables.PREAMBLE_LEN
                   + tables.phr_symbols(1) * tables.SYMBOL_LEN))
        for sample, (first, last) in zip(samples, places):
            if not first <= sample < last:
                raise ValueError("channel %d is not in place at sample %d" % (chan, sample))
        channels.append((chan, ChannelPlan(impairments, [frame])))
    return Case("backlog", "MCS3 at depth SF, FIFO overflow at sample %d in the STF of the "
                "even channels, backlogs at samples %s on the odd channels"
                % (OVERFLOW_SAMPLE, ", ".join(str(sample) for sample in BACKLOG_SAMPLES)),
                7001, channels, tail=SYMBOL_TAIL)


def stall_frame_ends():
    """Last sample of the last frame on each channel of the stall run's other cases."""
    ends = {}
    played = ((aligned_case(), (0, 3, 5, 7)), (queued_case(), (1,)), (mcs_case(2, 0), (4, 6)))
    for case, channels in played:
        for chan, plan in case.channels:
            if chan in channels:
                ends[chan] = max(end_cycle(chan, plan, f) // CHANNELS for f in plan.frames)
    return ends


def dropped_case():
    # One-symbol frames, MCS2 on channels 4 and 6 as in the mcs2 case and
    # MCS3 elsewhere, each as soon after the one before as the cases allow
    rng = np.random.default_rng(8001)
    ends = stall_frame_ends()
    channels = []
    for chan, resume in enumerate(DROPPED_RESUME):
        if resume is None:
            continue
        if ends[chan] + DROPPED_MARGIN > resume:
            raise ValueError("channel %d resumes at sample %d, before its last frame ends at %d"
                             % (chan, resume, ends[chan]))
        impairments = channel.Impairments(cfo_hz=float(rng.uniform(-20e3, 20e3)), snr_db=30.0)
        mcs = 2 if chan in (4, 6) else 3
        start = resume + DROPPED_MARGIN
        frames = []
        for _ in range(DROPPED_FRAMES[chan]):
            length = int(rng.integers(1, 6 if mcs == 2 else 12))
            frame = FramePlan(start, random_psdu(rng, length), mcs, int(rng.integers(0, 4)), 0)
            if tables.data_symbols(length, mcs, 0) != 1:
                raise ValueError("frame on channel %d longer than one symbol" % chan)
            frames.append(frame)
            start += frame.samples() + int(rng.integers(40, 80))
        channels.append((chan, ChannelPlan(impairments, frames)))
    return Case("dropped", "one-symbol frames after those of the stall run's other cases, "
                "most of them dropped whole while the host is stalled", 8001, channels)


def recovery_case():
    # Eight frames after each disturbance, MCS1 to MCS3 and 1 to 30 bytes
    # within RECOVERY_SYMBOLS data symbols
    rng = np.random.default_rng(9001)
    longest = {1: 8, 2: 17, 3: 30}
    channels = []
    for chan in range(CHANNELS):
        impairments = channel.Impairments(cfo_hz=float(rng.uniform(-20e3, 20e3)), snr_db=30.0)
        channels.append((chan, ChannelPlan(impairments, [])))
    for index, sample in enumerate(RECOVERY_SAMPLES):
        for chan, plan in channels:
            mcs = int(rng.integers(1, 4))
            length = int(rng.integers(1, longest[mcs] + 1))
            if tables.data_symbols(length, mcs, 0) > RECOVERY_SYMBOLS:
                raise ValueError("recovery frame on channel %d too long" % chan)
            start = sample + RECOVERY_LEAD + int(rng.integers(0, 8))
            plan.frames.append(FramePlan(start, random_psdu(rng, length), mcs,
                                         int(rng.integers(0, 4)), 0))
        if index + 1 < len(RECOVERY_SAMPLES):
            end = max(plan.end() for _, plan in channels)
            if end + RECOVERY_QUIET > RECOVERY_SAMPLES[index + 1]:
                raise ValueError("recovery set %d ends at sample %d, too close to the next "
                                 "disturbance" % (index, end))
    return Case("recovery", "a frame on every channel after each front-end disturbance at "
                "samples %s" % ", ".join(str(sample) for sample in RECOVERY_SAMPLES),
                9001, channels, tail=SYMBOL_TAIL)


def on_air_case():
    # Each cut set of one-symbol MCS3 frames is followed by the set that
    # must arrive after the reset, then by the next cut set
    rng = np.random.default_rng(9101)
    channels = []
    for chan in range(CHANNELS):
        impairments = channel.Impairments(cfo_hz=float(rng.uniform(-20e3, 20e3)), snr_db=30.0)
        channels.append((chan, ChannelPlan(impairments, [])))
    for index, cut_start in enumerate(ON_AIR_CUT_FRAMES):
        for _, plan in channels:
            plan.frames.append(FramePlan(cut_start + int(rng.integers(0, 8)),
                                         random_psdu(rng, int(rng.integers(1, 12))), 3,
                                         int(rng.integers(0, 4)), 0))
        after = max(plan.end() for _, plan in channels) + ON_AIR_GAP
        for _, plan in channels:
            plan.frames.append(FramePlan(after + int(rng.integers(0, 8)),
                                         random_psdu(rng, int(rng.integers(1, 12))), 3,
                                         int(rng.integers(0, 4)), 0))
        first = min(plan.frames[-1].start for _, plan in channels)
        if first - ON_AIR_LEAD != ON_AIR_RESUMES[index]:
            raise ValueError("on_air set %d starts at sample %d, not %d after the resume"
                             % (index, first, ON_AIR_LEAD))
        if index + 1 < len(ON_AIR_CUT_FRAMES):
            end = max(plan.end() for _, plan in channels)
            if end + ON_AIR_GAP > ON_AIR_CUT_FRAMES[index + 1]:
                raise ValueError("on_air set %d ends at sample %d, too close to the next cut"
                                 % (index, end))
    return Case("on_air", "MCS3 frames on every channel cut by rst_n at samples %s, each "
                "followed by a set that must arrive"
                % ", ".join(str(start + ON_AIR_CUT) for start in ON_AIR_CUT_FRAMES),
                9101, channels, tail=SYMBOL_TAIL)


def drop_mcs_case():
    # Two MCS3 frames fill the channel's frame-end records while the host
    # is stalled; the PHRs of the MCS1 and MCS0 frames after them pass
    rng = np.random.default_rng(9201)
    impairments = channel.Impairments(cfo_hz=-4.7e3, snr_db=30.0)
    start = 40
    frames = []
    for mcs in DROP_MCS_RATES:
        length = int(rng.integers(1, 12)) if mcs == 3 else 1
        frame = FramePlan(start, random_psdu(rng, length), mcs, int(rng.integers(0, 4)), 0)
        frames.append(frame)
        start += frame.samples() + 40
    return Case("drop_mcs", "two MCS3 frames on channel %d, then an MCS1 and an MCS0 frame "
                "that find both frame-end records in use" % DROP_MCS_CHANNEL, 9201,
                [(DROP_MCS_CHANNEL, ChannelPlan(impairments, frames))], tail=SYMBOL_TAIL)


def longest_case():
    rng = np.random.default_rng(9301)
    impairments = channel.Impairments(cfo_hz=3.1e3, snr_db=40.0)
    frame = FramePlan(40, random_psdu(rng, LONGEST_LENGTH), 3, int(rng.integers(0, 4)), 0)
    return Case("longest", "one MCS3 frame of %d bytes on channel %d"
                % (LONGEST_LENGTH, LONGEST_CHANNEL), 9301,
                [(LONGEST_CHANNEL, ChannelPlan(impairments, [frame]))], tail=SYMBOL_TAIL)


def all_cases():
    cases = [workload_case()]
    for depth in (0, 1):
        for mcs in (0, 1, 2):
            cases.append(mcs_case(mcs, depth))
    cases.append(rates_case())
    cases.append(aligned_case())
    cases.append(long_case())
    cases.append(queued_case())
    cases.append(short_case())
    cases.append(backlog_case())
    cases.append(dropped_case())
    cases.append(recovery_case())
    cases.append(on_air_case())
    cases.append(drop_mcs_case())
    cases.append(longest_case())
    return cases


# ============================================================================
# Files
# ============================================================================


def end_cycle(chan, plan, frame):
    """Bus cycle of a frame's last sample as received."""
    end = (frame.start + frame.samples()) / (1.0 + plan.impairments.ppm * 1e-6)
    if plan.impairments.echo is not None:
        end += plan.impairments.echo[0]
    return CHANNELS * int(np.ceil(end)) + chan


def build(case):
    rng = np.random.default_rng(case.seed + 7)
    real = np.zeros((CHANNELS, case.total), dtype=int)
    imag = np.zeros((CHANNELS, case.total), dtype=int)
    clipped = 0
    plans = dict(case.channels)

    for chan in range(CHANNELS):
        if chan in plans:
            plan = plans[chan]
            frames = [(f.start, tx.build_frame(f.psdu, f.mcs, f.seed, f.depth)) for f in plan.frames]
            impairments = plan.impairments
        else:
            frames = []
            impairments = channel.Impairments(snr_db=IDLE_SNR_DB)
        real[chan], imag[chan], count = channel.channel_stream(
            frames, case.total, impairments, RMS_LSB, rng)
        clipped += count

    # noise bursts, from a generator of their own
    burst_rng = np.random.default_rng(case.burst_seed)
    for chan, plan in case.channels:
        for frame in plan.frames:
            if frame.burst_db is None:
                continue
            first, last = frame.psdu_span()
            sigma = RMS_LSB * np.sqrt(10.0 ** (-frame.burst_db / 10.0) / 2.0)
            for line in (real, imag):
                noise = np.round(burst_rng.standard_normal(last - first) * sigma).astype(int)
                line[chan, first:last] = np.clip(line[chan, first:last] + noise,
                                                 channel.ADC_MIN, channel.ADC_MAX)

    words = []
    for sample in range(case.total):
        for chan in range(CHANNELS):
            word = (1 << 23) if chan == 0 else 0
            word |= chan << 20
            word |= (int(real[chan, sample]) & 0x3FF) << 10
            word |= int(imag[chan, sample]) & 0x3FF
            words.append(word)
    words.append(END_MARK)

    ends = []
    for chan, plan in case.channels:
        for frame in plan.frames:
            ends.append((end_cycle(chan, plan, frame), chan, frame))
    ends.sort(key=lambda item: (item[0], item[1]))
    decoded = chain_bytes(case, words)
    expected = []
    for _, chan, frame in ends:
        psdu = decoded.get((chan, frame.start), frame.psdu)
        expected += [chan, len(psdu) >> 8, len(psdu) & 0xFF] + list(psdu)
    expected.append(END_BYTE)
    return words, expected, ends, clipped


def chain_bytes(case, words):
    """PSDUs of the frames with a noise burst, as the fixed-point chain decodes them.

    Each channel's decoded frames must pair with its planned ones: the clean
    frames intact, the noisy ones at their planned length with at least
    BURST_MIN_RATE bit errors per PSDU bit.
    """
    if not any(f.burst_db is not None for _, plan in case.channels for f in plan.frames):
        return {}

    # imported here, because rx_chain imports this module
    import acq
    import rx_chain
    chain = rx_chain.RxChain(case.channels[0][1].frames[0].depth)
    switch = None if case.depth_switch is None else CHANNELS * case.depth_switch
    for index, word in enumerate(words[:-1]):
        if index == switch:
            chain.depth = 1
        chain.sample((word >> 20) & 7, acq.signed(word >> 10, 10), acq.signed(word, 10))

    # the chain takes a timing slip at once and the chip some symbols later,
    # so a slip makes the two disagree
    noisy = set(chan for chan, plan in case.channels
                for f in plan.frames if f.burst_db is not None)
    slips = [chan for chan, _, text in chain.log if chan in noisy and text.startswith("slip")]
    if slips:
        raise ValueError("timing slip on channel %d in a case with a noise burst" % slips[0])

    out = {}
    for chan, plan in case.channels:
        got = [psdu for c, psdu, error in chain.frames if c == chan and not error]
        if len(got) != len(plan.frames):
            raise ValueError("chain decoded %d frames on channel %d, %d planned"
                             % (len(got), chan, len(plan.frames)))
        for frame, psdu in zip(plan.frames, got):
            if frame.burst_db is None:
                if psdu != frame.psdu:
                    raise ValueError("clean frame on channel %d decoded with errors" % chan)
                continue
            errors = sum(bin(a ^ b).count("1") for a, b in zip(psdu, frame.psdu))
            if len(psdu) != len(frame.psdu) or errors < BURST_MIN_RATE * 8 * len(psdu):
                raise ValueError("noisy frame on channel %d: %d bytes, %d bit errors"
                                 % (chan, len(psdu), errors))
            frame.bit_errors = errors
            out[(chan, frame.start)] = psdu
    return out


def describe(case, ends, clipped):
    micro = case.total / tables.SAMPLE_RATE * 1e6
    lines = [
        "%s: %s" % (case.name, case.title),
        "written by model/gen_cases.py",
        "%d samples per channel (%.0f us), %d bus words, RMS %.0f LSB, %d clipped samples"
        % (case.total, micro, case.total * CHANNELS, RMS_LSB, clipped),
        "noise seed %d; channels without frames carry noise only (SNR %.0f dB)"
        % (case.seed + 7, IDLE_SNR_DB),
        "",
        "ch  start  MCS  depth  length  seed  end cycle  impairments",
    ]
    plans = dict(case.channels)
    for cycle, chan, frame in ends:
        burst = ""
        if frame.burst_db is not None:
            burst = ", PSDU burst %.0f dB (%d bit errors)" % (frame.burst_db, frame.bit_errors)
        lines.append("%d  %6d  %3d  %5s  %6d  %4d  %9d  %s%s" % (
            chan, frame.start, frame.mcs, "SF" if frame.depth else "1",
            len(frame.psdu), frame.seed, cycle, plans[chan].impairments.describe(), burst))
    return "\n".join(lines) + "\n"


def write_case(case, directory):
    words, expected, ends, clipped = build(case)
    with open(os.path.join(directory, case.name + ".fe.hex"), "w") as handle:
        handle.write("".join("%06X\n" % word for word in words))
    with open(os.path.join(directory, case.name + ".exp.hex"), "w") as handle:
        handle.write("".join("%02X\n" % value for value in expected))
    with open(os.path.join(directory, case.name + ".txt"), "w") as handle:
        handle.write(describe(case, ends, clipped))
    return len(ends), case.total


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for case in all_cases():
        frames, total = write_case(case, CASE_DIR)
        print("%-8s %2d frames, %5d samples per channel" % (case.name, frames, total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
