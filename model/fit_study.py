"""Growth fit range study: the lane's fixed-point fit against double-precision least squares.

python3 model/fit_study.py [--seeds 1000] [--out build/model/fit_study.txt]
"""

import argparse
import math
import pathlib
import time

import numpy as np

import bbfb_model as model
import fit

TURN = 256
BLOCK_SHIFT = 14


def lfsr_states(length):
    block = 1 << BLOCK_SHIFT
    seed_length = 32 * block
    bits = np.zeros(max(length, seed_length) + 32 * block, np.uint8)
    bits[:seed_length] = model.lfsr_sequence(seed_length) & 1
    position = seed_length
    while position < length + 32:
        base = position - 32 * block
        bits[position:position + block] = (bits[base + 31 * block:base + 32 * block]
                                           ^ bits[base + 30 * block:base + 31 * block]
                                           ^ bits[base + 10 * block:base + 11 * block]
                                           ^ bits[base:base + block])
        position += block
    states = np.zeros(length, np.uint64)
    for k in range(32):
        shifted = np.zeros(length, np.uint64)
        shifted[k:] = bits[:length - k]
        states |= shifted << np.uint64(k)
    return states.astype(np.int64)


def least_squares(m):
    n = np.arange(m.size, dtype=np.float64)
    slope, intercept = np.polyfit(n, m.astype(np.float64) / 256.0, 1)
    return slope, intercept


def gains(turns):
    table = np.zeros((turns, 4), np.int64)
    for n in range(turns):
        table[n] = fit.gain(n)
    return table


def run_fit(m, gain_table, states=None, offsets=None):
    seeds = 1 if states is None else offsets.size
    a = np.zeros(seeds, np.int64)
    b = np.zeros(seeds, np.int64)
    for n in range(m.size):
        if states is None:
            a, b = fit.step(m[n], a, b, n, tuple(gain_table[n]), 0, 0, rounding=fit.nearest)
        else:
            row = states[TURN * n + offsets]
            a, b = fit.step(m[n], a, b, n, tuple(gain_table[n]), row & 0xFFFF, row >> 16)
    return a, b


def synthetic(turns, start, slope):
    n = np.arange(turns, dtype=np.float64)
    return np.clip(np.round((start + slope * n) * 256.0), 0, 8191).astype(np.int64)


def step_case():
    m = np.full(40000, 4 * 256, np.int64)
    m[20000:] = 5 * 256
    return m


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=1000)
    parser.add_argument("--out", default="build/model/fit_study.txt")
    arguments = parser.parse_args()
    started = time.time()

    longest = 65535
    cases = [
        ("fastest b, 0.03 per turn", synthetic(550, 0.5, 0.03)),
        ("fastest over 65535 turns", synthetic(longest, 0.5, 16.0 / longest)),
        ("slow, growth time 1e5 turns", synthetic(longest, 8.0, math.log2(math.e) / 1e5)),
        ("step 4 to 5 at n = 20000", step_case()),
        ("constant m = 8", synthetic(longest, 8.0, 0.0)),
    ]
    gain_table = gains(longest)
    offsets = 7 * np.arange(arguments.seeds) + 1000
    states = lfsr_states(TURN * longest + int(offsets.max()) + 1)

    rows = []
    for name, m in cases:
        slope, intercept = least_squares(m)
        for rounding in ("dithered", "nearest"):
            if rounding == "dithered":
                a, b = run_fit(m, gain_table, states, offsets)
            else:
                a, b = run_fit(m, gain_table)
            slope_fixed = b.astype(np.float64) / 2 ** 20
            intercept_fixed = a.astype(np.float64) / 2 ** 10
            error_lsb = (slope_fixed - slope) * 2 ** 20
            relative = (slope_fixed - slope) / slope if abs(slope) > 1e-12 else np.full_like(slope_fixed, np.nan)
            intercept_error = intercept_fixed - intercept
            rows.append((name, m.size, rounding, slope, float(np.mean(slope_fixed)),
                         float(np.mean(error_lsb)), float(np.std(error_lsb)), float(np.max(np.abs(error_lsb))),
                         float(np.mean(relative)), float(np.mean(intercept_error) * 2 ** 10),
                         float(np.max(np.abs(intercept_error)) * 2 ** 10)))

    lines = ["Fixed-point growth fit against double-precision least squares on the same Q5.8 input.",
             "Dithered rows: %d dither seeds (lane LFSR at 256-cycle spacing, start offsets 7k + 1000)."
             % arguments.seeds,
             "Errors in b LSBs (2^-20 log2 per turn) and a LSBs (2^-10 log2); mean, std and max |.| over seeds.",
             "",
             "%-30s %6s %-9s %12s %12s %9s %8s %8s %11s %9s %9s" % (
                 "case", "turns", "rounding", "exact slope", "fixed slope", "b err", "b std", "b max",
                 "relative", "a err", "a max")]
    for row in rows:
        lines.append("%-30s %6d %-9s %12.4e %12.4e %9.2f %8.2f %8.2f %11.2e %9.2f %9.2f" % row)
    lines.append("")
    lines.append("run time %.1f s" % (time.time() - started))
    text = "\n".join(lines)
    print(text)
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text + "\n")


if __name__ == "__main__":
    main()
