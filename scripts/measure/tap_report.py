#!/usr/bin/env python3
import argparse
from pathlib import Path
from statistics import mean

import htree_wiring
import results
from clock import read_arrivals
from flat_timing import HERE, session_env, check_design


def spread(values):
    return min(values), mean(values), max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--spef", action="append", help="ROLE=FILE, the top's own extraction")
    parser.add_argument("--no-top-parasitics", action="store_true")
    parser.add_argument("--block", required=True, help="master of the hardened block")
    parser.add_argument("--blocks", type=int, default=4)
    parser.add_argument("--block-spef", action="append", help="ROLE=FILE, the block's extraction")
    parser.add_argument("--macro", nargs="+", default=results.MACROS)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(results.CORNERS))
    parser.add_argument("--insertion-limit", type=float, default=5.1)
    parser.add_argument("--tap-limit", type=float, default=100.0, help="ps")
    parser.add_argument("--database", type=Path, help="the routed top, whose H-tree wiring is measured too")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--note", default="")
    arguments = parser.parse_args()
    arguments.modes = ["func"]

    header = (f"{arguments.top} flat in func, late rising clk arrivals from the clk port without the OCV derate; "
              f"a tap is the first cell on the clock pin of each {arguments.block}")
    if arguments.no_top_parasitics:
        header += f"; no parasitics for {arguments.top}"
    if arguments.database:
        header += f"; H-tree wiring from {arguments.database}"
    if arguments.note:
        header += f"; {arguments.note}"
    figures = results.Figures("tap_arrival", arguments.csv, header)
    lines = [f"H-tree tap arrivals: {header}", ""]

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
            corner = results.corner_name(role)
            lines.append(f"corner {corner} ({table})")

            # taps
            taps = {kind[4:]: max(pins) for kind, pins in arrivals.items() if kind.startswith("tap_")}
            if len(taps) != arguments.blocks:
                raise results.Unmeasured(f"{len(taps)} tap arrivals in {table}, not {arguments.blocks}")
            lines.append(f"  {'tap':<20} {'pin':<48} {'arrival ns':>10}")
            for path, (late, early, pin) in sorted(taps.items()):
                lines.append(f"  {path:<20} {pin:<48} {late:>10.4f}")
                figures.note(f"tap_arrival_{path}_{role}_ns", late, f"{table}: {pin}")
            tap_times = [late for late, early, pin in taps.values()]
            tap_spread = (max(tap_times) - min(tap_times)) * 1000
            lines.append(f"  tap spread {tap_spread:.1f} ps")
            figures.check(f"tap_arrival_spread_{role}_ps", tap_spread, arguments.tap_limit, str(table))

            # insertion and skew by branch: each lane's registers and the top's own
            branches = {path: [] for path in sorted(taps)}
            branches[arguments.top] = []
            for late, early, pin in arrivals["register"]:
                owner = next((path for path in taps if pin.startswith(path + "/")), arguments.top)
                branches[owner].append((late, pin))
            sinks = arrivals["register"] + arrivals.get("macro", [])
            rows = [("taps", tap_times, len(tap_times)),
                    ("registers", [late for late, early, pin in arrivals["register"]], len(arrivals["register"]))]
            rows += [(f"registers {path}", [late for late, pin in pins], len(pins)) for path, pins in branches.items()]
            lines.append(f"  {'insertion':<36} {'count':>6} {'min ns':>8} {'mean ns':>8} {'max ns':>8} {'skew ns':>8}")
            for name, values, count in rows:
                if not values:
                    raise results.Unmeasured(f"no {name} in {table}")
                low, average, high = spread(values)
                lines.append(f"  {name:<36} {count:>6} {low:>8.4f} {average:>8.4f} {high:>8.4f} {high - low:>8.4f}")
            for side, value in zip(("min", "mean", "max"), spread(tap_times)):
                figures.note(f"tap_insertion_{side}_{role}_ns", value, str(table))
            for side, value in zip(("min", "mean", "max"), spread([late for late, early, pin in arrivals["register"]])):
                figures.note(f"register_insertion_{side}_{role}_ns", value, str(table))
            latest = max(sinks)
            name = f"clock_insertion_delay_{role}_ns"
            if role == "slow":
                figures.check(name, latest[0], arguments.insertion_limit, f"{table}: {latest[2]}")
            else:
                figures.note(name, latest[0], f"{table}: {latest[2]}")
            for path, pins in branches.items():
                earliest, latest = min(pins), max(pins)
                figures.note(f"branch_skew_{path}_{role}_ns", latest[0] - earliest[0],
                             f"{table}: {earliest[1]} to {latest[1]}")
            lines.append("")

        if arguments.database:
            htree_wiring.measure(figures, lines, arguments.database, arguments.work / "htree_wiring")

    def measured():
        try:
            body()
        except results.Unmeasured as error:
            lines.append(f"not measured: {error}")
            raise
        finally:
            arguments.report.parent.mkdir(parents=True, exist_ok=True)
            verdicts = [f"{row[0]:<44} {row[1]:>12}  {row[2]:<16} {row[3]}" for row in figures.rows]
            arguments.report.write_text("\n".join(lines + verdicts) + "\n")

    results.measure(figures, measured)


if __name__ == "__main__":
    main()
