#!/usr/bin/env python3
"""Bit-true model of the 512-point FFT and the two-line offset estimate."""

import argparse
import math
import sys

POINTS = 512
HALF_SEARCH = 128
# Twiddles carry 8 fraction bits (rtl/fft_cmul.v is written for this width). Against 14 bits,
# --accuracy shows no change in the worst error and at most 0.2 Hz in the rms error.
TWIDDLE_BITS = 8
TWIDDLE_ONE = 1 << TWIDDLE_BITS
RADIX = [4, 4, 4, 4, 2]
# The estimator serves tone_step * chip_len from 126 to 248, a modulation index of 0.98 to 1.94
TONE_PRODUCT_MIN = 126
TONE_PRODUCT_MAX = 248


def sat16(value):
    return max(-32768, min(32767, value))


def cos_table():
    return [int(math.floor(TWIDDLE_ONE * math.cos(2 * math.pi * k / POINTS) + 0.5)) for k in range(129)]


COS = cos_table()


def twiddle(exponent):
    """W^e = exp(-2 pi j e / 512) in units of 1/256, from a quarter-wave table."""
    quadrant = (exponent >> 7) & 3
    r = exponent & 127
    c1 = COS[r]
    c2 = COS[128 - r]
    if quadrant == 0:
        return c1, -c2
    if quadrant == 1:
        return -c2, -c1
    if quadrant == 2:
        return -c1, c2
    return c2, c1


def scale(value, shift):
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return sat16(value)


def cmul(re, im, w_re, w_im):
    prod_re = re * w_re - im * w_im
    prod_im = re * w_im + im * w_re
    half = TWIDDLE_ONE >> 1
    return sat16((prod_re + half) >> TWIDDLE_BITS), sat16((prod_im + half) >> TWIDDLE_BITS)


def magnitude(re, im):
    a = abs(re)
    b = abs(im)
    big = max(a, b)
    small = min(a, b)
    return big + ((3 * small) >> 3)


def peak_bound(re, im):
    a = abs(re)
    b = abs(im)
    return max(a, b) + (min(a, b) >> 1)


def position_to_bin(p):
    """Digit-reversed position after the five passes."""
    return ((p >> 7) & 3) | (((p >> 5) & 3) << 2) | (((p >> 3) & 3) << 4) | (((p >> 1) & 3) << 6) | ((p & 1) << 8)


def read_address(stage, g, q):
    if stage == 4:
        return 4 * g + q
    span = 128 >> (2 * stage)
    block = g // span
    n = g % span
    return block * 4 * span + n + q * span


def butterfly4(a, b, c, d):
    t0 = (a[0] + c[0], a[1] + c[1])
    t1 = (a[0] - c[0], a[1] - c[1])
    t2 = (b[0] + d[0], b[1] + d[1])
    t3 = (b[0] - d[0], b[1] - d[1])
    y0 = (t0[0] + t2[0], t0[1] + t2[1])
    y2 = (t0[0] - t2[0], t0[1] - t2[1])
    y1 = (t1[0] + t3[1], t1[1] - t3[0])
    y3 = (t1[0] - t3[1], t1[1] + t3[0])
    return [y0, y1, y2, y3]


def butterfly2x2(a, b, c, d):
    return [(a[0] + b[0], a[1] + b[1]), (a[0] - b[0], a[1] - b[1]),
            (c[0] + d[0], c[1] + d[1]), (c[0] - d[0], c[1] - d[1])]


def shift_for_pass(stage, overflow_flag):
    if stage == 0:
        return 2
    if not overflow_flag:
        return 0
    return 2 if RADIX[stage] == 4 else 1


def transform(window):
    """Run the five passes. Returns the memory image after each pass, the shifts and the magnitudes by bin."""
    data = [(int(i), int(q)) for i, q in window]
    assert len(data) == POINTS
    images = []
    shifts = []
    flag = False
    magnitudes = [0] * POINTS
    for stage in range(5):
        shift = shift_for_pass(stage, flag)
        shifts.append(shift)
        out = [None] * POINTS
        next_radix = RADIX[stage + 1] if stage < 4 else 2
        threshold = 32768 // next_radix
        flag = False
        for g in range(128):
            addresses = [read_address(stage, g, q) for q in range(4)]
            legs = [data[a] for a in addresses]
            ys = butterfly4(*legs) if stage < 4 else butterfly2x2(*legs)
            for q in range(4):
                re = scale(ys[q][0], shift)
                im = scale(ys[q][1], shift)
                if stage < 4:
                    span = 128 >> (2 * stage)
                    exponent = ((g % span) * q) << (2 * stage)
                else:
                    exponent = 0
                w_re, w_im = twiddle(exponent)
                z = cmul(re, im, w_re, w_im)
                out[addresses[q]] = z
                if peak_bound(*z) >= threshold:
                    flag = True
                if stage == 4:
                    magnitudes[position_to_bin(addresses[q])] = magnitude(*z)
        images.append(out)
        data = out
    return images, shifts, magnitudes


def line_power(older, newer):
    """Power of a line lying between two adjacent bins, and whether the upper bin is the peak."""
    larger = max(older, newer)
    smaller = min(older, newer)
    return larger + (smaller >> 1), newer > older


def search(magnitudes, line_spacing):
    """Centre of the strongest line pair and the peak bin of each line.

    The low line of centre c lies in bins c - h - 1 and c - h, the high line in
    c + h + odd - 1 and c + h + odd, with D = 2h + odd, so the two windows are
    exactly D bins apart.
    """
    spacing = line_spacing & 0xFF
    half = spacing >> 1
    odd = spacing & 1
    best_sum = -1
    best = (0, 0, 0)
    for centre in range(-HALF_SEARCH, HALF_SEARCH):
        low, low_upper = line_power(magnitudes[(centre - half - 1) % POINTS], magnitudes[(centre - half) % POINTS])
        high, high_upper = line_power(magnitudes[(centre + half + odd - 1) % POINTS],
                                      magnitudes[(centre + half + odd) % POINTS])
        if low + high > best_sum:
            best_sum = low + high
            best = (centre, centre - half - 1 + low_upper, centre + half + odd - 1 + high_upper)
    return best


def interpolate(magnitudes, k):
    m0 = magnitudes[k % POINTS]
    mm = magnitudes[(k - 1) % POINTS]
    mp = magnitudes[(k + 1) % POINTS]
    if mp > mm:
        return (64 * mp) // (m0 + mp)
    if mm > mp:
        return -((64 * mm) // (m0 + mm))
    return 0


def estimate(window, line_spacing):
    """Offset in 1/64 bin, the midpoint of the two interpolated lines, and the intermediate results."""
    images, shifts, magnitudes = transform(window)
    centre, low_bin, high_bin = search(magnitudes, line_spacing)
    low = interpolate(magnitudes, low_bin)
    high = interpolate(magnitudes, high_bin)
    offset = 32 * (low_bin + high_bin) + ((low + high) >> 1)
    offset = max(-32768, min(32767, offset))
    return {"offset": offset, "centre": centre, "low_bin": low_bin, "high_bin": high_bin,
            "low_delta": low, "high_delta": high, "shifts": shifts, "magnitudes": magnitudes,
            "images": images}


def read_window(path):
    samples = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            word = int(line, 16)
            i = (word >> 16) & 0xFFFF
            q = word & 0xFFFF
            samples.append((i - 65536 if i & 0x8000 else i, q - 65536 if q & 0x8000 else q))
    return samples


def line_spacing_for(chip_len):
    """The preamble's lines lie 512 / chip_len bins apart."""
    return int(math.floor(POINTS / chip_len + 0.5))


def accuracy(args):
    """Wrong line pairs and estimate error over offsets, for each chip_len at the ends of its tone_step range."""
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    import acq
    import numpy as np
    rng = np.random.default_rng(args.seed)
    print("chip_len  tone_step  D    SNR dB  preamble  offsets  wrong pair  worst err /64 bin  rms err /64 bin")
    for chip_len in args.chip_len:
        spacing = line_spacing_for(chip_len)
        steps = args.tone_step or sorted({-(-TONE_PRODUCT_MIN // chip_len), TONE_PRODUCT_MAX // chip_len})
        for tone_step in steps:
            for snr_db in args.snr:
                for preamble in args.preamble:
                    errors = []
                    wrong = 0
                    for trial in range(args.trials):
                        offset_hz = rng.uniform(-args.range, args.range)
                        window = acq.burst_window(rng, offset_hz, tone_step * 600.0, snr_db,
                                                  lead=int(rng.integers(20, 40)), chip_len=chip_len,
                                                  preamble_bits=preamble)
                        error = estimate(window, spacing)["offset"] - offset_hz / 300.0 * 64
                        if abs(error) > 192:
                            wrong += 1
                        else:
                            errors.append(error)
                    errors = np.array(errors) if errors else np.zeros(1)
                    print("%8d  %9d  %3d  %6.1f  %8d  %7d  %10d  %17.1f  %15.1f" % (
                        chip_len, tone_step, spacing, snr_db, preamble, args.trials, wrong,
                        np.max(np.abs(errors)), np.sqrt(np.mean(errors ** 2))))


def write_rom(path):
    """Eighth-wave table: cosine and sine of 2 pi k / 512 for k = 0 to 64, so one lookup gives both."""
    lines = ["// Generated by model/fft.py --rom; do not edit",
             "// Eighth-wave twiddle table, {cosine, sine} = {COS[k], COS[128 - k]} for k = 0 to 64,",
             "// with COS[k] = round(%d * cos(2 pi k / 512))" % TWIDDLE_ONE,
             "module fft_cos_rom (",
             "    input  wire [6:0]  index,",
             "    output reg  [%d:0] value" % (2 * TWIDDLE_BITS),
             ");",
             "",
             "    always @(*) begin",
             "        case (index)"]
    for k in range(65):
        lines.append("            7'd%d: value = {%d'd%d, %d'd%d};" % (k, TWIDDLE_BITS + 1, COS[k], TWIDDLE_BITS, COS[128 - k]))
    lines += ["            default: value = %d'd0;" % (2 * TWIDDLE_BITS + 1),
              "        endcase",
              "    end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def sweep(args):
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    import acq
    import numpy as np
    rng = np.random.default_rng(args.seed)
    print("offset Hz   19.2 kHz worst / mean err Hz   28.8 kHz worst / mean err Hz")
    for offset_hz in range(-30000, 30001, 5000):
        row = []
        for deviation in (9600.0, 14400.0):
            errors = []
            for trial in range(args.trials):
                window = acq.burst_window(rng, float(offset_hz), deviation, args.snr[0])
                errors.append(estimate(window, 64)["offset"] * 300.0 / 64.0 - offset_hz)
            errors = np.array(errors)
            row.append("%8.1f / %6.1f" % (np.max(np.abs(errors)), np.mean(errors)))
        print("%9d   %s          %s" % (offset_hz, row[0], row[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("window", nargs="?", help="512 hex words, I in bits 31:16, oldest first")
    parser.add_argument("--line-spacing", type=int, default=64)
    parser.add_argument("--accuracy", action="store_true", help="estimate error on synthetic bursts")
    parser.add_argument("--trials", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--snr", type=float, nargs="+", default=[20.0, 10.0])
    parser.add_argument("--chip-len", type=int, nargs="+", default=[6, 7, 8, 9, 10])
    parser.add_argument("--tone-step", type=int, nargs="+", help="default: the ends of the served range")
    parser.add_argument("--preamble", type=int, nargs="+", default=[24, 40], help="preamble bits")
    parser.add_argument("--range", type=float, default=30000.0, help="offsets up to this, in Hz")
    parser.add_argument("--sweep", action="store_true", help="estimate error against offset")
    parser.add_argument("--rom", help="write the cosine table as Verilog")
    args = parser.parse_args()
    if args.rom:
        write_rom(args.rom)
        return
    if args.accuracy:
        accuracy(args)
        return
    if args.sweep:
        sweep(args)
        return
    result = estimate(read_window(args.window), args.line_spacing)
    print("centre %d lines %d%+d and %d%+d (1/64 bin) shifts %s offset %d" % (
        result["centre"], result["low_bin"], result["low_delta"], result["high_bin"], result["high_delta"],
        result["shifts"], result["offset"]))


if __name__ == "__main__":
    main()
