"""Where the grow-damp lane fit's error comes from: the magnitude, the log, or the fit's rounding.

python3 scripts/grow_damp_study.py --copy REPO [--draws 4000] [--out FILE]

REPO is a source tree whose tests/cases/grow_damp.py writes reference rates (the ECO's patched
copy, or release 1.1 with the grow-damp bench patch alone). The script generates the grow-damp
case with that tree's model and records, for every selected bunch and every fit turn of GROW, the
turn count n, the gains, I and Q, m, the dither and the fit word that the model's lane holds.

It then replays the fit with its own implementation of the specification's equations (Growth
fit): the replay must give the model's a and b in every turn, or the script fails. The slope b
after the last turn of GROW is then compared with the least-squares slope of the floating-point
log2 of sqrt(I^2 + Q^2) on the same turns (the bench's reference rate) for:

  log2 sqrt(I^2 + Q^2)  the reference itself (0 by construction);
  log2 mag              least squares of the magnitude estimate (max + min/4 + min/8);
  m / 256               least squares of the log magnitude;
  exact gains           the fit's recursion on m with the gains 6/((n+1)(n+2)) and
                        -2(n-1)/((n+1)(n+2)) in real arithmetic;
  fit gains             the same with the 12-bit gain words, still in real arithmetic;
  nearest               the fit's integer arithmetic, rounded to nearest (dither 2^15);
  dithered              the fit's integer arithmetic with the lane's own dither (the bench's b);
  random dither         the same over DRAWS random dither sequences: mean, standard deviation and
                        the share of draws outside 2%, and for the eight bunches together the
                        share of draws whose worst bunch lies within 2%.

A second table splits the random dither's scatter by its source. Each row runs the fit's
recursion with the fit's gain words in real arithmetic and rounds only what the row names, with
independent random dither (DRAWS sequences, seed SEED + 1):

  a's rounding alone    a dithered to its LSB of 2^-10, b unrounded;
  b's rounding alone    b dithered to its LSB of 2^-20, a unrounded;
  a 18 bits, b 14 bits  both dithered, with a's LSB 2^-12 and b's 2^-18: the same 32-bit word
                        split otherwise, with the same ranges (a format change, for comparison).

The script fails on a missing or short record, a replay that differs from the model, or a
reference rate of 0.
"""

import argparse
import pathlib
import sys

import numpy as np

LIMIT_PCT = 2.0
B_LSB = 2.0 ** -20


def fail(message):
    print("GROW DAMP STUDY FAIL: " + message)
    sys.exit(1)


def load(copy):
    # the copy's model first; its tests/cases folder holds a fit.py of its own
    sys.path.insert(0, str(copy / "model"))
    sys.path.append(str(copy / "tests" / "cases"))
    import cases
    import lane
    import grow_damp
    return cases, lane, grow_damp


def record(cases, lane, grow_damp, out):
    """Runs the case and keeps every fit turn of the selected bunches."""
    rows = {bunch: [] for bunch in grow_damp.BUNCHES}
    run = lane.Lanes.run

    def recorded(self, slots, warm, samples, dither):
        turn = self.turn
        result = run(self, slots, warm, samples, dither)
        if turn.fit_update:
            _, i, q, a, b, _ = result
            word = self.fit
            for bunch in rows:
                for index in np.flatnonzero(slots == (bunch >> 2)).tolist():
                    number = bunch & 3
                    rows[bunch].append((turn.fit_turn, tuple(int(g) for g in turn.gains),
                                        int(i[number, index]), int(q[number, index]),
                                        int(dither[index]), int(a[number, index]), int(b[number, index])))
        return result

    lane.Lanes.run = recorded
    case, result = cases.generate(pathlib.Path(grow_damp.__file__), out)
    lane.Lanes.run = run
    return case, result, rows


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def dround(product, shift, dither):
    y = (product << 16) >> shift
    return (y >> 16) + (1 if (y & 0xFFFF) + dither >= 1 << 16 else 0)


def replay(ms, turns, gains, dithers, rounding):
    """The fit in the specification's integer arithmetic; returns a and b after every turn."""
    a = b = 0
    words = []
    for m, n, (mant_a, shift_a, mant_b, shift_b), dither in zip(ms, turns, gains, dithers):
        e = saturate(16 * m - 4 * a - ((b * n) >> 8), 18)
        if rounding == "dithered":
            r_a, r_b = dither & 0xFFFF, dither >> 16
        else:
            r_a = r_b = 1 << 15
        a = saturate(a + dround(mant_a * e, 12 + shift_a, r_a), 16)
        b = saturate(b + dround(mant_b * e, 2 + shift_b, r_b), 16)
        words.append((a, b))
    return words


def replay_real(ms, turns, gains, exact):
    a = b = 0.0
    for m, n, (mant_a, shift_a, mant_b, shift_b) in zip(ms, turns, gains):
        if exact:
            if n == 0:
                g_a, g_b = 1.0, 0.0
            elif n == 1:
                g_a, g_b = 0.0, 1.0
            else:
                g_a, g_b = -2.0 * (n - 1) / ((n + 1) * (n + 2)), 6.0 / ((n + 1) * (n + 2))
            step_a, step_b = g_a * 1024 / 2 ** 12, g_b * 1024 / 2 ** 2
        else:
            step_a, step_b = mant_a / 2 ** (12 + shift_a), mant_b / 2 ** (2 + shift_b)
        e = 16 * m - 4 * a - b * n / 256
        a += step_a * e
        b += step_b * e
    return b


def random_dither(ms, turns, gains, draws, generator):
    """The dithered integer fit, vectorised over independent random dither sequences."""
    a = np.zeros(draws, np.int64)
    b = np.zeros(draws, np.int64)
    for m, n, (mant_a, shift_a, mant_b, shift_b) in zip(ms, turns, gains):
        dither = generator.integers(0, 1 << 32, draws, dtype=np.int64)
        e = np.clip(16 * m - 4 * a - ((b * n) >> 8), -(1 << 17), (1 << 17) - 1)
        for word, mant, shift, r in ((0, mant_a, 12 + shift_a, dither & 0xFFFF), (1, mant_b, 2 + shift_b, dither >> 16)):
            y = ((mant * e) << 16) >> shift
            step = (y >> 16) + (((y & 0xFFFF) + r) >> 16)
            if word == 0:
                a = np.clip(a + step, -(1 << 15), (1 << 15) - 1)
            else:
                b = np.clip(b + step, -(1 << 15), (1 << 15) - 1)
    return b


def split_dither(ms, turns, gains, draws, generator, lsb_a, lsb_b):
    """The recursion in real arithmetic; a and b are dithered to the given LSBs (in units of a's
    2^-10 and b's 2^-20), or left unrounded where the LSB is None."""
    a = np.zeros(draws)
    b = np.zeros(draws)
    for m, n, (mant_a, shift_a, mant_b, shift_b) in zip(ms, turns, gains):
        e = np.clip(16 * m - 4 * a - b * n / 256, -(1 << 17), (1 << 17) - 1)
        step_a = mant_a * e / 2 ** (12 + shift_a)
        step_b = mant_b * e / 2 ** (2 + shift_b)
        if lsb_a is not None:
            step_a = lsb_a * np.floor(step_a / lsb_a + generator.random(draws))
        if lsb_b is not None:
            step_b = lsb_b * np.floor(step_b / lsb_b + generator.random(draws))
        a = np.clip(a + step_a, -(1 << 15), (1 << 15) - 1)
        b = np.clip(b + step_b, -(1 << 15), (1 << 15) - 1)
    return b


SPLITS = (("a's rounding alone", 1.0, None), ("b's rounding alone", None, 1.0),
          ("a 18 bits, b 14 bits", 0.25, 4.0))


def slope(values):
    return float(np.polyfit(np.arange(len(values), dtype=float), values, 1)[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, type=pathlib.Path)
    parser.add_argument("--draws", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=12345)
    parser.add_argument("--cases", type=pathlib.Path, required=True, help="folder for the case's vectors")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    cases, lane, grow_damp = load(arguments.copy.resolve())
    import fit
    case, result, rows = record(cases, lane, grow_damp, arguments.cases)
    reference = dict(zip(grow_damp.BUNCHES, grow_damp.reference_rates(case, result)))
    generator = np.random.default_rng(arguments.seed)

    columns = ["log2 sqrt(I^2+Q^2)", "log2 mag", "m / 256", "exact gains", "fit gains", "nearest", "dithered"]
    table = []
    inputs = []
    worst = np.zeros(arguments.draws)
    for bunch in grow_damp.BUNCHES:
        turns = [row[0] for row in rows[bunch]]
        if turns != list(range(grow_damp.GROW)):
            fail("bunch %d: fit turns %s, not 0 to %d" % (bunch, turns[:3] + ["..."] + turns[-3:], grow_damp.GROW - 1))
        gains = [row[1] for row in rows[bunch]]
        i = np.array([row[2] for row in rows[bunch]], np.int64)
        q = np.array([row[3] for row in rows[bunch]], np.int64)
        dithers = [row[4] for row in rows[bunch]]
        words = [(row[5], row[6]) for row in rows[bunch]]
        ms = [int(value) for value in fit.log_magnitude(i, q)]
        replayed = replay(ms, turns, gains, dithers, "dithered")
        for n, (got, want) in enumerate(zip(replayed, words)):
            if got != want:
                fail("bunch %d turn %d: the replay gives a, b = %s, the model %s" % (bunch, n, got, want))
        exact = reference[bunch] / B_LSB
        if exact == 0:
            fail("bunch %d: reference rate 0" % bunch)
        small = np.minimum(np.abs(i), np.abs(q))
        mag = np.maximum(np.abs(i), np.abs(q)) + (small >> 2) + (small >> 3)
        values = [slope(np.log2(np.hypot(i, q))) / B_LSB, slope(np.log2(np.maximum(mag, 1))) / B_LSB,
                  slope(np.array(ms) / 256.0) / B_LSB, replay_real(ms, turns, gains, True),
                  replay_real(ms, turns, gains, False), replay(ms, turns, gains, dithers, "nearest")[-1][1],
                  replayed[-1][1]]
        errors = [100.0 * (value - exact) / exact for value in values]
        drawn = 100.0 * (random_dither(ms, turns, gains, arguments.draws, generator) - exact) / exact
        worst = np.where(np.abs(drawn) > np.abs(worst), drawn, worst)
        table.append((bunch, exact, errors, float(drawn.mean()), float(drawn.std()),
                      float((np.abs(drawn) > LIMIT_PCT).mean())))
        inputs.append((ms, turns, gains, exact))
    within = float((np.abs(worst) <= LIMIT_PCT).mean())

    split_generator = np.random.default_rng(arguments.seed + 1)
    splits = []
    for name, lsb_a, lsb_b in SPLITS:
        deviations = []
        means = []
        split_worst = np.zeros(arguments.draws)
        for ms, turns, gains, exact in inputs:
            drawn = 100.0 * (split_dither(ms, turns, gains, arguments.draws, split_generator, lsb_a, lsb_b)
                             - exact) / exact
            deviations.append(float(drawn.std()))
            means.append(float(drawn.mean()))
            split_worst = np.where(np.abs(drawn) > np.abs(split_worst), drawn, split_worst)
        splits.append((name, means, deviations, float((np.abs(split_worst) <= LIMIT_PCT).mean())))

    lines = [".. Generated by scripts/grow_damp_study.py (make eco-grow-damp-study); do not edit.", "",
             ".. list-table:: Lane fit of GROW, %s: error of each way of fitting against the exact rate, in %%"
             % arguments.label, "   :header-rows: 1", "",
             "   * - bunch", "     - exact b"]
    lines += ["     - " + column for column in columns]
    lines += ["     - random dither: mean", "     - std", "     - outside 2%"]
    for bunch, exact, errors, mean, deviation, outside in table:
        lines += ["   * - %d" % bunch, "     - %.1f" % exact]
        lines += ["     - %+.2f" % error for error in errors]
        lines += ["     - %+.2f" % mean, "     - %.2f" % deviation, "     - %.1f%%" % (100 * outside)]
    def span(values):
        return "%+.2f%% to %+.2f%%" % (min(values), max(values))

    recursion = max(abs(errors[3] - errors[2]) for _, _, errors, _, _, _ in table)
    lines += ["", "%s: least squares of m lies %s from the exact rate, the recursion with exact gains "
              "within %.2f points of it, with the fit's gains %s, rounded to nearest %s, and with the "
              "lane's dither (the bench's b) %s. Over %d random dither sequences (seed %d) each bunch's b "
              "has a mean error of %s and a standard deviation of %.2f%% to %.2f%%; the worst of the %d "
              "bunches lies within 2%% in %.1f%% of the sequences (median of its magnitude %.2f%%)."
              % (arguments.label, span([row[2][2] for row in table]), recursion,
                 span([row[2][4] for row in table]), span([row[2][5] for row in table]),
                 span([row[2][6] for row in table]), arguments.draws, arguments.seed,
                 span([row[3] for row in table]), min(row[4] for row in table), max(row[4] for row in table),
                 len(table), 100 * within, float(np.median(np.abs(worst)))), ""]
    lines += [".. list-table:: Lane fit of GROW, %s: random dither by source, over the %d bunches, in %%"
              % (arguments.label, len(table)), "   :header-rows: 1", "",
              "   * - rounding", "     - mean error", "     - standard deviation",
              "     - worst bunch within 2%"]
    for name, means, deviations, share in splits:
        lines += ["   * - " + name, "     - " + span(means),
                  "     - %.2f to %.2f" % (min(deviations), max(deviations)), "     - %.1f%%" % (100 * share)]
    lines += [""]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines))
    print("\n".join(lines))
    print("grow damp study: replay equals the model's fit word in %d turns of %d bunches"
          % (grow_damp.GROW, len(table)))


if __name__ == "__main__":
    main()
