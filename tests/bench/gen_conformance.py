#!/usr/bin/env python3
"""Writes tb/conformance_cases.svh, the noisy bursts of the conformance check and their outcomes."""

import argparse
import math
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import acq  # noqa: E402
import decimator  # noqa: E402
import demod  # noqa: E402
import fft  # noqa: E402
import framer  # noqa: E402

OUTPUT = os.path.join(ROOT, "tb", "conformance_cases.svh")
COMMAND = "python3 tests/bench/gen_conformance.py"

CHANNELS = 4
PORT_RATE = 2457600.0
CHIP_LEN = 8
TONE_STEP = 16
LINE_SPACING = 64
CHIP_INPUTS = 16 * CHIP_LEN
TONE_HZ = TONE_STEP * 600.0
SYNC_WORD = 0x2DD4
PREAMBLE_BITS = 24
MASK = 0xFFFFFFFF

# Settings of the bench entry that runs the check
LOOP_KP = 2
LOOP_KI = 0

# Bursts of amplitude 600 read an RSSI of about 2,700 without noise. At a noise of
# +-1,800 per port sample some frames decode, some abort and some miss the sync word.
AMPLITUDE = 600
NOISE = 1800
THRESHOLD = 1400
OFFSET_RANGE_HZ = 15000

# The tracking bursts end near sample 1,364 and their RSSI decays to exactly 0 within
# about 220 samples of silence. Channels then start 32 samples apart, so that each
# estimate and chip-phase search runs alone.
FIRST_SAMPLE = 1600
STAGGER = 32
ARMED_FROM = 1560

# Writes of the channel between the FFT grant and fft_done, and between fft_done and
# the end of the search, with one channel busy at a time
ESTIMATE_WRITES = 4
SEARCH_WRITES = 2

# Status is read this many samples after the last burst ends, once every frame has
# ended and before any sync timeout
READ_DELAY = 24 * CHIP_LEN

# Sync timeout, in chips from the decoding start
SYNC_TIMEOUT_CHIPS = 256

OUTCOME_NONE = 0
OUTCOME_OK = 1
OUTCOME_CRC_FAIL = 2
OUTCOME_ABORT = 3

# Tone table: 2047 cos(2 pi k / 1024), rounded half up
COS_TABLE = [int(math.floor(2047 * math.cos(2 * math.pi * k / 1024) + 0.5)) for k in range(1024)]


class Draws:
    """The generator of the bench's own draws (tone_range_draw)."""

    def __init__(self, seed):
        self.state = seed & MASK

    def draw(self, span):
        self.state = (self.state * 1664525 + 1013904223) & MASK
        return (self.state >> 8) % span


def chips_of(payload):
    """Manchester chips of a frame as build_chips in tb/burst_gen.svh makes them (mark = 1)."""
    body = [len(payload)] + list(payload)
    bits = [0] * PREAMBLE_BITS + framer.bits_of(SYNC_WORD, 16)
    for byte in body:
        bits += framer.bits_of(byte, 8)
    bits += framer.bits_of(framer.crc16(body), 16)
    bits += [0, 0]
    return framer.manchester(bits)


def phase_step(hz):
    return int(math.floor(hz / PORT_RATE * 4294967296.0 + 0.5)) & MASK


def port_samples(burst, total):
    """12-bit port samples of one channel from the model restart, as next_sample makes them."""
    noise = Draws(burst["seed"])
    chips = burst["chips"]
    start = burst["start"]
    end = start + len(chips) * CHIP_INPUTS
    turn = 0
    samples = []
    for n in range(total):
        i = 0
        q = 0
        if start <= n < end:
            index = turn >> 22
            i = (AMPLITUDE * COS_TABLE[index] + 1024) >> 11
            q = (AMPLITUDE * COS_TABLE[(index - 256) & 1023] + 1024) >> 11
            i += noise.draw(2 * NOISE + 1) - NOISE
            q += noise.draw(2 * NOISE + 1) - NOISE
            mark = chips[(n - start) // CHIP_INPUTS]
            turn = (turn + (burst["step_mark"] if mark else burst["step_space"])) & MASK
        samples.append((max(-2048, min(2047, i)), max(-2048, min(2047, q))))
    return samples


def receive(burst, read_sample):
    """Outcome of one burst on an armed channel at rest, with the chip's schedule."""
    samples = port_samples(burst, 16 * (read_sample + 1))
    decimated = decimator.decimate(samples, decimator.coefficients())

    # Silence before the burst leaves the RSSI at exactly 0
    rssi = 0
    for value in decimated[:burst["start"] // 16]:
        rssi = acq.rssi_update(rssi, value)
    assert rssi == 0, "RSSI not at rest before the burst"

    trigger, level = acq.trigger_index(decimated, THRESHOLD, start=ARMED_FROM)
    assert trigger is not None and trigger >= burst["start"] // 16, "no trigger on the burst"
    first, last = acq.window_after_trigger(trigger)
    estimate = fft.estimate(decimated[first:last + 1], LINE_SPACING)["offset"]

    # Search from the slot after the write pointer at fft_done, then decoding from the
    # chosen phase, whole chips later while the search's writes have overwritten it
    words = [acq.to_word(value) for value in decimated]
    oldest = first + ESTIMATE_WRITES + 1
    chain = demod.Chain(TONE_STEP, CHIP_LEN, LOOP_KP, LOOP_KI)
    for record in demod.replay_schedule(0, words[oldest:], estimate, CHIP_LEN):
        chain.feed(record)
    phase = chain.searches[-1][1]
    while phase < SEARCH_WRITES:
        phase += CHIP_LEN
    for record in demod.replay_schedule(0, words[oldest:], estimate, CHIP_LEN, phase):
        chain.feed(record)
    assert read_sample < oldest + phase + SYNC_TIMEOUT_CHIPS * (CHIP_LEN - 1), "sync timeout before the read"

    model = framer.FrameModel(SYNC_WORD, rssi=[level] * CHANNELS, offset=[estimate & 0xFFFF] * CHANNELS)
    channel = burst["channel"]
    for _, first_chip, bit in chain.bits:
        model.chip(channel, bit, first_chip)
    model.fifo.read_all()
    counts = model.counts
    if counts["ok"]:
        outcome = OUTCOME_OK
    elif counts["crc_fail"]:
        outcome = OUTCOME_CRC_FAIL
    elif counts["aborted"]:
        outcome = OUTCOME_ABORT
    else:
        outcome = OUTCOME_NONE
    assert counts["dropped"] == 0 and counts["ok"] + counts["crc_fail"] + counts["aborted"] <= 1
    return {"trigger": trigger, "rssi": level, "estimate": estimate, "outcome": outcome,
            "frame": model.fifo.frames[0] if model.fifo.frames else [], "decode_start": oldest + phase}


def bursts(seed):
    draws = Draws(seed)
    result = []
    for channel in range(CHANNELS):
        offset_hz = draws.draw(2 * OFFSET_RANGE_HZ + 1) - OFFSET_RANGE_HZ
        start = 16 * (FIRST_SAMPLE + STAGGER * channel + draws.draw(CHIP_LEN)) + 1 + draws.draw(15)
        payload = [draws.draw(256)]
        result.append({"channel": channel, "offset_hz": offset_hz, "start": start, "payload": payload,
                       "chips": chips_of(payload), "seed": draws.draw(1 << 24) + 1,
                       "step_mark": phase_step(offset_hz + TONE_HZ),
                       "step_space": phase_step(offset_hz - TONE_HZ)})
    return result


def sv_list(values, per_line=12):
    lines = []
    for k in range(0, len(values), per_line):
        lines.append("    " + ", ".join(str(v) for v in values[k:k + per_line]))
    return "'{\n" + ",\n".join(lines) + "\n  }"


def write(path, seed, plan, outcomes, read_sample):
    names = ["none", "ok", "crc_fail", "abort"]
    with open(path, "w") as stream:
        stream.write("// Generated by %s --seed %d; do not edit\n\n" % (COMMAND, seed))
        stream.write("localparam int CONFORMANCE_LOOP_KP = %d;\n" % LOOP_KP)
        stream.write("localparam int CONFORMANCE_LOOP_KI = %d;\n" % LOOP_KI)
        stream.write("localparam int CONFORMANCE_THRESHOLD = %d;\n" % THRESHOLD)
        stream.write("localparam int CONFORMANCE_AMPLITUDE = %d;\n" % AMPLITUDE)
        stream.write("localparam int CONFORMANCE_NOISE = %d;\n" % NOISE)
        stream.write("localparam int CONFORMANCE_FIRST_SAMPLE = %d;\n" % FIRST_SAMPLE)
        stream.write("localparam int CONFORMANCE_READ_SAMPLE = %d;\n\n" % read_sample)

        stream.write("localparam int CONFORMANCE_COS [1024] = %s;\n\n" % sv_list(COS_TABLE))

        stream.write("// Bursts by channel: start in input words from the model restart, tone\n")
        stream.write("// steps in 2^-32 turns a word, noise seed, payload byte and offset\n")
        stream.write("localparam int CONFORMANCE_START [%d] = '{%s};\n" % (
            CHANNELS, ", ".join(str(b["start"]) for b in plan)))
        stream.write("localparam int unsigned CONFORMANCE_STEP_MARK [%d] = '{%s};\n" % (
            CHANNELS, ", ".join("32'd%d" % b["step_mark"] for b in plan)))
        stream.write("localparam int unsigned CONFORMANCE_STEP_SPACE [%d] = '{%s};\n" % (
            CHANNELS, ", ".join("32'd%d" % b["step_space"] for b in plan)))
        stream.write("localparam int unsigned CONFORMANCE_SEED [%d] = '{%s};\n" % (
            CHANNELS, ", ".join("32'd%d" % b["seed"] for b in plan)))
        stream.write("localparam int CONFORMANCE_PAYLOAD [%d] = '{%s};\n" % (
            CHANNELS, ", ".join(str(b["payload"][0]) for b in plan)))
        stream.write("localparam int CONFORMANCE_OFFSET_HZ [%d] = '{%s};\n\n" % (
            CHANNELS, ", ".join(str(b["offset_hz"]) for b in plan)))

        stream.write("// Outcomes: 0 no sync word yet, 1 frame delivered, 2 CRC failure, 3 abort\n")
        for b, o in zip(plan, outcomes):
            stream.write("//   channel %d: %s, trigger at sample %d, decoding from sample %d\n" % (
                b["channel"], names[o["outcome"]], o["trigger"], o["decode_start"]))
        stream.write("localparam int CONFORMANCE_OUTCOME [%d] = '{%s};\n" % (
            CHANNELS, ", ".join(str(o["outcome"]) for o in outcomes)))
        stream.write("localparam int CONFORMANCE_TRIGGER [%d] = '{%s};\n" % (
            CHANNELS, ", ".join(str(o["trigger"]) for o in outcomes)))
        stream.write("localparam int CONFORMANCE_RSSI [%d] = '{%s};\n" % (
            CHANNELS, ", ".join(str(o["rssi"]) for o in outcomes)))
        stream.write("localparam int CONFORMANCE_ESTIMATE [%d] = '{%s};\n" % (
            CHANNELS, ", ".join(str(o["estimate"]) for o in outcomes)))
        frames = [o["frame"] + [0] * (8 - len(o["frame"])) for o in outcomes]
        stream.write("localparam int CONFORMANCE_FRAME [%d][8] = '{%s};\n" % (
            CHANNELS, ", ".join("'{%s}" % ", ".join(str(v) for v in f) for f in frames)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=OUTPUT)
    args = parser.parse_args()

    plan = bursts(args.seed)
    last_end = max(b["start"] // 16 + len(b["chips"]) * CHIP_LEN for b in plan)
    read_sample = last_end + READ_DELAY
    outcomes = [receive(b, read_sample) for b in plan]

    # Each channel's estimate and search must be over before the next channel's grant
    grants = [o["trigger"] + 481 for o in outcomes]
    for earlier, later in zip(grants, grants[1:]):
        assert later - earlier >= 10, "grants %d and %d too close" % (earlier, later)

    write(args.output, args.seed, plan, outcomes, read_sample)
    for b, o in zip(plan, outcomes):
        print("channel %d: offset %6d Hz, trigger %d, RSSI %d, estimate %d, outcome %d, frame %s" % (
            b["channel"], b["offset_hz"], o["trigger"], o["rssi"], o["estimate"], o["outcome"], o["frame"]))
    print("read at sample %d; %s" % (read_sample, os.path.relpath(args.output, ROOT)))


if __name__ == "__main__":
    main()
