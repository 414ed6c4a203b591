#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import results
from flat_timing import HERE, session_env, check_design


def read_arrivals(path):
    if not path.is_file():
        raise results.Unmeasured(f"no arrival table {path}")
    arrivals = {}
    unclocked = []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[2] == "unclocked":
            unclocked.append(words[1])
            continue
        if len(words) != 4:
            raise results.Unmeasured(f"cannot read '{line}' in {path}")
        kind, pin, early, late = words
        arrivals.setdefault(kind, []).append((float(late), float(early), pin))
    if unclocked:
        raise results.Unmeasured(f"{len(unclocked)} clock pins see no clock, first {unclocked[0]}")
    if "register" not in arrivals:
        raise results.Unmeasured(f"no register in {path}")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--spef", action="append", help="ROLE=FILE, the top's own extraction")
    parser.add_argument("--no-top-parasitics", action="store_true")
    parser.add_argument("--block", help="master of the hardened block")
    parser.add_argument("--blocks", type=int, default=4)
    parser.add_argument("--block-spef", action="append", help="ROLE=FILE, the block's extraction")
    parser.add_argument("--macro", nargs="+", default=results.MACROS)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(results.CORNERS))
    parser.add_argument("--insertion-limit", type=float, default=5.1)
    parser.add_argument("--tap-limit", type=float, default=100.0, help="ps")
    parser.add_argument("--skew-limit", type=float, default=0.8)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--note", default="")
    arguments = parser.parse_args()
    arguments.modes = ["func"]

    header = (f"{arguments.top} flat in func, rising clk arrivals from the clk port without the OCV derate; "
              "insertion delay judged at the slow corner")
    if arguments.block:
        header += f"; a tap is the first cell on the clock pin of each {arguments.block}"
    if arguments.no_top_parasitics:
        header += f"; no parasitics for {arguments.top}"
    if arguments.note:
        header += f"; {arguments.note}"
    figures = results.Figures("clock", arguments.csv, header)

    def body():
        jobs = []
        for role in arguments.corners:
            work = arguments.work / results.corner_name(role)
            work.mkdir(parents=True, exist_ok=True)
            env = session_env(arguments, role, "func", work)
            command = ["sta", "-no_splash", "-exit", HERE / "clock_arrivals.tcl"]
            jobs.append((role, work, results.start(command, work / "sta.log", env)))
        for role, work, job in jobs:
            text = results.finish(job)
            log = work / "sta.log"
            check_design(text, log, arguments)
            table = work / "arrivals.txt"
            arrivals = read_arrivals(table)

            # insertion delay over registers and SRAM clock pins
            sinks = arrivals["register"] + arrivals.get("macro", [])
            latest = max(sinks)
            name = f"clock_insertion_delay_{role}_ns"
            if role == "slow":
                figures.check(name, latest[0], arguments.insertion_limit, f"{table}: {latest[2]}")
            else:
                figures.note(name, latest[0], f"{table}: {latest[2]}")

            # lane clock pins
            if arguments.block:
                taps = {kind[4:]: max(pins) for kind, pins in arrivals.items() if kind.startswith("tap_")}
                if len(taps) != arguments.blocks:
                    raise results.Unmeasured(f"{len(taps)} tap arrivals in {table}, not {arguments.blocks}")
                for path, (late, early, pin) in sorted(taps.items()):
                    figures.note(f"tap_arrival_{path}_{role}_ns", late, f"{table}: {pin}")
                values = [late for late, early, pin in taps.values()]
                spread = (max(values) - min(values)) * 1000
                figures.check(f"tap_arrival_spread_{role}_ps", spread, arguments.tap_limit, str(table))

            # registers of every level
            registers = arrivals["register"]
            latest = max(registers)
            earliest = min(registers)
            figures.check(f"flat_clock_skew_{role}_ns", latest[0] - earliest[0], arguments.skew_limit,
                          f"{table}: {earliest[2]} to {latest[2]}")

            # launch against capture on timed paths, as the timer reports it
            for check in ("setup", "hold"):
                values = [float(value) for value in re.findall(rf"^\s*(-?\d+\.\d+) {check} skew$", text, re.M)]
                if not values:
                    raise results.Unmeasured(f"no {check} skew in {log}")
                figures.note(f"path_clock_skew_{check}_{role}_ns", max(values, key=abs), str(log))

    results.measure(figures, body)


if __name__ == "__main__":
    main()
