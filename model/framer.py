#!/usr/bin/env python3
"""Bit-true model of the framer, the frame FIFO slots and the byte stream at the output port.

The model follows the chip stream one chip at a time, in the order the framer
sees it, and keeps the same per-channel state as the RTL. Frame ends come out
in the order in which the framer reports them (frame_end), and the byte
stream is the committed frames in commit order.

Run with --write-cases to regenerate the back_* cases in tests/cases.
"""

import argparse
import os
import random

NUM_CHANNELS = 4
SLOTS = 16
WORDS_PER_SLOT = 16
MAX_LENGTH = 58
SYNC_TIMEOUT_CHIPS = 256
DEFAULT_SYNC_WORD = 0x2DD4


# Coding

def manchester(bits):
    chips = []
    for bit in bits:
        if bit:
            chips += [1, 0]
        else:
            chips += [0, 1]
    return chips


def bits_of(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def sync_image(sync_word):
    image = 0
    for chip in manchester(bits_of(sync_word, 16)):
        image = (image << 1) | chip
    return image


def crc16_update_bit(crc, bit):
    feedback = ((crc >> 15) & 1) ^ bit
    crc = (crc << 1) & 0xFFFF
    if feedback:
        crc ^= 0x1021
    return crc


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        for bit in bits_of(byte, 8):
            crc = crc16_update_bit(crc, bit)
    return crc


def frame_bits(payload, sync_word=DEFAULT_SYNC_WORD, preamble_bits=24, length=None, crc=None):
    if length is None:
        length = len(payload)
    if crc is None:
        crc = crc16([length] + list(payload))
    bits = [0] * preamble_bits
    bits += bits_of(sync_word, 16)
    bits += bits_of(length, 8)
    for byte in payload:
        bits += bits_of(byte, 8)
    bits += bits_of(crc, 16)
    return bits


# Framer

IDLE, SYNC, LENGTH, PAYLOAD, CHECK = range(5)


class Channel:
    def __init__(self):
        self.state = IDLE
        self.count = 0
        self.shift = 0
        self.half = None
        self.byte = 0
        self.bit_index = 0
        self.crc = 0xFFFF
        self.length = 0
        self.payload = []


class Framer:
    """Chip-level framer. Each call of chip() returns the FIFO operations that
    the chip causes, in order: ('open', c, header), ('write', c, index, word),
    ('commit', c), ('crcfail', c), ('abort', c), ('end', c), ('discard', c)."""

    def __init__(self, sync_word=DEFAULT_SYNC_WORD, rssi=None, offset=None):
        self.image = sync_image(sync_word)
        self.rssi = rssi or [0] * NUM_CHANNELS
        self.offset = offset or [0] * NUM_CHANNELS
        self.channels = [Channel() for _ in range(NUM_CHANNELS)]

    def chip(self, ch, bit, first):
        state = self.channels[ch]
        ops = []
        if first:
            if state.state in (LENGTH, PAYLOAD, CHECK):
                ops.append(('discard', ch))
            state.state = SYNC
            state.count = 0
            state.shift = 0
        if state.state == IDLE:
            return ops
        if state.state == SYNC:
            state.count += 1
            state.shift = ((state.shift << 1) | bit) & 0xFFFFFFFF
            if state.count >= 32 and state.shift == self.image:
                state.state = LENGTH
                state.half = None
                state.byte = 0
                state.bit_index = 0
                state.crc = 0xFFFF
            elif state.count >= SYNC_TIMEOUT_CHIPS:
                state.state = IDLE
                ops.append(('end', ch))
            return ops
        if state.half is None:
            state.half = bit
            return ops
        first_chip = state.half
        state.half = None
        if first_chip == bit:
            state.state = IDLE
            ops.append(('abort', ch))
            return ops
        data_bit = first_chip
        state.crc = crc16_update_bit(state.crc, data_bit)
        state.byte = ((state.byte << 1) | data_bit) & 0xFF
        state.bit_index += 1
        if state.state == LENGTH:
            if state.bit_index == 8:
                length = state.byte
                if length == 0 or length > MAX_LENGTH:
                    state.state = IDLE
                    ops.append(('end', ch))
                else:
                    state.length = length
                    state.payload = []
                    state.state = PAYLOAD
                    state.bit_index = 0
                    header = [ch, length, self.rssi[ch] >> 8, self.rssi[ch] & 0xFF,
                              self.offset[ch] >> 8, self.offset[ch] & 0xFF]
                    state.header = header
                    ops.append(('open', ch, pack_word(header[0:4])))
        elif state.state == PAYLOAD:
            if state.bit_index % 8 == 0:
                state.payload.append(state.byte)
                index = len(state.payload) - 1
                complete = (index % 4) == 1
                last = len(state.payload) == state.length
                if complete or last:
                    frame = state.header + state.payload
                    word_index = (index + 6) // 4
                    ops.append(('write', ch, word_index, pack_word(frame[4 * word_index:4 * word_index + 4])))
                if last:
                    state.state = CHECK
                    state.bit_index = 0
        elif state.state == CHECK:
            if state.bit_index == 16:
                state.state = IDLE
                if state.crc == 0:
                    ops.append(('commit', ch))
                else:
                    ops.append(('crcfail', ch))
        return ops


def pack_word(data):
    data = list(data) + [0] * (4 - len(data))
    return (data[0] << 24) | (data[1] << 16) | (data[2] << 8) | data[3]


# Frame FIFO

class FrameFifo:
    """Slots, free list, open slot per channel and committed queue. With
    drain=True a committed frame is read out at once, so its slot is free again
    before the next operation; with drain=False nothing is read until the end."""

    def __init__(self, drain=True):
        self.drain = drain
        self.memory = [[0] * WORDS_PER_SLOT for _ in range(SLOTS)]
        self.free = [True] * SLOTS
        self.open_slot = [None] * NUM_CHANNELS
        self.queue = []
        self.frames = []

    def open(self, ch):
        for slot in range(SLOTS):
            if self.free[slot]:
                self.free[slot] = False
                self.open_slot[ch] = slot
                return True
        return False

    def write(self, ch, index, word):
        slot = self.open_slot[ch]
        if slot is not None:
            self.memory[slot][index] = word

    def commit(self, ch):
        slot = self.open_slot[ch]
        if slot is None:
            return
        self.open_slot[ch] = None
        self.queue.append(slot)
        if self.drain:
            self.read_all()

    def abort(self, ch):
        slot = self.open_slot[ch]
        if slot is None:
            return
        self.open_slot[ch] = None
        self.free[slot] = True

    def read_all(self):
        while self.queue:
            slot = self.queue.pop(0)
            words = self.memory[slot]
            length = (words[0] >> 16) & 0xFF
            data = []
            for word in words:
                data += [(word >> 24) & 0xFF, (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF]
            self.frames.append(data[:6 + length])
            self.free[slot] = True


# Framer and FIFO together

class FrameModel:
    def __init__(self, sync_word=DEFAULT_SYNC_WORD, rssi=None, offset=None, drain=True):
        self.framer = Framer(sync_word, rssi, offset)
        self.fifo = FrameFifo(drain)
        self.frame_ends = []
        self.counts = {'ok': 0, 'crc_fail': 0, 'dropped': 0, 'aborted': 0}

    def chip(self, ch, bit, first):
        for op in self.framer.chip(ch, bit, first):
            kind = op[0]
            if kind == 'open':
                if self.fifo.open(ch):
                    self.fifo.write(ch, 0, op[2])
                else:
                    self.framer.channels[ch].state = IDLE
                    self.counts['dropped'] += 1
                    self.frame_ends.append(ch)
            elif kind == 'write':
                self.fifo.write(ch, op[2], op[3])
            elif kind == 'commit':
                self.fifo.commit(ch)
                self.counts['ok'] += 1
                self.frame_ends.append(ch)
            elif kind == 'crcfail':
                self.fifo.abort(ch)
                self.counts['crc_fail'] += 1
                self.frame_ends.append(ch)
            elif kind == 'abort':
                self.fifo.abort(ch)
                self.counts['aborted'] += 1
                self.frame_ends.append(ch)
            elif kind == 'end':
                self.counts['aborted'] += 1
                self.frame_ends.append(ch)
            elif kind == 'discard':
                self.fifo.abort(ch)
                self.counts['aborted'] += 1

    def run(self, chips):
        for ch, bit, first in chips:
            self.chip(ch, bit, first)
        self.fifo.read_all()
        return self

    def port_bytes(self):
        stream = []
        for frame in self.fifo.frames:
            for i, byte in enumerate(frame):
                stream.append((byte, i == len(frame) - 1))
        return stream


# Cases

def channel_chips(ch, chips):
    return [(ch, chip, i == 0) for i, chip in enumerate(chips)]


def interleave(streams, rng):
    streams = [list(s) for s in streams]
    out = []
    while any(streams):
        for stream in streams:
            if stream:
                out.append(stream.pop(0))
    return out


def noise(rng, count):
    return [rng.randint(0, 1) for _ in range(count)]


def make_cases(seed=1):
    rng = random.Random(seed)
    cases = {}

    def payload(length):
        return [rng.randint(0, 255) for _ in range(length)]

    def frame(ch, length, **kw):
        lead = noise(rng, rng.randint(0, 20))
        return channel_chips(ch, lead + manchester(frame_bits(payload(length), **kw)) + noise(rng, 6))

    # one good frame of each length class
    cases['good'] = dict(chips=frame(1, 13) + frame(1, 1) + frame(1, 58) + frame(1, 2) + frame(1, 3), flags=0)

    # wrong CRC between good frames
    bad = frame_bits(payload(20))
    bad[-3] ^= 1
    cases['crc'] = dict(chips=frame(0, 5) + channel_chips(0, manchester(bad)) + frame(0, 6), flags=0)

    # equal chips inside the payload, and inside the length byte
    chips = manchester(frame_bits(payload(9)))
    position = 2 * (24 + 16 + 8 + 20)
    chips[position + 1] = chips[position]
    chips_len = manchester(frame_bits(payload(9)))
    position = 2 * (24 + 16 + 3)
    chips_len[position + 1] = chips_len[position]
    cases['coding'] = dict(chips=channel_chips(2, chips) + channel_chips(2, chips_len) + frame(2, 7), flags=0)

    # lengths 0 and 59
    cases['length'] = dict(chips=channel_chips(3, manchester(frame_bits(payload(4), length=0)))
                           + channel_chips(3, manchester(frame_bits(payload(59))))
                           + frame(3, 58), flags=0)

    # no sync within 256 chips; then sync completing on chip 256 and on chip 257
    cases['timeout'] = dict(chips=channel_chips(0, [0, 1] * 200)
                            + channel_chips(0, noise(rng, 176) + manchester(frame_bits(payload(3))))
                            + channel_chips(0, noise(rng, 177) + manchester(frame_bits(payload(3))))
                            + frame(0, 4), flags=0)

    # all four channels at once, one with a bad CRC, and a restart in mid-frame
    streams = []
    for ch in range(NUM_CHANNELS):
        bits = frame_bits(payload(rng.randint(20, 58)), preamble_bits=24 + 3 * ch)
        if ch == 2:
            bits[-1] ^= 1
        streams.append(channel_chips(ch, noise(rng, ch * 5) + manchester(bits)))
    second = []
    for ch in range(NUM_CHANNELS):
        second.append(channel_chips(ch, manchester(frame_bits(payload(rng.randint(1, 30)), preamble_bits=24 + 7 * ch))))
    restart = channel_chips(1, manchester(frame_bits(payload(30)))[:300]) + frame(1, 11)
    cases['four'] = dict(chips=interleave(streams, rng) + interleave(second, rng) + restart, flags=0)

    # 17 frames open at once with the reader stopped: one is dropped
    streams = [[] for _ in range(NUM_CHANNELS)]
    for k in range(17):
        ch = k % NUM_CHANNELS
        streams[ch] += channel_chips(ch, manchester(frame_bits(payload(rng.randint(1, 58)))))
    cases['full'] = dict(chips=interleave(streams, rng), flags=1)

    # long random traffic for back-pressure
    streams = [[] for _ in range(NUM_CHANNELS)]
    for k in range(24):
        ch = rng.randrange(NUM_CHANNELS)
        bits = frame_bits(payload(rng.randint(1, 58)), preamble_bits=rng.randint(24, 40))
        if rng.random() < 0.15:
            bits[rng.randrange(40, len(bits))] ^= 1
        streams[ch] += channel_chips(ch, noise(rng, rng.randint(0, 10)) + manchester(bits))
    cases['traffic'] = dict(chips=interleave(streams, rng), flags=0)

    return cases


def case_parameters(name):
    rng = random.Random(name)
    rssi = [rng.randint(0, 0xFFFF) for _ in range(NUM_CHANNELS)]
    offset = [rng.randint(0, 0xFFFF) for _ in range(NUM_CHANNELS)]
    return rssi, offset


def write_case(directory, name, case, seed):
    rssi, offset = case_parameters(name)
    model = FrameModel(DEFAULT_SYNC_WORD, rssi, offset, drain=not (case['flags'] & 1))
    model.run(case['chips'])
    rng = random.Random(seed + len(name))
    banner = '// generated by model/framer.py --write-cases; do not edit\n'

    words = [DEFAULT_SYNC_WORD] + rssi + offset + [case['flags'], len(case['chips'])]
    for ch, bit, first in case['chips']:
        gap = rng.choice([0, 0, 0, 1, 2, 5])
        words.append((gap << 4) | (ch << 2) | (bit << 1) | int(first))
    with open(os.path.join(directory, 'back_%s.chips' % name), 'w') as handle:
        handle.write(banner)
        handle.writelines('%x\n' % word for word in words)

    stream = model.port_bytes()
    counts = model.counts
    expect = [len(stream), len(model.frame_ends), counts['ok'] & 0xFF, counts['crc_fail'] & 0xFF,
              counts['dropped'] & 0xFF, counts['aborted'] & 0xFF]
    expect += [(int(last) << 8) | byte for byte, last in stream]
    expect += model.frame_ends
    with open(os.path.join(directory, 'back_%s.expect' % name), 'w') as handle:
        handle.write(banner)
        handle.writelines('%x\n' % word for word in expect)
    return model


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--write-cases', metavar='DIR', help='write the back_* cases into DIR')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    assert crc16(b'123456789') == 0x29B1
    if args.write_cases:
        for name, case in make_cases(args.seed).items():
            model = write_case(args.write_cases, name, case, args.seed)
            print('%-8s chips %5d  frames %3d  ends %3d  %s' % (
                name, len(case['chips']), len(model.fifo.frames), len(model.frame_ends), model.counts))


if __name__ == '__main__':
    main()
