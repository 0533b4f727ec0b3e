#!/usr/bin/env python3
"""Bit-true model of the demodulator back end (nco_rotator, matched_filter, viterbi).

The model works on the sample stream, one call per sample, and holds every
channel's state as the RTL does. Integer widths, floors and saturation follow
the RTL exactly, so its outputs are the reference for the unit testbench.
Run it as a script to measure decoding on generated bursts.
"""

import argparse
import math

import numpy as np

CHANNELS = 4
SURVIVOR_DEPTH = 16
METRIC_FLOOR = -(1 << 14)
ACC_BITS = 14
EARLY_LATE_SHIFT = 3
QUARTER_TABLE = [int(round(127 * math.sin(2 * math.pi * k / 256))) for k in range(65)]
TONE_TABLE = [int(round(31 * math.sin(2 * math.pi * k / 256))) for k in range(65)]
INPUT_SHIFT = 4
LOOP_TABLE = [int(round(31 * math.sin(2 * math.pi * k / 64))) for k in range(17)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def split_word(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def join_word(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def quarter_wave(table, bits, phase):
    """Cosine and sine of phase * 2 pi / 2**bits from a quarter-wave table."""
    quarter = 1 << (bits - 2)

    def sine(p):
        p &= (1 << bits) - 1
        quadrant = p >> (bits - 2)
        index = p & (quarter - 1)
        if quadrant & 1:
            index = quarter - index
        value = table[index]
        return -value if quadrant & 2 else value
    return sine(phase + quarter), sine(phase)


def sincos(phase):
    """NCO table: 8-bit phase, amplitude 127."""
    return quarter_wave(QUARTER_TABLE, 8, phase)


def tone_sincos(phase):
    """Tone table: 8-bit phase, amplitude 31."""
    return quarter_wave(TONE_TABLE, 8, phase)


def loop_sincos(phase):
    """Loop phase table: 6-bit phase, amplitude 31."""
    return quarter_wave(LOOP_TABLE, 6, phase)


def ones_abs(value):
    """Absolute value by one's complement: a negative value reads one low."""
    return value if value >= 0 else ~value


def magnitude(real, imag):
    large = max(ones_abs(real), ones_abs(imag))
    small = min(ones_abs(real), ones_abs(imag))
    return large + (small >> 1)


def pack_corr(advance, mark, space):
    fields = [space[0], space[1], mark[0], mark[1]]
    word = advance & 0xFF
    for field in reversed(fields):
        word = (word << 16) | (field & 0xFFFF)
    return word


def unpack_corr(word):
    fields = [wrap(word >> (16 * i), 16) for i in range(4)]
    return (word >> 64) & 0xFF, (fields[2], fields[3]), (fields[0], fields[1])


# NCO and rotator

class NcoRotator:
    def __init__(self):
        self.freq = [0] * CHANNELS
        self.acc = [0] * CHANNELS

    def load(self, ch, offset):
        self.freq[ch] = (-wrap(offset, 16) * 512) & 0xFFFFFF

    def sample(self, ch, word, first):
        phase = 0 if first else self.acc[ch]
        self.acc[ch] = (phase + self.freq[ch]) & 0xFFFFFF
        cos, sin = sincos(phase >> 16)
        a, b = split_word(word)
        a >>= INPUT_SHIFT
        b >>= INPUT_SHIFT
        real = saturate((a * cos - b * sin) >> 3, 16)
        imag = saturate((a * sin + b * cos) >> 3, 16)
        return join_word(real, imag)


# Matched filters, chip-phase search and early-late tracking

class FilterChannel:
    def __init__(self):
        self.count = 0
        self.length = 8
        self.position = 0
        self.tone = 0
        self.adjust = 0
        self.first_chip = False
        self.total = [0] * 4
        self.half = [0] * 4
        self.passes = 0
        self.search_length = 8
        self.pass_sum = 0
        self.best_sum = 0
        self.best_phase = 0
        self.late_sum = 0
        self.energy_sum = 0


class MatchedFilter:
    def __init__(self, tone_step=16, chip_len=8):
        self.tone_step = tone_step
        self.chip_len = chip_len
        self.state = [FilterChannel() for _ in range(CHANNELS)]

    def start(self, ch):
        """A search starts with the estimate's NCO load and keeps the chip length of that moment."""
        st = self.state[ch]
        st.passes = 0
        st.search_length = self.chip_len

    def sample(self, ch, word, first, search):
        """Returns a list of ('chip', ch, first, corr) and ('search', ch, phase) events."""
        st = self.state[ch]
        length = st.search_length if search else self.chip_len
        events = []

        if first:
            st.count = 0
            st.position = 0
            st.tone = 0
            st.adjust = 0
            if not search:
                st.first_chip = True

        if st.count == 0:
            st.length = length
            if st.position == 2 and not search:
                st.length = length + st.adjust
                st.adjust = 0

        # tone products, shared by mark and space
        cos, sin = tone_sincos((st.tone + (self.tone_step >> 1)) & 255)
        a, b = split_word(word)
        a >>= INPUT_SHIFT
        b >>= INPUT_SHIFT
        ac = a * cos
        bs = b * sin
        bc = b * cos
        as_ = a * sin
        contrib = [(v + 64) >> 7 for v in (ac + bs, bc - as_, ac - bs, bc + as_)]

        for i in range(4):
            if st.count == 0:
                st.total[i] = contrib[i]
            else:
                st.total[i] = wrap(st.total[i] + contrib[i], ACC_BITS)
            if st.count < (st.length >> 1):
                if st.count == 0:
                    st.half[i] = contrib[i]
                else:
                    st.half[i] = wrap(st.half[i] + contrib[i], ACC_BITS)
            elif st.count == (st.length >> 1) and st.length & 1:
                st.half[i] = wrap(st.half[i] + (contrib[i] >> 1), ACC_BITS)

        last = st.count == st.length - 1
        advance = (st.tone + self.tone_step) & 255
        st.tone = advance
        st.count += 1
        if not last:
            return events

        st.count = 0
        st.tone = 0
        position = st.position
        st.position = (st.position + 1) & 15

        full = list(st.total)
        first_half = list(st.half)
        second_half = [wrap(t - h, ACC_BITS) for t, h in zip(st.total, st.half)]

        if not search:
            corr = pack_corr(advance, full[0:2], full[2:4])
            events.append(('chip', ch, st.first_chip, corr))
            st.first_chip = False

        mark_mag = magnitude(full[0], full[1])
        space_mag = magnitude(full[2], full[3])

        if search:
            difference = abs(mark_mag - space_mag)
            st.pass_sum = difference if position == 0 else st.pass_sum + difference
            if position == 15:
                if st.passes == 0 or st.pass_sum > st.best_sum:
                    st.best_sum = st.pass_sum
                    st.best_phase = st.passes
                st.passes = (st.passes + 1) & 15
                if st.passes == length:
                    events.append(('search', ch, st.best_phase))
        else:
            tone = 0 if mark_mag >= space_mag else 2
            other = 2 - tone
            early = magnitude(first_half[tone], first_half[tone + 1])
            late = magnitude(second_half[tone], second_half[tone + 1])
            early_other = magnitude(first_half[other], first_half[other + 1])
            late_other = magnitude(second_half[other], second_half[other + 1])
            difference = (early - late) - (early_other - late_other)
            energy = early + late
            if position == 0:
                st.late_sum = difference
                st.energy_sum = energy
            else:
                st.late_sum += difference
                st.energy_sum += energy
            if position == 15:
                threshold = st.energy_sum >> EARLY_LATE_SHIFT
                if st.late_sum > threshold:
                    st.adjust = -1
                elif st.late_sum < -threshold:
                    st.adjust = 1
                else:
                    st.adjust = 0
        return events


# Viterbi detector and tracking loop

class ViterbiChannel:
    def __init__(self):
        self.phase = 0
        self.freq = 0
        self.metric = [0] * 4
        self.survivor = [0] * 4
        self.count = 0


class Viterbi:
    def __init__(self, loop_kp=3, loop_ki=6):
        self.kp = loop_kp
        self.ki = loop_ki
        self.state = [ViterbiChannel() for _ in range(CHANNELS)]

    def chip(self, ch, first, corr):
        """Returns a list of ('bit', ch, first, bit) events, at most one."""
        st = self.state[ch]
        if first:
            st.phase = 0
            st.freq = 0
            st.metric = [0] * 4
            st.survivor = [0] * 4
            st.count = 0

        advance, mark, space = unpack_corr(corr)

        # rotate by the loop phase
        cos, sin = loop_sincos(st.phase >> 10)
        rotated = []
        for real, imag in (space, mark):
            rotated.append(((real * cos + imag * sin) >> 5, (imag * cos - real * sin) >> 5))

        # branch metrics: index [state][bit], state phase = state * pi / 2
        branch = [[0, 0] for _ in range(4)]
        for bit in range(2):
            real, imag = rotated[bit]
            branch[0][bit] = real
            branch[1][bit] = imag
            branch[2][bit] = -real
            branch[3][bit] = -imag

        rounded = (advance + 32) & 255
        quarters = rounded >> 6
        residual = (rounded & 63) - 32

        # add, compare, select
        new_metric = [0] * 4
        decision = [0] * 4
        source = [0] * 4
        survivor = [0] * 4
        for s in range(4):
            from_mark = (s - quarters) & 3
            from_space = (s + quarters) & 3
            mark_sum = st.metric[from_mark] + branch[from_mark][1]
            space_sum = st.metric[from_space] + branch[from_space][0]
            if mark_sum >= space_sum:
                new_metric[s] = mark_sum
                decision[s] = 1
                source[s] = from_mark
            else:
                new_metric[s] = space_sum
                decision[s] = 0
                source[s] = from_space
            survivor[s] = ((st.survivor[source[s]] << 1) | decision[s]) & 0xFFFF

        low = 1 if new_metric[1] > new_metric[0] else 0
        high = 3 if new_metric[3] > new_metric[2] else 2
        best = high if new_metric[high] > new_metric[low] else low

        st.metric = [max(m - new_metric[best], METRIC_FLOOR) for m in new_metric]
        st.survivor = survivor

        events = []
        if st.count >= SURVIVOR_DEPTH - 1:
            events.append(('bit', ch, st.count == SURVIVOR_DEPTH - 1, (survivor[best] >> 15) & 1))
        if st.count < SURVIVOR_DEPTH:
            st.count += 1

        # phase detector on the best branch
        # one's complements stand in for negation, as in the RTL
        bit = decision[best]
        origin = source[best]
        real, imag = rotated[bit]
        spread = (real if real >= 0 else ~real) | (imag if imag >= 0 else ~imag)
        imag = [imag, ~real, ~imag, real][origin]
        leading = spread.bit_length() - 1 if spread else 0
        error = (imag << 13) >> leading
        if leading >= 1 and (spread >> (leading - 1)) & 1:
            error = (error >> 1) + (error >> 3) + (error >> 4)

        # loop update
        step = (residual if bit else -residual) << 8
        st.freq = wrap(st.freq + (error >> self.ki), 16)
        st.phase = (st.phase + st.freq + (error >> self.kp) + step) & 0xFFFF
        return events


# Signal generator

SAMPLE_RATE = 153600.0
OFFSET_UNIT_HZ = SAMPLE_RATE / 32768


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def frame_chips(payload, sync_word=0x2DD4, preamble_bits=24):
    """Manchester chips of one frame (1 for mark) and the chip index where the sync word starts."""
    body = [len(payload)] + list(payload)
    crc = crc16(body)
    bits = [0] * preamble_bits
    for value, width in [(sync_word, 16)] + [(byte, 8) for byte in body] + [(crc, 16)]:
        bits += [(value >> (width - 1 - i)) & 1 for i in range(width)]
    chips = []
    for bit in bits:
        chips += [1, 0] if bit else [0, 1]
    return chips, 2 * preamble_bits


def burst_samples(chips, total, start, rng, tone_step=16, chip_len=8, amplitude=4000.0,
                  offset_hz=0.0, carrier_phase=0.0, snr_db=None):
    """Decimated-rate CPFSK burst as 32-bit words (I high, Q low).

    The burst starts at sample time 'start' (fractional) and every chip lasts
    chip_len samples. snr_db is the energy per chip over N0.
    """
    times = np.arange(total, dtype=float)
    deviation = 2 * math.pi * tone_step / 256.0
    elapsed = times - start
    index = np.floor(elapsed / chip_len).astype(int)
    inside = (index >= 0) & (index < len(chips))
    symbols = np.array([1.0 if c else -1.0 for c in chips])
    phase_at_chip = np.concatenate([[0.0], np.cumsum(symbols * deviation * chip_len)])
    clipped = np.clip(index, 0, len(chips) - 1)
    within = elapsed - clipped * chip_len
    phase = phase_at_chip[clipped] + symbols[clipped] * deviation * within
    phase += 2 * math.pi * offset_hz * times / SAMPLE_RATE + carrier_phase
    signal = amplitude * np.exp(1j * phase) * inside
    if snr_db is not None:
        sigma = amplitude * math.sqrt(chip_len / (2 * 10 ** (snr_db / 10.0)))
        signal = signal + sigma * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
    real = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    imag = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return [join_word(int(r), int(i)) for r, i in zip(real, imag)]


def replay_schedule(ch, samples, offset, chip_len, search_phase=None):
    """Stream records of one channel: load, search passes, then decoding.

    Returns ('load', ch, offset) and ('sample', ch, word, first, search)
    records. Decoding needs the search result, so the caller runs the
    search part first and passes search_phase to get the rest.
    """
    records = []
    if search_phase is None:
        records.append(('load', ch, offset))
        for p in range(chip_len):
            for i in range(16 * chip_len):
                records.append(('sample', ch, samples[p + i], i == 0, True))
    else:
        for i in range(search_phase, len(samples)):
            records.append(('sample', ch, samples[i], i == search_phase, False))
    return records


class Chain:
    """The three units in series, fed one stream record at a time."""

    def __init__(self, tone_step=16, chip_len=8, loop_kp=3, loop_ki=6):
        self.nco = NcoRotator()
        self.filter = MatchedFilter(tone_step, chip_len)
        self.viterbi = Viterbi(loop_kp, loop_ki)
        self.rotated = []
        self.chips = []
        self.searches = []
        self.bits = []

    def feed(self, record):
        if record[0] == 'load':
            self.nco.load(record[1], record[2])
            self.filter.start(record[1])
            return
        if record[0] == 'chip_len':
            self.filter.chip_len = record[1]
            return
        _, ch, word, first, search = record
        rotated = self.nco.sample(ch, word, first)
        self.rotated.append((ch, rotated))
        for event in self.filter.sample(ch, rotated, first, search):
            if event[0] == 'search':
                self.searches.append((ch, event[2]))
                continue
            _, _, chip_first, corr = event
            self.chips.append((ch, chip_first, corr))
            for bit_event in self.viterbi.chip(ch, chip_first, corr):
                self.bits.append((ch, bit_event[2], bit_event[3]))


def decode_burst(rng, start, residual_hz, snr_db, payload_len=8, tone_step=16, chip_len=8,
                 offset_hz=1500.0, kp=3, ki=6, amplitude=4000.0):
    """Decodes one burst on channel 0 and returns (chip errors, chips checked, search phase)."""
    payload = list(rng.integers(0, 256, payload_len))
    chips, sync_chip = frame_chips(payload)
    total = int(start) + len(chips) * chip_len + 24 * chip_len
    offset = int(round((offset_hz - residual_hz) / OFFSET_UNIT_HZ))
    samples = burst_samples(chips, total, start, rng, tone_step, chip_len, amplitude=amplitude,
                            offset_hz=offset_hz, carrier_phase=rng.uniform(0, 2 * math.pi), snr_db=snr_db)
    chain = Chain(tone_step, chip_len, kp, ki)
    for record in replay_schedule(0, samples, offset, chip_len):
        chain.feed(record)
    phase = chain.searches[-1][1]
    for record in replay_schedule(0, samples, offset, chip_len, phase):
        chain.feed(record)
    decided = [bit for _, _, bit in chain.bits]

    # decided chip j starts near sample phase + j * chip_len
    shift = int(round((phase - start) / chip_len))
    errors = 0
    checked = 0
    for j, bit in enumerate(decided):
        i = j + shift
        if sync_chip <= i < len(chips):
            checked += 1
            errors += bit != chips[i]
    return errors, checked, phase


def main():
    parser = argparse.ArgumentParser(description='Decoding figures of the demodulator model')
    parser.add_argument('--snr', type=float, nargs='+', default=[10.0, 12.0, 14.0])
    parser.add_argument('--trials', type=int, default=8)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--payload', type=int, default=8, help='payload bytes per frame')
    parser.add_argument('--amplitude', type=float, default=4000.0, help='burst amplitude in sample units')
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    print('snr_db residual_hz bursts chips chip_errors bad_bursts')
    for snr in args.snr:
        for residual in (-200.0, 0.0, 200.0):
            errors = 0
            checked = 0
            bad = 0
            bursts = 0
            for start_sample in range(8):
                for _ in range(args.trials):
                    start = start_sample + rng.uniform(0, 1) + 3
                    e, n, _ = decode_burst(rng, start, residual, snr, payload_len=args.payload,
                                           amplitude=args.amplitude)
                    errors += e
                    checked += n
                    bad += e > 0
                    bursts += 1
            print(f'{snr:6.1f} {residual:11.0f} {bursts:6d} {checked:5d} {errors:11d} {bad:10d}')
    noiseless = 0
    for start_sample in range(8):
        for residual in (-200.0, 200.0):
            e, n, _ = decode_burst(rng, start_sample + 3.0, residual, None, payload_len=args.payload,
                                   amplitude=args.amplitude)
            noiseless += e
    print(f'noiseless chip errors {noiseless}')


if __name__ == '__main__':
    main()
