#!/usr/bin/env python3
"""Reference model of one channel's receive chain, from port samples to port bytes.

We generate a burst at the port rate, decimate it, find the trigger and the
FFT window as acq_ctrl does, estimate the offset, replay the buffer through
the demodulator (search passes, then decoding from the first chip of the
chosen phase that the search has not overwritten), and decode the chips with
the framer. Each stage is the bit-true model of its unit; only the schedule of
the sample stream is simplified to one channel.

python3 model/chain.py prints one line per burst and a summary.
"""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq  # noqa: E402
import decimator  # noqa: E402
import demod  # noqa: E402
import fft  # noqa: E402
import framer  # noqa: E402

PORT_RATE = 2.4576e6
DECIMATION = 16
CHIP_LEN = 8
TONE_STEP = 16
POINTS = 512
OFFSET_UNIT_HZ = 153600.0 / 512 / 64
SEARCH_SAMPLES = CHIP_LEN * 16 * CHIP_LEN


def port_burst(rng, payload, offset_hz, start, snr_db, amplitude, idle_sigma, lead):
    """12-bit port samples of one channel: idle noise, then one CPFSK burst.

    start is the burst's first sample in port samples after the lead.
    """
    body = [len(payload)] + list(payload)
    bits = [0] * 24 + framer.bits_of(framer.DEFAULT_SYNC_WORD, 16)
    for byte in body:
        bits += framer.bits_of(byte, 8)
    bits += framer.bits_of(framer.crc16(body), 16)
    chips = framer.manchester(bits)

    chip_samples = CHIP_LEN * DECIMATION
    total = lead + int(start) + (len(chips) + 64) * chip_samples
    times = np.arange(total, dtype=float)
    deviation = 2 * math.pi * (TONE_STEP / 256.0) / DECIMATION
    elapsed = times - lead - start
    index = np.floor(elapsed / chip_samples).astype(int)
    inside = (index >= 0) & (index < len(chips))
    symbols = np.array([1.0 if c else -1.0 for c in chips])
    phase_at_chip = np.concatenate([[0.0], np.cumsum(symbols * deviation * chip_samples)])
    clipped = np.clip(index, 0, len(chips) - 1)
    within = elapsed - clipped * chip_samples
    phase = phase_at_chip[clipped] + symbols[clipped] * deviation * within
    phase += 2 * math.pi * offset_hz * times / PORT_RATE + rng.uniform(0, 2 * math.pi)
    signal = amplitude * np.exp(1j * phase) * inside
    sigma = idle_sigma
    if snr_db is not None:
        sigma = max(sigma, amplitude * math.sqrt(chip_samples / (2 * 10 ** (snr_db / 10.0))))
    signal = signal + sigma * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
    real = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    imag = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return list(zip(real.tolist(), imag.tolist()))


def run_channel(samples, threshold, search_writes=3):
    """Returns (offset estimate, frames as byte lists, trigger index) for one channel."""
    taps = decimator.coefficients()
    decimated = decimator.decimate(samples, taps)

    # Trigger once the buffer is full, then the window of the grant
    trigger, rssi = acq.trigger_index(decimated, threshold, start=POINTS - 1)
    if trigger is None:
        return None, [], None
    first, last = acq.window_after_trigger(trigger)
    window = [(i, q) for i, q in decimated[first:last + 1]]
    estimate = fft.estimate(window, 64)["offset"]

    # Search over the window, then decoding from the first chip not yet overwritten
    words = [acq.to_word(s) for s in decimated]
    oldest = first + 1
    chain = demod.Chain(TONE_STEP, CHIP_LEN)
    for record in demod.replay_schedule(0, words[oldest:], estimate, CHIP_LEN):
        chain.feed(record)
    phase = chain.searches[-1][1]
    while phase < search_writes:
        phase += CHIP_LEN
    for record in demod.replay_schedule(0, words[oldest:], estimate, CHIP_LEN, phase):
        chain.feed(record)

    model = framer.FrameModel(rssi=[rssi] * 4, offset=[estimate] * 4)
    for ch, first_chip, bit in chain.bits:
        model.chip(ch, bit, first_chip)
    model.fifo.read_all()
    return estimate, model.fifo.frames, trigger


def main():
    parser = argparse.ArgumentParser(description="End-to-end model of one channel")
    parser.add_argument("--bursts", type=int, default=8)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--snr", type=float, default=None, help="energy per chip over N0 in dB")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    lead = POINTS * DECIMATION + 4096
    good = 0
    worst_error_hz = 0.0
    for burst in range(args.bursts):
        payload = [int(b) for b in rng.integers(0, 256, 1 + burst % 4)]
        offset_hz = float(rng.uniform(-30000.0, 30000.0))
        start = float(burst % CHIP_LEN) * DECIMATION + rng.uniform(0, DECIMATION)
        samples = port_burst(rng, payload, offset_hz, start, args.snr, 1500.0, 2.0, lead)
        estimate, frames, trigger = run_channel(samples, 0x0100)
        error_hz = (estimate * OFFSET_UNIT_HZ - offset_hz) if estimate is not None else float("nan")
        ok = len(frames) == 1 and frames[0][6:] == payload and frames[0][1] == len(payload)
        good += ok
        if estimate is not None:
            worst_error_hz = max(worst_error_hz, abs(error_hz))
        print(f"burst {burst}: offset {offset_hz:9.1f} Hz, estimate {estimate}, error {error_hz:7.1f} Hz, "
              f"trigger {trigger}, frames {len(frames)}, {'ok' if ok else 'FAIL'}")
    print(f"{good} passed, {args.bursts - good} failed; worst estimate error {worst_error_hz:.1f} Hz")
    return 0 if good == args.bursts else 1


if __name__ == "__main__":
    sys.exit(main())
