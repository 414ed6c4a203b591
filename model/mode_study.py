"""Mode selection by tune: two coupled-bunch modes under a damping set and a grow set.

python3 model/mode_study.py [--out build/model/mode_study.txt]
"""

import argparse
import pathlib

import numpy as np

import fit
from lane import TAPS

BUNCHES = 1024
TURNS = 600
NATURAL_GROWTH = 1.0e-3
KICK_GAIN = 0.04
START_AMPLITUDE = 12.0
MODES = [(5, 0.2371), (40, 0.3127)]
OTHER_TUNE = 0.27


def response(tune):
    return np.exp(-2j * np.pi * tune * np.arange(TAPS))


def design(targets):
    rows = []
    values = []
    for tune, target in targets:
        row = response(tune)
        rows.extend([row.real, row.imag])
        values.extend([target.real, target.imag])
    taps, *_ = np.linalg.lstsq(np.array(rows), np.array(values), rcond=None)
    return np.round(taps * 32768).astype(np.int64)


def run(taps):
    bunch = np.arange(BUNCHES)
    state = np.zeros(BUNCHES, complex)
    tunes = np.full(BUNCHES, OTHER_TUNE)
    growth = np.ones(BUNCHES)
    for mode, tune in MODES:
        state += START_AMPLITUDE * np.exp(2j * np.pi * mode * bunch / BUNCHES)
        tunes[mode] = tune
        growth[mode] = 1.0 + NATURAL_GROWTH
    rotation = np.exp(2j * np.pi * tunes) * growth
    history = np.zeros((TAPS, BUNCHES), np.int64)
    amplitudes = np.zeros((TURNS, len(MODES)))
    for turn in range(TURNS):
        spectrum = np.fft.fft(state) / BUNCHES
        amplitudes[turn] = [abs(spectrum[mode]) for mode, _ in MODES]
        sample = np.clip(np.round(state.real), -128, 127).astype(np.int64)
        history = np.roll(history, 1, axis=0)
        history[0] = sample
        kick = fit.saturate((taps @ history) >> 7) / 256.0
        state = state - 1j * KICK_GAIN * kick
        state = np.fft.ifft(np.fft.fft(state) * rotation)
    return amplitudes


def growth_rates(amplitudes):
    turns = np.arange(40, TURNS)
    rates = []
    for index in range(amplitudes.shape[1]):
        level = np.log(np.maximum(amplitudes[40:, index], 1e-9))
        slope, _ = np.polyfit(turns, level, 1)
        rates.append(slope)
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/model/mode_study.txt")
    arguments = parser.parse_args()

    damping = 0.25 * np.exp(-0.5j * np.pi)
    damp_taps = design([(MODES[0][1], damping), (MODES[1][1], damping)])
    grow_taps = design([(MODES[0][1], damping), (MODES[1][1], 0.0)])
    sets = [("none", np.zeros(TAPS, np.int64)), ("damp", damp_taps), ("grow", grow_taps)]
    rates = {name: growth_rates(run(taps)) for name, taps in sets}

    lines = ["Two coupled-bunch modes, %d bunches, natural growth %.1e per turn, %d turns, kick gain %.2f."
             % (BUNCHES, NATURAL_GROWTH, TURNS, KICK_GAIN),
             "damp taps %s" % damp_taps.tolist(),
             "grow taps %s" % grow_taps.tolist(),
             "Growth rate of the mode amplitude (ln per turn, fitted from turn 40 on).",
             "",
             "%-6s %-8s %12s %12s %12s %12s %12s" % ("mode", "tune", "|H| damp", "|H| grow",
                                                    "no feedback", "damp set", "grow set")]
    for index, (mode, tune) in enumerate(MODES):
        gain_damp = abs(np.sum(damp_taps * response(tune))) / 32768
        gain_grow = abs(np.sum(grow_taps * response(tune))) / 32768
        lines.append("%-6d %-8.4f %12.4f %12.4f %12.2e %12.2e %12.2e" % (
            mode, tune, gain_damp, gain_grow, rates["none"][index], rates["damp"][index], rates["grow"][index]))
    text = "\n".join(lines)
    print(text)
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text + "\n")


if __name__ == "__main__":
    main()
