#!/usr/bin/env python3
import argparse
import csv
import re
from pathlib import Path

import results
from flat_timing import HERE, ROOT, session_env, check_design

# the sum hop runs from each lane's outputs into the next lane's inputs, and from the last lane into the top
HOP = ("sum_hop", ["sum_out_i", "sum_out_q", "sum_out_first", "sum_out_warmup"],
       ["sum_in_i", "sum_in_q", "sum_in_first", "sum_in_warmup"])

# chain_head is tied at the top, so it starts no path and stays out of the controls
LANE_GROUPS = {
    "controls": ["rst_n", "coef_set", "nco_cos", "nco_sin", "fit_gain_a", "fit_gain_b", "fit_turn", "fit_update"],
    "config": ["cfg_valid", "cfg_addr", "cfg_data"],
    "samples": ["sample_data", "sample_marker"],
    "readout_request": ["readout_req", "readout_slot"],
    "kick": ["kick_data", "kick_marker"],
    "capture": ["capture_data"],
    "readout": ["readout_valid", "readout_data", "readout_reply_slot"],
    "status": ["warmup", "marker_error"],
}

DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def port_bits(rtl, module):
    if not rtl.is_file():
        raise results.Unmeasured(f"missing input {rtl}")
    text = rtl.read_text()
    header = re.search(rf"\bmodule\s+{module}\b.*?\)\s*;", text, re.S)
    if not header:
        raise results.Unmeasured(f"no module {module} in {rtl}")
    bits = {}
    for width, name in re.findall(r"\b(?:input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", header.group(0)):
        bits[name] = [f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name]
    return bits


def expand(bits, ports, rtl):
    missing = [port for port in ports if port not in bits]
    if missing:
        raise results.Unmeasured(f"{rtl} has no port {missing[0]}")
    return [pin for port in ports for pin in bits[port]]


def orientations(def_file, master):
    if not def_file:
        return {}
    results.require(def_file)
    found = {}
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["END"] and words[1:2] == ["COMPONENTS"]:
                break
            if len(words) > 2 and words[0] == "-" and words[2] == master and words[-1] == ";":
                found[words[1].replace("\\", "")] = DEF_ORIENTATIONS.get(words[-2], words[-2])
    return found


def label(placement, placed):
    names = placement.split("->")
    return " to ".join(f"{name} ({placed[name]})" if name in placed else name for name in names)


def read_worst(path):
    if not path.is_file():
        raise results.Unmeasured(f"no group table {path}")
    worst = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[3] == "none":
            raise results.Unmeasured(f"no {words[2]} path through {words[0]} of {words[1]} in {path}")
        if len(words) != 6:
            raise results.Unmeasured(f"cannot read '{line}' in {path}")
        group, placement, side, slack, start, end = words
        worst[(group, placement, side)] = (float(slack), start, end)
    if not worst:
        raise results.Unmeasured(f"no group in {path}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--spef", action="append", help="ROLE=FILE, the top's own extraction")
    parser.add_argument("--no-top-parasitics", action="store_true")
    parser.add_argument("--block", required=True, help="master of the hardened block")
    parser.add_argument("--blocks", type=int, default=4)
    parser.add_argument("--block-spef", action="append", help="ROLE=FILE, the block's extraction")
    parser.add_argument("--block-rtl", type=Path, default=ROOT / "rtl/lane/bbfb_lane.sv")
    parser.add_argument("--def", dest="def_file", help="the top's DEF, for the orientation of each copy")
    parser.add_argument("--macro", nargs="+", default=results.MACROS)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(results.CORNERS))
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--note", default="")
    arguments = parser.parse_args()
    arguments.modes = ["func"]

    header = (f"{arguments.top} flat in func, worst setup and hold slack through the port groups of each "
              f"{arguments.block} copy")
    if arguments.no_top_parasitics:
        header += f"; no parasitics for {arguments.top}"
    if arguments.note:
        header += f"; {arguments.note}"
    figures = results.Figures("port_groups", arguments.work / "verdicts.csv", header)

    def body():
        bits = port_bits(arguments.block_rtl, arguments.block)
        arguments.work.mkdir(parents=True, exist_ok=True)
        groups = arguments.work / "groups.txt"
        hop, outputs, inputs = HOP
        lines = [" ".join(["hop", hop] + expand(bits, outputs, arguments.block_rtl) + ["|"]
                          + expand(bits, inputs, arguments.block_rtl))]
        lines += [" ".join(["lane", group] + expand(bits, ports, arguments.block_rtl))
                  for group, ports in LANE_GROUPS.items()]
        groups.write_text("\n".join(lines) + "\n")
        placed = orientations(arguments.def_file, arguments.block)

        jobs = []
        for role in arguments.corners:
            work = arguments.work / results.corner_name(role)
            work.mkdir(parents=True, exist_ok=True)
            env = session_env(arguments, role, "func", work)
            env["MEASURE_GROUPS"] = str(groups.resolve())
            command = ["sta", "-no_splash", "-exit", HERE / "port_groups.tcl"]
            jobs.append((role, work, results.start(command, work / "sta.log", env)))
        rows = []
        for role, work, job in jobs:
            text = results.finish(job)
            check_design(text, work / "sta.log", arguments)
            table = work / "port_groups.txt"
            worst = read_worst(table)
            order = [hop] + list(LANE_GROUPS)
            placements = sorted({(group, placement) for group, placement, side in worst},
                                key=lambda key: (order.index(key[0]), key[1]))
            expected = arguments.blocks * (1 + len(LANE_GROUPS))
            if len(placements) != expected:
                raise results.Unmeasured(f"{len(placements)} groups in {table}, not {expected}")
            for group, placement in placements:
                setup = worst[(group, placement, "max")]
                hold = worst[(group, placement, "min")]
                source_lane = placement.split("->")[0] + "/"
                if "->" in placement and not all(path[1].startswith(source_lane) for path in (setup, hold)):
                    raise results.Unmeasured(f"the worst path of {group} {placement} starts at {setup[1]}")
                source = f"{table}: setup {setup[1]} to {setup[2]}, hold {hold[1]} to {hold[2]}"
                rows.append([group, label(placement, placed), results.corner_name(role),
                             f"{setup[0]:.4f}", f"{hold[0]:.4f}", source])
                name = f"{group}_{placement}_{role}"
                figures.check(f"{name}_setup_ns", setup[0], 0.0, source, "min")
                figures.check(f"{name}_hold_ns", hold[0], 0.0, source, "min")

        arguments.csv.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.csv, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(["group", "placement", "corner", "setup_slack_ns", "hold_slack_ns", "source"])
            writer.writerows(rows)

    results.measure(figures, body)


if __name__ == "__main__":
    main()
