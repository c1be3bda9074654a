#!/usr/bin/env python3
# ============================================================================
# rx_check.py  --  ideal receiver check of the generated cases
# ============================================================================
"""Decodes every frame of a case with a floating-point receiver that is told
each frame's start, carrier offset and clock offset, and compares the PSDUs
with the case's expected file.

    python3 model/rx_check.py [--cases DIR] [--corrupt] [NAME ...]
"""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel                  # noqa: E402
import gen_cases                # noqa: E402
import ofdm_tables as tables    # noqa: E402


# ============================================================================
# Viterbi decoder (soft, float)
# ============================================================================
STATES = 64


def _trellis():
    previous = np.zeros((STATES, 2), dtype=int)
    expected = np.zeros((STATES, 2, 2))
    for state in range(STATES):
        bit = state >> 5
        for choice in range(2):
            before = ((state << 1) & 63) | choice
            register = (bit << 6) | before
            previous[state, choice] = before
            expected[state, choice, 0] = 2 * (bin(register & tables.G0).count("1") & 1) - 1
            expected[state, choice, 1] = 2 * (bin(register & tables.G1).count("1") & 1) - 1
    return previous, expected


PREVIOUS, EXPECTED = _trellis()


def viterbi(soft, end_state=None):
    """Soft pairs (positive favours 1) to bits; ends at end_state or the best."""
    soft = np.asarray(soft, dtype=float).reshape(-1, 2)
    metric = np.full(STATES, -1e18)
    metric[0] = 0.0
    decisions = np.zeros((len(soft), STATES), dtype=np.int8)

    for step, (first, second) in enumerate(soft):
        branch = EXPECTED[:, :, 0] * first + EXPECTED[:, :, 1] * second
        candidate = metric[PREVIOUS] + branch
        choice = np.argmax(candidate, axis=1)
        decisions[step] = choice
        metric = candidate[np.arange(STATES), choice]
        metric -= metric.max()

    state = int(np.argmax(metric)) if end_state is None else end_state
    bits = np.zeros(len(soft), dtype=int)
    for step in range(len(soft) - 1, -1, -1):
        bits[step] = state >> 5
        state = PREVIOUS[state, decisions[step, state]]
    return bits


# ============================================================================
# Ideal receiver
# ============================================================================


class IdealReceiver:
    def __init__(self, samples, depth):
        self.samples = samples
        self.depth = depth

        first = tables.STF_LEN + tables.LTF_CP_LEN
        copy_a = np.fft.fft(samples[first:first + tables.N_FFT])
        copy_b = np.fft.fft(samples[first + tables.N_FFT:first + 2 * tables.N_FFT])
        reference = tables.ltf_spectrum()
        used = reference != 0
        self.estimate = np.ones(tables.N_FFT, dtype=complex)
        self.estimate[used] = 0.5 * (copy_a[used] + copy_b[used]) / reference[used]

    def tones(self, symbol):
        """Equalized, phase-tracked spectrum of a symbol and its tone weights."""
        first = tables.PREAMBLE_LEN + symbol * tables.SYMBOL_LEN + tables.CP_LEN
        spectrum = np.fft.fft(self.samples[first:first + tables.N_FFT]) / self.estimate

        bins = [tables.tone_bin(t) for t in tables.pilot_tones(symbol)]
        common = np.sum(spectrum[bins] * tables.pilot_values(symbol))
        spectrum *= np.exp(-1j * np.angle(common))
        return spectrum, np.abs(self.estimate) ** 2

    def soft_bits(self, symbol, mcs):
        nbpsc, sf = tables.MCS_TABLE[mcs]
        spectrum, weight = self.tones(symbol)
        bins = [tables.tone_bin(t) for t in tables.data_tones(symbol)]
        copies = tables.despread(spectrum[bins], sf)
        weights = weight[bins].reshape(sf, -1)
        combined = np.sum(copies * weights, axis=0)
        if nbpsc == 1:
            return combined.real
        return np.column_stack([combined.real, combined.imag]).reshape(-1)

    def field(self, first_symbol, count, mcs):
        soft = np.concatenate([self.soft_bits(first_symbol + n, mcs) for n in range(count)])
        return tables.deinterleave(soft, mcs, self.depth)

    def decode(self):
        phr_count = tables.phr_symbols(self.depth)
        phr_soft = self.field(0, phr_count, tables.PHR_MCS)
        phr = viterbi(phr_soft, end_state=None)
        ok, mcs, length, seed = tables.phr_parse(list(phr[:tables.PHR_BITS]))
        if not ok:
            return None

        count = tables.data_symbols(length, mcs, self.depth)
        data_soft = self.field(phr_count, count, mcs)
        bits = viterbi(data_soft)
        sequence = tables.pn9_bits(tables.SCRAMBLER_SEEDS[seed], 8 * length)
        psdu = tables.bits_to_octets(np.bitwise_xor(bits[:8 * length], sequence))
        return mcs, bytes(psdu)


# ============================================================================
# Case files
# ============================================================================


def read_bus(path):
    """Per-channel I/Q streams from a .fe.hex file."""
    words = []
    with open(path) as handle:
        for line in handle:
            word = int(line, 16)
            if word == 0xFFFFFF:
                break
            words.append(word)
    streams = [[] for _ in range(8)]
    for word in words:
        tag = (word >> 20) & 7
        real = (word >> 10) & 0x3FF
        imag = word & 0x3FF
        real -= (real & 0x200) << 1
        imag -= (imag & 0x200) << 1
        streams[tag].append(complex(real, imag))
    return [np.array(stream) for stream in streams]


def read_expected(path):
    values = [int(line, 16) for line in open(path)]
    frames = []
    place = 0
    while values[place] != 0xFF:
        chan = values[place]
        length = (values[place + 1] << 8) | values[place + 2]
        frames.append((chan, bytes(values[place + 3:place + 3 + length])))
        place += 3 + length
    return frames


def corrupt(streams, case):
    """Reverse in time the first data symbol of the case's first frame.

    A sign flip would not do, because the pilot phase tracking removes it.
    """
    chan, plan = case.channels[0]
    frame = plan.frames[0]
    symbol = tables.phr_symbols(frame.depth)
    start = frame.start + tables.PREAMBLE_LEN + symbol * tables.SYMBOL_LEN
    stream = streams[chan]
    stream[start:start + tables.SYMBOL_LEN] = stream[start:start + tables.SYMBOL_LEN][::-1].copy()


def check_case(case, directory, damage):
    streams = read_bus(os.path.join(directory, case.name + ".fe.hex"))
    if damage:
        corrupt(streams, case)
    expected = read_expected(os.path.join(directory, case.name + ".exp.hex"))
    decoded = []
    failures = 0

    # A frame with a noise burst decodes with bit errors, and its expected
    # bytes come from the fixed-point chain, so it is left out here.
    plans = dict(case.channels)
    count = {chan: 0 for chan in plans}
    clean = []
    for chan, psdu in expected:
        if plans[chan].frames[count[chan]].burst_db is None:
            clean.append((chan, psdu))
        count[chan] += 1
    skipped = len(expected) - len(clean)

    for chan, plan in case.channels:
        line = streams[chan]
        ppm = plan.impairments.ppm
        if ppm:
            line = channel.sampling_offset(line, -ppm / (1.0 + ppm * 1e-6))
        line = channel.carrier_offset(line, -plan.impairments.cfo_hz)
        for frame in plan.frames:
            if frame.burst_db is not None:
                continue
            receiver = IdealReceiver(line[frame.start:], frame.depth)
            result = receiver.decode()
            if result is None:
                print("  %s ch%d start %d: PHR failed" % (case.name, chan, frame.start))
                failures += 1
                continue
            mcs, psdu = result
            decoded.append((chan, psdu))
            if psdu != frame.psdu or mcs != frame.mcs:
                wrong = sum(a != b for a, b in zip(psdu, frame.psdu))
                print("  %s ch%d start %d: %d of %d bytes wrong" % (
                    case.name, chan, frame.start, wrong, len(frame.psdu)))
                failures += 1

    if sorted(decoded) != sorted(clean) and failures == 0:
        print("  %s: decoded frames differ from the expected file" % case.name)
        failures += 1
    return failures, len(clean), skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=gen_cases.CASE_DIR)
    parser.add_argument("--corrupt", action="store_true",
                        help="reverse one data symbol of each case's first frame")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    total_failures = 0
    for case in gen_cases.all_cases():
        if args.names and case.name not in args.names:
            continue
        failures, frames, skipped = check_case(case, args.cases, args.corrupt)
        status = "FAIL" if failures else "PASS"
        print("%-8s %s  %d frames, %d failed%s" % (
            case.name, status, frames, failures,
            ", %d with a noise burst not checked" % skipped if skipped else ""))
        total_failures += failures

    print("RX_CHECK %s" % ("FAIL" if total_failures else "PASS"))
    return 1 if total_failures else 0


if __name__ == "__main__":
    sys.exit(main())
