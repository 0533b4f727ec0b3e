#!/usr/bin/env python3
"""Acquisition model: synthetic decimated bursts, RSSI average, trigger and window rules."""

import math

import numpy as np

RATE = 153600.0
CHIP_LEN = 8
AVERAGE_SHIFT = 5
AVERAGE_LENGTH = 1 << AVERAGE_SHIFT
POINTS = 512
SYNC_WORD = 0x2DD4


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def frame_bits(rng, preamble_bits=24, payload_len=8):
    payload = [int(b) for b in rng.integers(0, 256, payload_len)]
    body = [payload_len] + payload
    crc = crc16(body)
    bits = [0] * preamble_bits
    for word, width in [(SYNC_WORD, 16)] + [(b, 8) for b in body] + [(crc, 16)]:
        bits += [(word >> (width - 1 - k)) & 1 for k in range(width)]
    return bits


def manchester(bits):
    chips = []
    for bit in bits:
        chips += [1, 0] if bit else [0, 1]
    return chips


def cpfsk(chips, deviation_hz, offset_hz, phase, chip_len=CHIP_LEN):
    """Complex baseband of a continuous-phase 2-FSK chip sequence, unit amplitude."""
    freq = np.repeat(np.where(np.array(chips) == 1, deviation_hz, -deviation_hz), chip_len) + offset_hz
    steps = 2 * math.pi * freq / RATE
    return np.exp(1j * (phase + np.concatenate(([0.0], np.cumsum(steps)[:-1]))))


def quantize(signal):
    i = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    q = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def noise(rng, count, sigma):
    return sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def burst_window(rng, offset_hz, deviation_hz, snr_db, amplitude=4000.0, lead=None, chip_len=CHIP_LEN,
                 preamble_bits=24):
    """512 decimated samples, oldest first, with a burst starting `lead` samples in."""
    if lead is None:
        lead = int(rng.integers(0, 2 * AVERAGE_LENGTH))
    chips = manchester(frame_bits(rng, preamble_bits))
    burst = amplitude * cpfsk(chips, deviation_hz, offset_hz, rng.uniform(0, 2 * math.pi), chip_len)
    sigma = amplitude / math.sqrt(2.0 * 10 ** (snr_db / 10.0))
    signal = noise(rng, POINTS, sigma)
    signal[lead:] += burst[:POINTS - lead]
    return quantize(signal)


def burst_stream(rng, offset_hz, deviation_hz, snr_db, idle, amplitude=4000.0, idle_sigma=40.0):
    """Noise, then a whole burst, then noise: a decimated sample stream for one channel."""
    chips = manchester(frame_bits(rng))
    burst = amplitude * cpfsk(chips, deviation_hz, offset_hz, rng.uniform(0, 2 * math.pi))
    sigma = amplitude / math.sqrt(2.0 * 10 ** (snr_db / 10.0))
    total = idle + len(burst) + idle
    signal = noise(rng, total, idle_sigma)
    signal[idle:idle + len(burst)] += burst + noise(rng, len(burst), sigma)
    return quantize(signal)


def power(sample):
    i, q = sample
    return min(65535, (i * i + q * q) >> 15)


def rssi_update(rssi, sample):
    return rssi + ((power(sample) - rssi) >> AVERAGE_SHIFT)


def trigger_index(stream, threshold, start=0, rssi=0):
    """Index of the sample whose RSSI update first exceeds the threshold."""
    for index in range(start, len(stream)):
        rssi = rssi_update(rssi, stream[index])
        if rssi > threshold:
            return index, rssi
    return None, rssi


def window_after_trigger(trigger):
    """The request waits for 512 - L writes after the trigger; the grant takes the next write."""
    last = trigger + (POINTS - AVERAGE_LENGTH) + 1
    return last - POINTS + 1, last


def to_word(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)
