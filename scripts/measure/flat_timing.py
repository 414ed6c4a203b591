#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import results

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent


def corner_files(pairs, option):
    files = {}
    for pair in pairs or []:
        role, _, path = pair.partition("=")
        if role not in results.CORNERS or not path:
            raise results.Unmeasured(f"{option} wants ROLE=FILE with ROLE slow or fast, not {pair}")
        files[role] = path
    return files


def session_env(arguments, role, mode, work):
    libraries, macro_views = results.liberty(role, arguments.macro)
    results.require(*libraries, *arguments.netlist, *arguments.sdc)
    top_spef = corner_files(arguments.spef, "--spef").get(role, "")
    block_spef = corner_files(arguments.block_spef, "--block-spef").get(role, "")
    if not top_spef and not arguments.no_top_parasitics:
        raise results.Unmeasured(f"no parasitics for {arguments.top} at the {role} corner")
    if arguments.block and not block_spef:
        raise results.Unmeasured(f"no parasitics for {arguments.block} at the {role} corner")
    results.require(*[path for path in (top_spef, block_spef) if path])
    return {
        "MEASURE_LIBERTY": " ".join(str(path) for path in libraries),
        "MEASURE_MACRO_LIBERTY": " ".join(str(path) for path in macro_views),
        "MEASURE_NETLISTS": " ".join(str(Path(path).resolve()) for path in arguments.netlist),
        "MEASURE_TOP": arguments.top,
        "MEASURE_SPEF": str(Path(top_spef).resolve()) if top_spef else "",
        "MEASURE_BLOCK": arguments.block or "",
        "MEASURE_BLOCK_SPEF": str(Path(block_spef).resolve()) if block_spef else "",
        "MEASURE_SDC": " ".join(arguments.sdc),
        "MEASURE_ROOT": str(ROOT),
        "MEASURE_MODE": mode,
        "MEASURE_CORNER": results.corner_name(role),
        "MEASURE_REPORTS": str(work.resolve()),
    }


def check_design(text, log, arguments):
    found = re.search(r"^blocks: (\d+)", text, re.M)
    if not found:
        raise results.Unmeasured(f"no block count in {log}")
    if arguments.block and int(found.group(1)) != arguments.blocks:
        raise results.Unmeasured(f"{found.group(1)} instances of {arguments.block}, not {arguments.blocks}")
    missing = re.findall(r"^Warning \d+: (\S+\.spef) line \d+, .* not found", text, re.M)
    if missing:
        raise results.Unmeasured(f"{len(missing)} names in {missing[0]} are not in the netlist, see {log}")


def worst_path(report, worst):
    if not report.is_file():
        raise results.Unmeasured(f"no path report {report}")
    paths = []
    for block in report.read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            raise results.Unmeasured(f"cannot read a path in {report}")
        paths.append((float(slack.group(1)), start, end.group(1)))
    if not paths:
        raise results.Unmeasured(f"no path in {report}")
    path = min(paths)
    if abs(path[0] - worst) > 0.0002:
        raise results.Unmeasured(f"worst path in {report} has slack {path[0]}, not the worst slack {worst}")
    return path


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
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(results.CORNERS))
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--note", default="")
    arguments = parser.parse_args()

    header = (f"{arguments.top} flat, modes {' '.join(arguments.modes)}, corners "
              f"{' '.join(results.corner_name(role) for role in arguments.corners)}; port budgets as the SDC "
              "sets them, from the mean clock arrival over the registers of every level")
    if arguments.no_top_parasitics:
        header += f"; no parasitics for {arguments.top}"
    if arguments.note:
        header += f"; {arguments.note}"
    figures = results.Figures("flat_timing", arguments.csv, header)

    def body():
        sessions = []
        for mode in arguments.modes:
            for role in arguments.corners:
                work = arguments.work / mode / results.corner_name(role)
                work.mkdir(parents=True, exist_ok=True)
                sessions.append((mode, role, work))
        jobs = []
        for mode, role, work in sessions:
            env = session_env(arguments, role, mode, work)
            command = ["sta", "-no_splash", "-exit", HERE / "flat_timing.tcl"]
            jobs.append(results.start(command, work / "sta.log", env))
        texts = [results.finish(job) for job in jobs]
        for (mode, role, work), text in zip(sessions, texts):
            log = work / "sta.log"
            check_design(text, log, arguments)
            for side, word in (("max", "setup"), ("min", "hold")):
                worst = re.search(rf"^worst slack {side} (-?\d+\.\d+)$", text, re.M)
                total = re.search(rf"^tns {side} (-?\d+\.\d+)$", text, re.M)
                if not worst or not total:
                    raise results.Unmeasured(f"no {word} section in {log}")
                report = work / f"{word}.rpt"
                slack, start, end = worst_path(report, float(worst.group(1)))
                source = f"{report}: {start} to {end}"
                figures.check(f"{word}_slack_{mode}_{role}_ns", float(worst.group(1)), 0.0, source, "min")
                figures.check(f"{word}_tns_{mode}_{role}_ns", float(total.group(1)), 0.0, str(log), "min")
                print(f"  worst {word} path: {start} to {end}")

    results.measure(figures, body)


if __name__ == "__main__":
    main()
