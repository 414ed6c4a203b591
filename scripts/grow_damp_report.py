import argparse
import importlib.util
import json
import math
import pathlib
import re
import struct
import subprocess
import sys
import tempfile
import textwrap
import zlib

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent


# the model and case generator of a patched copy (--copy) take the place of the project's
def source_root():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--copy", type=pathlib.Path)
    known, _ = parser.parse_known_args()
    return known.copy.resolve() if known.copy is not None else ROOT


SOURCE = source_root()
sys.path.insert(0, str(SOURCE / "model"))

import bbfb_model as model  # noqa: E402
import cases  # noqa: E402
import fit  # noqa: E402
import mode_study  # noqa: E402
import timing  # noqa: E402
from scenario import DAMP_TAPS, GROW_TAPS, TURN  # noqa: E402

CASE = SOURCE / "tests" / "cases" / "grow_damp.py"
READ_LINE = re.compile(r"^read op (\d+) 0x([0-9a-f]{4}) ([0-9a-f]{8}) (\d+)$")
FIGURE_LINE = re.compile(r"^FIGURE growth_rate_error_pct (\S+)$")
WALLTIME = re.compile(r"walltime ([0-9.]+) s")

# the demodulator follows a change of rate with a time constant of 16 turns
SETTLE = 32
# the log-magnitude ECO: each fit within 2% of the exact fit of the floating-point log2
ECO_LIMIT_PCT = 2.0
LN2 = math.log(2.0)


class Failure(Exception):
    pass


def load_case():
    specification = importlib.util.spec_from_file_location("case_grow_damp", CASE)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


case_module = load_case()


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def read_log(path):
    if not path.is_file():
        raise Failure("no bench log %s" % path)
    lines = path.read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        raise Failure("the bench run did not pass (%s)" % path)
    reads = {}
    for line in lines:
        match = READ_LINE.match(line)
        if match:
            reads[int(match.group(1))] = (int(match.group(2), 16), int(match.group(3), 16), int(match.group(4)))
    times = [float(match.group(1)) for match in map(WALLTIME.search, lines) if match]
    summary = [line for line in lines if line.startswith("run ") or line == "BENCH PASS"]
    return reads, times[-1] if times else None, summary


def check_case_files(case, folder):
    for name, lines in (("stim.hex", cases.stim_lines(case.stimulus)),
                        ("ops.hex", cases.operation_lines(case.operations))):
        path = folder / name
        if not path.is_file() or path.read_text().splitlines() != lines:
            raise Failure("%s is not the case's present output (make cases writes it)" % path)


def least_squares(turns, values):
    matrix = np.stack([np.ones(len(turns)), np.asarray(turns, float)], axis=1)
    (intercept, slope), *_ = np.linalg.lstsq(matrix, np.asarray(values, float), rcond=None)
    return intercept, slope


def expected_rate(taps, tune):
    response = np.sum(np.asarray(taps) * np.exp(-2j * np.pi * tune * np.arange(len(taps)))) / 32768.0
    factor = (1.0 + mode_study.NATURAL_GROWTH) * abs(1.0 - 0.5j * mode_study.KICK_GAIN * response)
    return math.log(factor), abs(response)


def dither_spread(magnitude, trials=1000):
    """Standard deviation of the lane fit's a and b over random dither sequences."""
    generator = np.random.default_rng(20)
    shape = (trials, magnitude.shape[1])
    a = np.zeros(shape, np.int64)
    b = np.zeros(shape, np.int64)
    for n in range(magnitude.shape[0]):
        a, b = fit.step(magnitude[n][None, :], a, b, n, fit.gain(n), generator.integers(0, 1 << 16, shape),
                        generator.integers(0, 1 << 16, shape))
    return a.std(axis=0), b.std(axis=0)


def measure(case, result, reads):
    operations = sorted(case.operations, key=lambda operation: operation.cycle)
    count = sum(operation.kind == "read" for operation in operations)
    if len(reads) != count:
        raise Failure("the log gives %d reads, the case has %d" % (len(reads), count))
    words = {}
    for index, operation in enumerate(operations):
        if operation.kind != "read":
            continue
        address, data, response = reads.get(index, (None, None, None))
        if address != operation.address or response != 0:
            raise Failure("read op %d: address or response differs from the case" % index)
        words[address] = (data, operation.expected)

    bunches = case_module.BUNCHES
    every = case_module.EVERY
    records = np.zeros((model.RECORDS, len(bunches)), np.int64)
    for record in range(model.RECORDS):
        for entry in range(len(bunches)):
            word, _ = words[model.CAPTURE_WINDOW + 4 * (16 * record + entry // 4)]
            records[record, entry] = (word >> (8 * (entry % 4))) & 0xFF
    model_records = result.capture_memory[:, :len(bunches)]

    # I, Q and log magnitude of every selected bunch in every turn, from the model
    turns = (case.cycles - case.first_marker) // TURN
    i = np.zeros((turns, len(bunches)), np.int64)
    q = np.zeros((turns, len(bunches)), np.int64)
    for entry, bunch in enumerate(bunches):
        cycles = case.first_marker + TURN * np.arange(turns) + bunch // 4
        i[:, entry] = result.sample_i[cycles, bunch % 4]
        q[:, entry] = result.sample_q[cycles, bunch % 4]
    magnitude = fit.log_magnitude(i, q)
    true_log = np.log2(np.maximum(np.hypot(i, q), 1.0))

    # record r holds the turn whose log byte in the model it equals
    record_turns = case.grow + every * np.arange(model.RECORDS)
    if not (fit.log_byte(magnitude[record_turns]) == model_records).all():
        raise Failure("the model's records are not the log bytes of turns %d + %d r" % (case.grow, every))

    grow_turns = np.arange(case.grow, case.damp)
    settled = {"grow": grow_turns[SETTLE:], "damp": np.arange(case.damp + SETTLE, case.damp + case_module.DAMP2)}
    captured = {phase: record_turns[np.isin(record_turns, turns)] for phase, turns in settled.items()}
    spread_a, spread_b = dither_spread(magnitude[grow_turns])

    rows = []
    for entry, bunch in enumerate(bunches):
        word, model_word = words[model.READOUT_WINDOW + 8 * bunch]
        exact_a, exact_b = least_squares(np.arange(len(grow_turns)), magnitude[grow_turns, entry] / 256.0)
        row = {
            "bunch": bunch, "a": signed16(word & 0xFFFF), "b": signed16(word >> 16),
            "model_a": signed16(model_word & 0xFFFF), "model_b": signed16(model_word >> 16),
            "exact_a": exact_a * 1024, "exact_b": exact_b * 2 ** 20,
            "spread_a": spread_a[entry], "spread_b": spread_b[entry],
            "fit": signed16(word >> 16) * 2.0 ** -20 * LN2, "exact": exact_b * LN2,
            "true_fit": least_squares(np.arange(len(grow_turns)), true_log[grow_turns, entry])[1] * LN2,
        }
        for phase in ("grow", "damp"):
            turns = captured[phase]
            row["capture_" + phase] = least_squares(turns, records[(turns - case.grow) // every, entry] / 16.0)[1] * LN2
            row["true_capture_" + phase] = least_squares(turns, true_log[turns, entry])[1] * LN2
            turns = settled[phase]
            row["settled_" + phase] = least_squares(turns, magnitude[turns, entry] / 256.0)[1] * LN2
            row["true_" + phase] = least_squares(turns, true_log[turns, entry])[1] * LN2
        rows.append(row)

    # the log magnitude is linear within each octave, so a slope reads (1 + x) ln 2 times the true
    # one, x being the fraction below the leading one
    fraction = {phase: (magnitude[turns] % 256) / 256.0 for phase, turns in settled.items()}
    span = {phase: int(magnitude[turns].max() - magnitude[turns].min()) for phase, turns in settled.items()}
    octaves = {phase: len(np.unique(magnitude[turns] >> 8)) for phase, turns in settled.items()}
    return {
        "rows": rows, "records": records, "model_records": model_records, "record_turns": record_turns,
        "captured": captured, "fraction": fraction, "span": span, "octaves": octaves,
    }


def beam_check(case, result):
    compared = 0
    for turn in range(case.kicks.shape[0]):
        for bunch in range(1024):
            at = case.first_marker + TURN * turn + bunch // 4 + timing.KICK_LATENCY
            if at < case.cycles and result.compare[at]:
                compared += 1
                if result.kick[at, bunch % 4] != case.kicks[turn, bunch]:
                    raise Failure("the beam of turn %d, bunch %d was kicked by %d, the model's kick is %d"
                                  % (turn, bunch, case.kicks[turn, bunch], result.kick[at, bunch % 4]))
    return compared


# plot on a small palette raster
WIDTH = 720
HEIGHT = 420
LEFT = 64
RIGHT = 16
TOP = 28
BOTTOM = 44
PALETTE = [(255, 255, 255), (0, 0, 0), (200, 200, 200), (235, 235, 235),
           (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40),
           (148, 103, 189), (140, 86, 75), (227, 119, 194), (23, 190, 207), (90, 90, 90)]
FONT = {
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11111000100010000010000011000101110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    "-": "00000000000000011111000000000000000", ".": "00000000000000000000000000110001100",
    "A": "01110100011000111111100011000110001", "D": "11110100011000110001100011000111110",
    "G": "01110100011000010111100011000101111", "L": "10000100001000010000100001000011111",
    "M": "10001110111010110001100011000110001", "N": "10001110011010110011100011000110001",
    "O": "01110100011000110001100011000101110", "P": "11110100011000111110100001000010000",
    "R": "11110100011000111110101001001010001", "T": "11111001000010000100001000010000100",
    "U": "10001100011000110001100011000101110", "W": "10001100011000110101101011010101010",
    " ": "0" * 35,
}


class Canvas:
    def __init__(self):
        self.pixels = np.zeros((HEIGHT, WIDTH), np.uint8)

    def box(self, x0, y0, x1, y1, colour):
        x0, x1 = sorted((int(round(x0)), int(round(x1))))
        y0, y1 = sorted((int(round(y0)), int(round(y1))))
        self.pixels[max(y0, 0):min(y1 + 1, HEIGHT), max(x0, 0):min(x1 + 1, WIDTH)] = colour

    def line(self, x0, y0, x1, y1, colour, width=1):
        steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
        for position in np.linspace(0.0, 1.0, steps):
            x = x0 + (x1 - x0) * position
            y = y0 + (y1 - y0) * position
            self.box(x - width // 2, y - width // 2, x + (width - 1) // 2, y + (width - 1) // 2, colour)

    def text(self, x, y, string, colour=1, scale=2):
        for character in string:
            bits = FONT[character]
            for row in range(7):
                for column in range(5):
                    if bits[5 * row + column] == "1":
                        self.box(x + scale * column, y + scale * row, x + scale * column + scale - 1,
                                 y + scale * row + scale - 1, colour)
            x += 6 * scale

    def png(self, path):
        raw = b"".join(b"\x00" + row.tobytes() for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", WIDTH, HEIGHT, 8, 3, 0, 0, 0)
        palette = b"".join(bytes(colour) for colour in PALETTE)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def plot(case, data, path):
    canvas = Canvas()
    records = data["records"]
    record_turns = data["record_turns"] - case.grow
    first = 0
    last = case_module.GROW + case_module.DAMP2
    low = math.floor(records.min() / 16.0 * 4) / 4 - 0.25
    high = math.ceil(records.max() / 16.0 * 4) / 4 + 0.25

    def x_of(turn):
        return LEFT + (turn - first) / (last - first) * (WIDTH - LEFT - RIGHT)

    def y_of(value):
        return HEIGHT - BOTTOM - (value - low) / (high - low) * (HEIGHT - TOP - BOTTOM)

    canvas.box(x_of(0), TOP, x_of(case_module.GROW), HEIGHT - BOTTOM, 3)
    for turn in range(0, last + 1, 64):
        canvas.line(x_of(turn), HEIGHT - BOTTOM, x_of(turn), HEIGHT - BOTTOM + 4, 1)
        label = str(turn)
        canvas.text(x_of(turn) - 6 * len(label) + 1, HEIGHT - BOTTOM + 8, label)
    value = math.ceil(low * 2) / 2
    while value <= high:
        canvas.line(LEFT - 4, y_of(value), LEFT, y_of(value), 1)
        canvas.line(LEFT + 1, y_of(value), WIDTH - RIGHT, y_of(value), 2)
        label = "%.1f" % value
        canvas.text(LEFT - 8 - 12 * len(label), y_of(value) - 7, label)
        value += 0.5
    canvas.line(LEFT, TOP, LEFT, HEIGHT - BOTTOM, 1)
    canvas.line(LEFT, HEIGHT - BOTTOM, WIDTH - RIGHT, HEIGHT - BOTTOM, 1)
    canvas.text(x_of(case_module.GROW / 2) - 24, 6, "GROW")
    canvas.text(x_of(case_module.GROW + case_module.DAMP2 / 2) - 30, 6, "DAMP2")
    canvas.text(WIDTH - RIGHT - 48, HEIGHT - 18, "TURN")
    canvas.text(4, TOP - 20, "LOG2")

    for entry, row in enumerate(data["rows"]):
        colour = 4 + entry % 8
        for turn, byte in zip(record_turns, records[:, entry]):
            x = x_of(turn)
            y = y_of(byte / 16.0)
            canvas.box(x - 1, y - 1, x + 1, y + 1, colour)

    # mean lines: the lane fit over GROW, the capture fits over the settled parts
    rows = data["rows"]
    a = np.mean([row["a"] for row in rows]) / 1024.0
    b = np.mean([row["b"] for row in rows]) / 2.0 ** 20
    canvas.line(x_of(0), y_of(a), x_of(case_module.GROW), y_of(a + b * case_module.GROW), 1, 3)
    for turns in data["captured"].values():
        values = records[(turns - case.grow) // case_module.EVERY].mean(axis=1) / 16.0
        intercept, slope = least_squares(turns - case.grow, values)
        start = turns[0] - case.grow
        end = turns[-1] - case.grow
        canvas.line(x_of(start), y_of(intercept + slope * start), x_of(end), y_of(intercept + slope * end), 12, 3)
    canvas.png(path)


def commit():
    try:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if dirty else "")


def number(value):
    return "%.3f" % (value * 1e3)


def fill(text):
    """Wraps the prose paragraphs of a document, leaving headings, tables and blocks as they are."""
    blocks = []
    for block in text.split("\n\n"):
        lines = block.split("\n")
        if any(line.startswith((" ", "=", ".")) for line in lines):
            blocks.append(block)
        else:
            blocks.append(textwrap.fill(" ".join(lines), 100, break_on_hyphens=False))
    return "\n\n".join(blocks)


def netlist_paragraph(netlist_logs, reads, target=None, bench=None):
    """The gate-level runs of the same case, each of which must pass and read what the RTL read."""
    if bench is not None and bench[0] > 1:
        counted = ("The whole sign-off run of the configuration %s counts the case in its coverage and mutant "
                   "checks too." % bench[1])
    else:
        counted = ("The case is not among the twelve runs of design.json, the most that the bench check allows, "
                   "so the coverage and mutant checks of the sign-off runs leave it out.")
    if not netlist_logs:
        return ("The case is not among the twelve runs of design.json, the most that the bench check allows, so "
                "the coverage, mutant and gate-level checks of the sign-off runs leave it out, and ``%s`` "
                "runs it on this release's RTL only." % (target or "make grow-damp"))
    for path in netlist_logs:
        netlist_reads = read_log(path)[0]
        if netlist_reads != reads:
            differ = sorted(key for key in set(reads) | set(netlist_reads)
                            if reads.get(key) != netlist_reads.get(key))
            raise Failure("%s read %d AXI words otherwise than the RTL run, first op %d"
                          % (path, len(differ), differ[0]))
    folders = sorted({str(path.parent.parent.resolve().relative_to(ROOT.resolve())) if path.is_absolute()
                      else str(path.parent.parent) for path in netlist_logs})
    return ("%s ``%s`` "
            "also runs it through sign-off's zero-delay gate-level check on the synthesis netlist and the "
            "final netlist of the top with the lanes' netlists, from three random starts and from all ones: "
            "%d runs, each of which passed and read the same %d AXI words as the RTL run, so the table and "
            "the plot hold for them too (logs under %s)."
            % (counted, target or "make grow-damp-netlist", len(netlist_logs), len(reads), ", ".join(folders)))


def write_outputs(case, data, out, log, verdict, walltime, summary, kicks_compared, study, netlist="",
                  netlist_run=False, target=None, bench="with the bench reduced to this case"):
    rows = data["rows"]
    out.mkdir(parents=True, exist_ok=True)
    columns = ["bunch", "lane", "slot", "a", "b", "exact a", "exact b", "b - exact b", "dither std of b",
               "fit growth", "capture growth", "capture damping"]
    lines = [",".join(columns)]
    for row in rows:
        lines.append(",".join([
            str(row["bunch"]), str(row["bunch"] % 4), str(row["bunch"] // 4), str(row["a"]), str(row["b"]),
            "%.1f" % row["exact_a"], "%.1f" % row["exact_b"], "%.1f" % (row["b"] - row["exact_b"]),
            "%.1f" % row["spread_b"], number(row["fit"]), number(row["capture_grow"]), number(row["capture_damp"])]))
    (out / "grow-damp.csv").write_text("\n".join(lines) + "\n")
    plot(case, data, out / "grow-damp.png")

    def mean(key):
        return float(np.mean([row[key] for row in rows]))

    grow_expected, grow_response = expected_rate(GROW_TAPS, case_module.TUNE)
    damp_expected, damp_response = expected_rate(DAMP_TAPS, case_module.TUNE)
    bytes_equal = int((data["records"] == data["model_records"]).sum())
    fit_equal = sum(row["a"] == row["model_a"] and row["b"] == row["model_b"] for row in rows)
    every = case_module.EVERY
    after = "from %d turns after each switch" % SETTLE
    table = [
        ("lane fit, RTL (b read over AXI)", "every turn of GROW (n = 0 to %d)" % (case_module.GROW - 1),
         mean("fit"), None),
        ("exact least squares", "the same log magnitudes m", mean("exact"), None),
        ("capture records, RTL (read over AXI)", "every %dth turn %s" % (every, after),
         mean("capture_grow"), mean("capture_damp")),
        ("exact least squares", "m of every turn %s" % after, mean("settled_grow"), mean("settled_damp")),
        ("exact least squares", "log2 of the magnitude of I and Q in floating point, the same turns",
         mean("true_grow"), mean("true_damp")),
        ("filter response at the mode", "grow set %.4f, damping set %.4f" % (grow_response, damp_response),
         grow_expected, damp_expected),
        ("mode study", "its own run of two modes over 600 turns", study[1], study[0]),
    ]
    table_lines = ["   * - measurement", "     - samples", "     - rate in GROW", "     - rate in DAMP2"]
    for name, samples, growth, damping in table:
        table_lines += ["   * - " + name, "     - " + samples, "     - " + number(growth),
                        "     - " + (number(damping) if damping is not None else "no fit")]

    errors_b = [row["b"] - row["exact_b"] for row in rows]
    sigmas = max(abs(row["b"] - row["exact_b"]) / row["spread_b"] for row in rows)
    fraction = {phase: float(values.mean()) for phase, values in data["fraction"].items()}
    factor = {phase: (1.0 + value) * LN2 for phase, value in fraction.items()}
    span = {phase: values / 256.0 for phase, values in data["span"].items()}
    octaves = {phase: ["one octave", "two octaves", "three octaves"][value - 1] if value <= 3 else "%d octaves" % value for phase, value in data["octaves"].items()}
    deviation = max(abs(mean("true_grow") / grow_expected - 1), abs(mean("true_damp") / damp_expected - 1))
    ratio = mean("settled_grow") / mean("true_grow")
    lane_slots = ", ".join("%d" % bunch for bunch in case_module.BUNCHES)
    duration = "%.1f s" % walltime if walltime is not None else "a time the log does not give"
    text = """==========================
Grow-damp capture and fit
==========================

The bench run ``grow_damp`` uses the block as an operator would. It loads the damping and grow sets
of the mode study, starts one sequence of DAMP1, GROW and DAMP2 with the fit in GROW
(CONTROL.fit_phase = 0) and the capture of the log-magnitude byte of the selected bunches from the
first turn of GROW. After the switch back to damping it reads the fit word of each selected bunch
over AXI, and once STATUS.capture_done is set, all {records} capture records.

Scenario
========

The ADC samples come from the ring of the mode study, driven by the kicks of the lanes.
Coupled-bunch mode {mode} (tune {tune}) of the 1,024 bunches grows by itself at {growth:.1e} per turn
and starts at {amplitude:.0f} ADC LSBs. The kick gain is {gain}. In each turn the case generator samples
every bunch, adds the bench's noise of -1 to 1 LSB, filters each bunch's sample series with the set
that the model's sequencer gives the lanes in that turn, and kicks the beam before the next turn. The
grow set has no response at the mode's tune, so the mode grows in GROW and is damped in the other
phases. All {compared:,} lane kicks that the bench compares equal the kicks that drove the beam.

.. list-table:: Sequence
   :header-rows: 1

   * - item
     - setting
   * - DAMP1, GROW, DAMP2
     - {damp1}, {grow}, {damp2} turns
   * - ROLE_MAP
     - damping set 1, grow set 0
   * - NCO_FREQ
     - tune of mode {mode}
   * - CAPTURE_CONFIG
     - every {every}th turn, {count} bunches, log-magnitude byte
   * - SELECT[0] to SELECT[{last}]
     - bunches {bunches}

Results
=======

Rates are those of the mode amplitude in natural log per turn, times 1e-3, as the mean over the
{count} bunches. The lane fit's b (LSB 2^-20 log2 units per turn) and the capture byte (Q4.4 log2
units) are converted with ln 2. The exact fits are NumPy least squares over the model's samples of
the same bunches, which the RTL reproduces bit for bit: its a and b equal the model's for {fit_equal}
of {count} bunches and its capture bytes for {bytes_equal:,} of {byte_count:,}.

.. list-table:: Growth and damping rates, 1e-3 per turn
   :header-rows: 1

{table}

The lane fit follows the exact least-squares line through its samples. Its b differs from the exact
slope by {b_low:.1f} to {b_high:.1f} LSBs, at most {sigmas:.1f} times the standard deviation that
1,000 random dither sequences give each bunch, and its a by {a_low:.1f} to {a_high:.1f} LSBs of
2^-10. The figures of each bunch are in `grow-damp.csv <grow-damp.csv>`_.

The magnitude of I and Q grows and decays at the rates of the filter response, within
{deviation:.1f}%. The log magnitude m is linear within each octave, so the slope of m is (1 + x) ln 2
times that of the true log2, x being the fraction below the leading one. From {settle} turns after
the switch to GROW on, m of the {count} bunches spans {span_grow:.2f} log2 units in {octaves_grow}, at
x = {x_grow:.2f} on average, where (1 + x) ln 2 is {factor_grow:.2f}, and the rates read from m and from
the capture bytes there are {ratio:.2f} times the true one. In DAMP2 m spans {span_damp:.2f} log2 units in
{octaves_damp} at x = {x_damp:.2f} on average, where the factor is {factor_damp:.2f}. The fit of the whole of GROW
also holds its first turns, in which I and Q still follow the switch from damping with their time
constant of 16 turns.

.. figure:: grow-damp.png

   Capture bytes of the {count} bunches in log2 units against the turn from the start of GROW (shaded),
   with the mean lane fit over GROW (black) and the mean capture fits of GROW and DAMP2 from
   {settle} turns after each switch (grey).

Run
===

The table, the CSV file and the plot were written by ``{target}`` at commit {commit} from the
RTL run of the bench in {log}, made by ``signoff run`` {bench} (bench check {verdict}). The simulation of {cycles:,} cycles took {duration} in Verilator. The run ends with
these lines.

.. code-block:: text

{summary}

Not checked
===========

{netlist} The mode study's second mode is not excited, and the grow set's damping of other modes
is not measured.
""".format(netlist=netlist,
        target=target or ("make grow-damp-netlist" if netlist_run else "make grow-damp"),
        records=model.RECORDS, mode=case_module.MODE, tune=case_module.TUNE, growth=mode_study.NATURAL_GROWTH,
        amplitude=case_module.AMPLITUDE, gain=mode_study.KICK_GAIN, compared=kicks_compared,
        damp1=case_module.DAMP1, grow=case_module.GROW, damp2=case_module.DAMP2, every=every,
        count=len(case_module.BUNCHES), last=len(case_module.BUNCHES) - 1, bunches=lane_slots,
        fit_equal=fit_equal, bytes_equal=bytes_equal, byte_count=data["records"].size, table="\n".join(table_lines),
        b_low=min(errors_b), b_high=max(errors_b), sigmas=sigmas,
        a_low=min(row["a"] - row["exact_a"] for row in rows), a_high=max(row["a"] - row["exact_a"] for row in rows),
        deviation=100 * deviation, ratio=ratio, span_grow=span["grow"], span_damp=span["damp"],
        octaves_grow=octaves["grow"], octaves_damp=octaves["damp"],
        x_grow=fraction["grow"], factor_grow=factor["grow"], x_damp=fraction["damp"], factor_damp=factor["damp"],
        settle=SETTLE, commit=commit(), log=log, verdict=verdict, bench=bench, cycles=case.cycles, duration=duration,
        summary="\n".join("   " + line for line in summary))
    (out / "grow-damp.rst").write_text(fill(text))


def bench_verdict(run):
    if not run.is_file():
        raise Failure("no signoff report %s" % run)
    verdict = json.loads(run.read_text())["checks"]["bench"]["status"].upper()
    if verdict != "PASS":
        raise Failure("the bench check of %s is %s" % (run, verdict))
    return verdict


def bench_runs(run):
    """The number of runs in the bench of a sign-off run and its configuration's name; the bench must
    run the grow-damp case once."""
    report = json.loads(run.read_text())
    runs = [item["name"][len("run/"):] for item in report["checks"]["bench"]["items"]
            if item["name"].startswith("run/")]
    cases = [name for name in runs if name == "test=grow_damp" or name.startswith("test=grow_damp,")]
    if len(cases) != 1:
        raise Failure("the bench of %s has %d grow-damp runs, not one" % (run, len(cases)))
    return len(runs), report["name"]


def bench_phrase(run):
    """How the case stood in the bench of a sign-off run, from its report."""
    if run is None:
        return "with a bench that no sign-off report was given for"
    count, name = bench_runs(run)
    if count == 1:
        return "with the bench reduced to this case"
    return "with this case as one of the %d runs of the bench of the configuration %s" % (count, name)


def goal_status(run):
    """Status of the goal on the bench's growth-rate figure, where the run judged its goals."""
    if run is None:
        return "was not judged"
    goals = json.loads(run.read_text())["checks"].get("goals")
    items = [item for item in goals["items"] if item["name"].startswith("bench_growth_rate_error_pct")] if goals else []
    if not items:
        return "was not judged"
    return "passed" if all(item["status"] == "pass" for item in items) else "failed"


def bench_figure(log):
    figures = [match.group(1) for match in map(FIGURE_LINE.match, log.read_text().splitlines()) if match]
    return float(figures[-1]) if figures else None


def relative(path):
    return path.resolve().relative_to(ROOT.resolve()) if path.is_absolute() else path


def percent(value, exact):
    return 100.0 * (value / exact - 1.0)


def eco_figures(release, eco):
    """Each fit against the exact fit of the floating-point log2 on its own turns."""
    for old, new in zip(release, eco):
        for key in ("true_fit", "true_capture_grow", "true_capture_damp"):
            if old["bunch"] != new["bunch"] or not math.isclose(old[key], new[key], rel_tol=1e-9):
                raise Failure("the exact fits differ between the release 1.1 and the ECO runs (bunch %d, %s), "
                              "so the two runs do not hold the same case" % (new["bunch"], key))

    def mean(rows, key):
        return float(np.mean([row[key] for row in rows]))

    figures = {}
    for name, rows in (("release", release), ("eco", eco)):
        lane = [percent(row["fit"], row["true_fit"]) for row in rows]
        worst = max(range(len(rows)), key=lambda index: abs(lane[index]))
        figures[name] = {
            "lane": lane, "worst": lane[worst], "worst_bunch": rows[worst]["bunch"],
            "lane_mean": percent(mean(rows, "fit"), mean(rows, "true_fit")),
            "capture_grow": percent(mean(rows, "capture_grow"), mean(rows, "true_capture_grow")),
            "capture_damp": percent(mean(rows, "capture_damp"), mean(rows, "true_capture_damp")),
            "capture_grow_bunches": [percent(row["capture_grow"], row["true_capture_grow"]) for row in rows],
            "capture_damp_bunches": [percent(row["capture_damp"], row["true_capture_damp"]) for row in rows],
        }
    return figures


def eco_misses(figures):
    eco = figures["eco"]
    misses = []
    if abs(eco["worst"]) > ECO_LIMIT_PCT:
        misses.append("the lane fit of GROW of bunch %d is %+.2f%% from the exact fit" % (eco["worst_bunch"], eco["worst"]))
    for key, name in (("capture_grow", "GROW"), ("capture_damp", "DAMP2")):
        if abs(eco[key]) > ECO_LIMIT_PCT:
            misses.append("the mean capture fit of %s is %+.2f%% from the exact fit" % (name, eco[key]))
    return misses


def eco_section(case, release, eco, figures, misses, runs):
    every = case_module.EVERY
    after = "every %dth turn from %d turns after the switch" % (every, SETTLE)
    table = ["   * - fit", "     - turns", "     - exact", "     - release 1.1", "     - error", "     - ECO",
             "     - error"]
    for name, turns, key, exact, errors in (
            ("lane fit of GROW", "every turn of GROW", "fit", "true_fit", "lane_mean"),
            ("capture fit of GROW", after, "capture_grow", "true_capture_grow", "capture_grow"),
            ("capture fit of DAMP2", after, "capture_damp", "true_capture_damp", "capture_damp")):
        table += ["   * - " + name, "     - " + turns,
                  "     - " + number(np.mean([row[exact] for row in eco])),
                  "     - " + number(np.mean([row[key] for row in release])),
                  "     - %+.2f%%" % figures["release"][errors],
                  "     - " + number(np.mean([row[key] for row in eco])),
                  "     - %+.2f%%" % figures["eco"][errors]]
    bunches = ["   * - bunch", "     - exact b", "     - release 1.1 b", "     - error", "     - ECO b",
               "     - error"]
    for index, (old, new) in enumerate(zip(release, eco)):
        bunches += ["   * - %d" % new["bunch"], "     - %.1f" % (new["true_fit"] / LN2 * 2 ** 20),
                    "     - %d" % old["b"], "     - %+.2f%%" % figures["release"]["lane"][index],
                    "     - %d" % new["b"], "     - %+.2f%%" % figures["eco"]["lane"][index]]
    spread = {key: (min(figures["eco"][key + "_bunches"]), max(figures["eco"][key + "_bunches"]))
              for key in ("capture_grow", "capture_damp")}
    outcome = ("The ECO meets all three limits." if not misses
               else "The ECO misses the limit: %s." % "; ".join(misses))
    fit_equal = sum(row["a"] == row["model_a"] and row["b"] == row["model_b"] for row in eco)
    text = """Log-magnitude ECO
=================

The ECO corrects the log magnitude m within each octave (specification, Log magnitude). The bench
runs this case on the patched RTL with the vectors of the patched model, and on the RTL of release
1.1 with the vectors of its own model. Both runs use the patched bench, which compares the lane fit's
b of every selected bunch with the exact least-squares slope of the floating-point log2 of the
magnitude of I and Q over the same turns, written by the case generator, and prints the error of the
worst bunch as ``FIGURE growth_rate_error_pct``. The ECO leaves I and Q as they were, and the exact
fits of both runs are equal.

Each fit must lie within {limit:.0f}% of the exact fit on its own turns: the lane fit of GROW for every
bunch, as the sign-off goal on the bench figure holds it, and the capture fits of GROW and DAMP2 as
the mean over the {count} bunches. A capture byte has a step of 1/16 log2 units, so the capture fit of
one bunch also depends on where its turns cross the steps. On the ECO these fits lie {grow_low:+.2f}% to
{grow_high:+.2f}% (GROW) and {damp_low:+.2f}% to {damp_high:+.2f}% (DAMP2) from the exact fits.

.. list-table:: Rates against the exact fits, 1e-3 per turn (means over the {count} bunches)
   :header-rows: 1

{table}

.. list-table:: Lane fit of each bunch over GROW, b in LSBs of 2^-20 log2 units per turn
   :header-rows: 1

{bunches}

{outcome} The bench figure is {release_figure} on release 1.1 (bunch {release_bunch}) and
{eco_figure} on the ECO (bunch {eco_bunch}). The sign-off goal of -2.0 to 2.0 on it {release_goal} in
the release 1.1 run and {eco_goal} in the ECO run. The ECO RTL reproduces the patched model bit for bit:
its a and b equal the model's for {fit_equal} of {count} bunches and its capture bytes for {bytes_equal:,} of
{byte_count:,}.

The release 1.1 figures of this section and of the sections above come from the run in
{release_log} (bench check {release_verdict}), the ECO figures from the run in {eco_log} (bench check
{eco_verdict}). Both were made by ``{target}`` with ``signoff run``, release 1.1 {release_bench} and the
ECO {eco_bench}. The exact fits are computed from the patched model's I and Q. {netlist}
""".format(limit=ECO_LIMIT_PCT, count=len(eco), grow_low=spread["capture_grow"][0],
           grow_high=spread["capture_grow"][1], damp_low=spread["capture_damp"][0],
           damp_high=spread["capture_damp"][1], table="\n".join(table), bunches="\n".join(bunches),
           outcome=outcome, release_figure=runs["release_figure"], release_bunch=figures["release"]["worst_bunch"],
           eco_figure=runs["eco_figure"], eco_bunch=figures["eco"]["worst_bunch"],
           release_goal=runs["release_goal"], eco_goal=runs["eco_goal"], fit_equal=fit_equal,
           bytes_equal=runs["bytes_equal"], byte_count=runs["byte_count"], release_log=runs["release_log"],
           release_verdict=runs["release_verdict"], eco_log=runs["eco_log"], eco_verdict=runs["eco_verdict"],
           target=runs["target"], netlist=runs["netlist"], release_bench=runs["release_bench"],
           eco_bench=runs["eco_bench"])
    return fill(text)


def release_measurement(arguments):
    """The release 1.1 run, measured with the project's own model and case generator in a process of
    its own, which also writes the release 1.1 document, table and plot."""
    with tempfile.TemporaryDirectory() as folder:
        rows = pathlib.Path(folder) / "rows.json"
        command = [sys.executable, str(pathlib.Path(__file__).resolve()), "--log", str(arguments.release_log),
                   "--cases", str(arguments.release_cases), "--out", str(arguments.out), "--rows", str(rows)]
        if arguments.release_run is not None:
            command += ["--run", str(arguments.release_run)]
        if arguments.target is not None:
            command += ["--target", arguments.target]
        done = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        if done.returncode != 0:
            raise Failure("release 1.1 run: %s%s" % (done.stdout.strip().replace("GROW DAMP FAIL: ", ""),
                                                      done.stderr.strip()[-400:]))
        return json.loads(rows.read_text())


def write_rows(path, rows):
    def plain(value):
        return value.item() if isinstance(value, np.generic) else value

    path.write_text(json.dumps([{key: plain(value) for key, value in row.items()} for row in rows]))


def eco_report(arguments):
    """The ECO run beside the release 1.1 run of the same case, checked against the exact fits."""
    arguments.target = arguments.target or "make eco-grow-damp"
    reads = read_log(arguments.log)[0]
    eco_verdict = bench_verdict(arguments.run) if arguments.run is not None else "not given"
    release_verdict = bench_verdict(arguments.release_run) if arguments.release_run is not None else "not given"
    case = case_module.build()
    result = model.simulate(case.stimulus, case.operations)
    check_case_files(case, arguments.cases / case.name)
    rates = arguments.cases / case.name / case_module.RATE_FILE
    if not rates.is_file() or rates.read_text().splitlines() != case_module.rate_lines(case, result):
        raise Failure("%s is not the case generator's present output" % rates)
    beam_check(case, result)
    data = measure(case, result, reads)
    bench = bench_runs(arguments.run) if arguments.run is not None else None
    netlist = netlist_paragraph(arguments.netlist_log, reads, arguments.target, bench) if arguments.netlist_log else ""
    release = release_measurement(arguments)
    figures = eco_figures(release, data["rows"])

    # the bench's own figure must be the one computed here
    for name, log in (("release", arguments.release_log), ("eco", arguments.log)):
        figure = bench_figure(log)
        if figure is None:
            raise Failure("%s prints no FIGURE growth_rate_error_pct" % log)
        if abs(figure - figures[name]["worst"]) > 0.006:
            raise Failure("%s prints growth_rate_error_pct %.2f, the exact fits give %.2f"
                          % (log, figure, figures[name]["worst"]))

    misses = eco_misses(figures)
    runs = {
        "release_figure": "%+.2f%%" % figures["release"]["worst"], "eco_figure": "%+.2f%%" % figures["eco"]["worst"],
        "release_goal": goal_status(arguments.release_run), "eco_goal": goal_status(arguments.run),
        "bytes_equal": int((data["records"] == data["model_records"]).sum()), "byte_count": data["records"].size,
        "release_log": relative(arguments.release_log), "eco_log": relative(arguments.log),
        "release_verdict": release_verdict, "eco_verdict": eco_verdict,
        "target": arguments.target, "netlist": netlist,
        "release_bench": bench_phrase(arguments.release_run), "eco_bench": bench_phrase(arguments.run),
    }
    document = arguments.out / "grow-damp.rst"
    text = document.read_text()
    heading = "\nRun\n===\n"
    if heading not in text:
        raise Failure("%s has no Run section" % document)
    section = eco_section(case, release, data["rows"], figures, misses, runs)
    document.write_text(text.replace(heading, "\n" + section + "\n" + heading, 1))
    if misses:
        raise Failure("ECO: %s" % "; ".join(misses))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, type=pathlib.Path)
    parser.add_argument("--run", type=pathlib.Path, help="report.json of the signoff run")
    parser.add_argument("--cases", default=ROOT / "build" / "cases", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--netlist-log", nargs="*", default=[], type=pathlib.Path,
                        help="gate-level runs of the same case, which must read what the RTL read")
    parser.add_argument("--copy", type=pathlib.Path,
                        help="patched copy whose model and case generator made the run in --log")
    parser.add_argument("--release-log", type=pathlib.Path,
                        help="release 1.1 run of the same case, set beside the ECO run in --log")
    parser.add_argument("--release-run", type=pathlib.Path, help="report.json of the release 1.1 run")
    parser.add_argument("--release-cases", default=ROOT / "build" / "cases", type=pathlib.Path)
    parser.add_argument("--target", help="make target named in the document")
    parser.add_argument("--rows", type=pathlib.Path, help="also writes the measurement of each bunch here")
    arguments = parser.parse_args()

    try:
        if arguments.release_log is not None:
            eco_report(arguments)
        else:
            reads, walltime, summary = read_log(arguments.log)
            verdict = bench_verdict(arguments.run) if arguments.run is not None else "not given"
            case = case_module.build()
            result = model.simulate(case.stimulus, case.operations)
            check_case_files(case, arguments.cases / case.name)
            kicks_compared = beam_check(case, result)
            data = measure(case, result, reads)
            study = [mode_study.growth_rates(mode_study.run(np.array(taps)))[1] for taps in (DAMP_TAPS, GROW_TAPS)]
            bench = bench_runs(arguments.run) if arguments.run is not None else None
            netlist = netlist_paragraph(arguments.netlist_log, reads, arguments.target, bench)
            write_outputs(case, data, arguments.out, relative(arguments.log), verdict, walltime, summary,
                          kicks_compared, study, netlist, bool(arguments.netlist_log), arguments.target,
                          bench_phrase(arguments.run))
            if arguments.rows is not None:
                write_rows(arguments.rows, data["rows"])
    except Failure as failure:
        print("GROW DAMP FAIL: %s" % failure)
        return 1
    print("GROW DAMP: wrote %s" % ", ".join(str(arguments.out / name)
                                            for name in ("grow-damp.rst", "grow-damp.csv", "grow-damp.png")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
