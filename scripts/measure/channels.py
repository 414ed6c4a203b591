#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import results

HERE = Path(__file__).resolve().parent


def read_macros(database, work):
    results.require(database)
    work.mkdir(parents=True, exist_ok=True)
    log = work / f"{Path(database).stem}_macros.log"
    text = results.run(["openroad", "-exit", "-no_init", "-threads", "4", HERE / "placement.tcl"], log,
                       {"MEASURE_DATABASE": str(Path(database).resolve())})
    macros = []
    for name, master, *box in re.findall(r"^macro (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        macros.append((name, master, tuple(float(value) for value in box)))
    if len(macros) < 2:
        raise results.Unmeasured(f"fewer than two blocks and macros in {log}")
    return macros, log


def overlaps(box, strip):
    return box[0] < strip[2] and strip[0] < box[2] and box[1] < strip[3] and strip[1] < box[3]


def inside(strip, region):
    return region[0] <= strip[0] and region[1] <= strip[1] and strip[2] <= region[2] and strip[3] <= region[3]


# the open strip between two facing outlines, with the side the two face across
def facing(a, b):
    if a[2] <= b[0] and min(a[3], b[3]) > max(a[1], b[1]):
        return (a[2], max(a[1], b[1]), b[0], min(a[3], b[3])), "x"
    if a[3] <= b[1] and min(a[2], b[2]) > max(a[0], b[0]):
        return (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]), "y"
    return None, None


def label(name):
    return re.sub(r"\W+", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's database")
    parser.add_argument("--block", default="bbfb_lane", help="master of the hardened block")
    parser.add_argument("--limit", type=float, default=40.0, help="um")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--note", default="")
    arguments = parser.parse_args()

    header = ("a plain channel is the open strip between two facing blocks or macros that no third one cuts into, "
              f"outside the band between the north and south rows of {arguments.block}, which holds the top's logic")
    if arguments.note:
        header += f"; {arguments.note}"
    figures = results.Figures("channel_width", arguments.csv, header)

    def body():
        macros, log = read_macros(arguments.top, arguments.work)
        blocks = [macro for macro in macros if macro[1] == arguments.block]

        # the band: between blocks that face each other north to south, across the whole row
        rows = {}
        for a in blocks:
            for b in blocks:
                region, side = facing(a[2], b[2])
                if side == "y":
                    span = rows.setdefault((region[1], region[3]), [region[0], region[2]])
                    span[0] = min(span[0], region[0])
                    span[1] = max(span[1], region[2])
        bands = [(x0, y0, x1, y1) for (y0, y1), (x0, x1) in rows.items()]
        for band in bands:
            figures.note("band_height_um", band[3] - band[1], f"{log}: y {band[1]:.2f} to {band[3]:.2f}")

        between_blocks = 0
        for first in macros:
            for second in macros:
                strip, side = facing(first[2], second[2])
                if strip is None or strip[0] == strip[2] or strip[1] == strip[3]:
                    continue
                if any(overlaps(third[2], strip) for third in macros if third not in (first, second)):
                    continue
                if any(inside(strip, band) for band in bands):
                    continue
                width = strip[2] - strip[0] if side == "x" else strip[3] - strip[1]
                if first[1] == arguments.block and second[1] == arguments.block:
                    between_blocks += 1
                source = f"{log}: x {strip[0]:.2f} to {strip[2]:.2f}, y {strip[1]:.2f} to {strip[3]:.2f}"
                figures.check(f"channel_{label(first[0])}_{label(second[0])}_um", width, arguments.limit, source)
        if between_blocks == 0:
            raise results.Unmeasured(f"no plain channel between two {arguments.block} found in {log}")

    results.measure(figures, body)


if __name__ == "__main__":
    main()
