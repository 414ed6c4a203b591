#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
STANDARD_CELLS = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def output_pins(models):
    outputs = {}
    for module, body in re.findall(r"^module (\w+)\(.*?\);(.*?)^endmodule", models, re.S | re.M):
        outputs[module] = set(re.findall(r"^\s*output (?:\[\d+:\d+\] )?(\w+);", body, re.M))
    return outputs


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net.strip() for net in expression[1:-1].split(",")]
    return [expression]


def read_netlist(text, outputs):
    cells = {}
    drivers = {}
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=")
            name = f"assign {target.strip()}"
            cells[name] = ("assign", {"A": source.strip()})
            drivers[target.strip()] = name
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"cannot read netlist statement '{statement[:60]}'")
        cell, name, connections = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections))
        cells[name] = (cell, pins)
        for pin, expression in pins.items():
            if pin in outputs.get(cell, ()):
                for net in split_nets(expression):
                    drivers[net] = name
    return cells, drivers


# follow scan_out[k] back through buffers, inverters and scan flops to scan_in[k]
def trace(chain, cells, drivers):
    net = f"scan_out[{chain}]"
    flops = []
    inverted = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            return flops, inverted, f"a loop at net {net}"
        seen.add(net)
        if net not in drivers:
            return flops, inverted, f"net {net} has no driver"
        name = drivers[net]
        cell, pins = cells[name]
        if "SCD" in pins:
            flops.append(name)
            net = pins["SCD"]
        elif cell == "assign" or re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv"):
            inverted ^= 1
            net = pins["A"]
        else:
            return flops, inverted, f"{name.strip()} ({cell})"
    return flops, inverted, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="width of scan_in and scan_out")
    parser.add_argument("--flush", type=int, nargs="+", required=True, help="chains to flush")
    parser.add_argument("--macro-lib", type=Path, nargs="*", default=[], help="Liberty of black boxes")
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    start = time.time()

    for path in [arguments.database, STANDARD_CELLS, *arguments.macro_lib]:
        if not path.is_file():
            fail(f"{path} is missing")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "netlist.v"
    models = work / "cells.v"

    # netlist and cell models
    os.environ.update(DATABASE=str(arguments.database.resolve()), NETLIST=str(netlist))
    run(["openroad", "-exit", "-no_init", "-threads", "4", str(HERE / "write_netlist.tcl")],
        work / "write_netlist.log")

    # black boxes become empty modules, since Verilator wants a body
    macros = " ".join(str(path) for path in arguments.macro_lib)
    run(["yosys", "-q", "-p", (f"read_liberty -lib {macros}; setattr -mod -unset blackbox =*; " if macros else "")
         + f"read_liberty -ignore_miss_func {STANDARD_CELLS}; write_verilog -noattr {models}"],
        work / "yosys.log")

    # chains and their lengths
    cells, drivers = read_netlist(netlist.read_text(), output_pins(models.read_text()))
    scan_flops = {name for name, (cell, pins) in cells.items() if "SCD" in pins}
    plusargs = []
    on_chains = set()
    for chain in range(arguments.chains):
        flops, inverted, stop = trace(chain, cells, drivers)
        if chain not in arguments.flush:
            print(f"chain {chain}: not flushed, scan_out[{chain}] traces back to {stop}")
        elif stop is None:
            print(f"chain {chain}: {len(flops)} scan flops{', inverted' if inverted else ''}")
            plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inverted}"]
            on_chains.update(flops)
        else:
            fail(f"chain {chain} stops at {stop} after {len(flops)} scan flops")
    missing = sorted(scan_flops - on_chains)
    if missing:
        fail(f"scan flops on no flushed chain: {len(missing)}, such as {missing[0].strip()}")

    # shift simulation
    build = work / "verilator"
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
         f"-DDUT={arguments.top}", f"-DCHAINS={arguments.chains}", "--Mdir", str(build), "-o", "simulation",
         str(HERE / "scan_shift_tb.sv"), str(HERE / "sg13g2_slgcp_1.v"), str(models), str(netlist)],
        work / "verilator.log")
    log = work / "simulation.log"
    run([str(build / "simulation"), "+verilator+rand+reset+2", *plusargs], log)
    report = log.read_text().splitlines()
    print("\n".join(line for line in report if line.startswith("chain")))
    seconds = time.time() - start
    if "SHIFT PASS" not in report:
        fail(f"shifted bits lost, {seconds:.0f} s")
    flushed = " ".join(str(chain) for chain in arguments.flush)
    print(f"SCAN SHIFT PASS: chains {flushed} flushed through {len(on_chains)} scan flops, {seconds:.0f} s")


if __name__ == "__main__":
    main()
