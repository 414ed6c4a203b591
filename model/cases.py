import argparse
import importlib.util
import pathlib
import sys
import time

import numpy as np

import bbfb_model as model
from scenario import PROBE_EARLY, PROBE_SETTLED, PROBE_START

ROOT = pathlib.Path(__file__).resolve().parent.parent
KINDS = {"write": 1, "read": 2}


def load(path):
    specification = importlib.util.spec_from_file_location("case_" + path.stem, path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module.build()


def check_spacing(case):
    operations = sorted(case.operations, key=lambda operation: operation.cycle)
    for previous, current in zip(operations, operations[1:]):
        if current.cycle < previous.cycle + previous.duration:
            raise ValueError("%s: operation at %d starts before the one at %d ends (%d cycles)"
                             % (case.name, current.cycle, previous.cycle, previous.duration))
    if operations and operations[-1].cycle + operations[-1].duration + 64 > case.cycles:
        raise ValueError("%s: last operation ends after the run" % case.name)


def check_tracker(case, result):
    # the frequency probes measure the phase error that the model steps with
    if not case.tracker_tolerance:
        return
    errors = dict(result.tracker_errors)
    probes = sorted((operation for operation in case.operations if operation.probe),
                    key=lambda operation: operation.cycle)
    early = 0
    for first, second in zip(probes, probes[1:]):
        if second.probe == PROBE_START:
            continue
        steps = [error for time, error in errors.items() if first.cycle < time < second.cycle]
        if len(steps) != 1:
            raise ValueError("%s: %d tracker steps between probes at %d and %d"
                             % (case.name, len(steps), first.cycle, second.cycle))
        if second.probe == PROBE_SETTLED and abs(steps[0]) > case.tracker_tolerance:
            raise ValueError("%s: phase error %d at cycle %d over the tolerance %d"
                             % (case.name, steps[0], second.cycle, case.tracker_tolerance))
        if second.probe == PROBE_EARLY:
            early = max(early, abs(steps[0]))
    if early <= case.tracker_tolerance:
        raise ValueError("%s: no early phase error above the tolerance" % case.name)


def stim_lines(stimulus):
    word = np.zeros(stimulus.cycles, np.int64)
    for lane in range(4):
        word |= (stimulus.adc[:, lane] & 0xFF) << (8 * lane)
    word |= stimulus.reset_n.astype(np.int64) << 39
    word |= stimulus.axi_reset_n.astype(np.int64) << 38
    word |= stimulus.marker.astype(np.int64) << 37
    word |= stimulus.aclken.astype(np.int64) << 36
    return ["%010x" % value for value in word.tolist()]


def kick_lines(result):
    data = np.zeros(result.cycles, np.uint64)
    for lane in range(4):
        data |= (result.kick[:, lane] & 0xFFFF).astype(np.uint64) << np.uint64(16 * lane)
    flags = (result.compare.astype(np.int64) << 3) | (result.marker_compare.astype(np.int64) << 2)
    flags |= result.kick_marker.astype(np.int64)
    data = np.where(result.compare, data, np.uint64(0))
    flags = np.where(result.compare | result.marker_compare, flags, 0)
    return ["%x%016x" % pair for pair in zip(flags.tolist(), data.tolist())]


def operation_lines(operations):
    lines = []
    for operation in sorted(operations, key=lambda operation: operation.cycle):
        value = operation.cycle << 128
        value |= KINDS[operation.kind] << 124
        value |= operation.response << 120
        value |= (operation.address & 0xFFFF) << 104
        value |= (operation.expected & model.MASK32) << 72
        value |= (operation.alternative & model.MASK32) << 40
        value |= (operation.mask & model.MASK32) << 8
        value |= int(operation.alternative_valid) | (int(operation.partial) << 1)
        value |= operation.probe << 2
        if operation.partial:
            value |= operation.strobe << 4
        lines.append("%040x" % value)
    lines.append("%040x" % (15 << 124))
    return lines


def write(folder, lines):
    folder.write_text("\n".join(lines) + "\n")


def generate(path, out):
    start = time.time()
    case = load(path)
    result = model.simulate(case.stimulus, case.operations)
    check_spacing(case)
    check_tracker(case, result)
    folder = out / case.name
    folder.mkdir(parents=True, exist_ok=True)
    write(folder / "stim.hex", stim_lines(case.stimulus))
    write(folder / "kick.hex", kick_lines(result))
    write(folder / "ops.hex", operation_lines(case.operations))
    write(folder / "meta.hex", ["%x" % case.cycles, "%x" % case.figure, "%x" % case.tracker_tolerance,
                                "%x" % case.tracker_ki_shift])
    compared = int(result.compare.sum())
    print("%-12s %7d cycles %5d ops %7d kicks compared %6.1f s"
          % (case.name, case.cycles, len(case.operations), compared, time.time() - start))
    return case, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/cases")
    parser.add_argument("--only")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    total = 0
    for path in sorted((ROOT / "tests" / "cases").glob("*.py")):
        if arguments.only and path.stem != arguments.only:
            continue
        # other test inputs share the folder; a scenario defines build()
        if "\ndef build(" not in path.read_text():
            continue
        case, _ = generate(path, out)
        total += case.cycles
    print("total %d cycles" % total)


if __name__ == "__main__":
    sys.exit(main())
