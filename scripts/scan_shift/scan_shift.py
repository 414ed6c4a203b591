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


def port_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_ports(text):
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                text, re.M):
        bits = port_bits(name, int(msb), int(lsb)) if msb else [name]
        ports[name] = (direction, bits)
    return ports


def read_models(text):
    models = {}
    for module, body in re.findall(r"^module (\w+)\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        models[module] = read_ports(body)
    return models


def plain(name):
    return name.strip().lstrip("\\")


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net.strip() for net in expression[1:-1].split(",")]
    return [expression]


# one pin's expression, bit by bit, matched to the port's bits
def connect_bits(bits, expression):
    nets = split_nets(expression)
    if len(nets) == len(bits):
        return dict(zip(bits, nets))
    if len(nets) == 1 and re.fullmatch(r"\w+", nets[0]):
        return {bit: nets[0] + bit[bit.index("["):] for bit in bits}
    return None


def read_netlist(text, models):
    name = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    module = {"name": name, "ports": read_ports(body), "cells": {}, "drivers": {}}
    cells = module["cells"]
    drivers = module["drivers"]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=")
            instance = f"assign {target.strip()}"
            cells[instance] = ("assign", {"A": source.strip()})
            drivers[target.strip()] = (instance, "A")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"cannot read netlist statement '{statement[:60]}'")
        cell, instance, connections = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections))
        cells[instance] = (cell, pins)
        for pin, expression in pins.items():
            direction, bits = models.get(cell, {}).get(pin, (None, None))
            if direction != "output":
                continue
            bit_nets = connect_bits(bits, expression)
            if bit_nets is None:
                fail(f"cannot match pin {pin} of {plain(instance)} to its nets")
            for bit, net in bit_nets.items():
                drivers[net] = (instance, bit)
    return module


# the net that drives one bit of an instance's input port
def input_net(cell, pins, bit, blocks):
    pin = bit.split("[")[0]
    if pin not in pins:
        return None
    return connect_bits(blocks[cell]["ports"][pin][1], pins[pin]).get(bit)


# walk back from a net through buffers, inverters and scan flops, and through blocks, to an input port
def trace(module, net, blocks, passes, path=""):
    flops = []
    inverted = 0
    seen = set()
    inputs = {bit for direction, bits in module["ports"].values() if direction == "input" for bit in bits}
    while net not in inputs:
        if net in seen:
            return flops, inverted, None, f"a loop at net {path}{net}"
        seen.add(net)
        if net not in module["drivers"]:
            return flops, inverted, None, f"net {path}{net} has no driver"
        instance, bit = module["drivers"][net]
        cell, pins = module["cells"][instance]
        if "SCD" in pins:
            flops.append(path + plain(instance))
            net = pins["SCD"]
        elif cell == "assign" or re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv"):
            inverted ^= 1
            net = pins["A"]
        elif cell in blocks:
            inside = f"{path}{plain(instance)}/"
            block_flops, block_inverted, start, stop = trace(blocks[cell], bit, blocks, passes, inside)
            flops += block_flops
            inverted ^= block_inverted
            if stop:
                return flops, inverted, None, stop
            passes.append(f"{inside[:-1]} {start} to {bit}")
            net = input_net(cell, pins, start, blocks)
            if net is None:
                return flops, inverted, None, f"{inside}{start} is not connected"
        else:
            return flops, inverted, None, f"{path}{plain(instance)} ({cell})"
    return flops, inverted, net, None


def scan_flops(module, blocks, path=""):
    flops = set()
    for instance, (cell, pins) in module["cells"].items():
        if "SCD" in pins:
            flops.add(path + plain(instance))
        elif cell in blocks:
            flops |= scan_flops(blocks[cell], blocks, f"{path}{plain(instance)}/")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="width of scan_in and scan_out")
    parser.add_argument("--flush", type=int, nargs="+", help="chains to flush, all by default")
    parser.add_argument("--block", type=Path, nargs="*", default=[], help="netlists of hardened blocks")
    parser.add_argument("--macro-lib", type=Path, nargs="*", default=[], help="Liberty of black boxes")
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    start = time.time()
    flush = arguments.flush if arguments.flush is not None else list(range(arguments.chains))

    for path in [arguments.database, STANDARD_CELLS, *arguments.block, *arguments.macro_lib]:
        if not path.is_file():
            fail(f"{path} is missing")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "netlist.v"
    cell_models = work / "cells.v"

    # netlist and cell models
    os.environ.update(DATABASE=str(arguments.database.resolve()), NETLIST=str(netlist))
    run(["openroad", "-exit", "-no_init", "-threads", "4", str(HERE / "write_netlist.tcl")],
        work / "write_netlist.log")

    # black boxes become empty modules, since Verilator wants a body
    macros = " ".join(str(path) for path in arguments.macro_lib)
    run(["yosys", "-q", "-p", (f"read_liberty -lib {macros}; setattr -mod -unset blackbox =*; " if macros else "")
         + f"read_liberty -ignore_miss_func {STANDARD_CELLS}; write_verilog -noattr {cell_models}"],
        work / "yosys.log")
    models = read_models(cell_models.read_text())

    # hardened blocks without fill and tap cells, which have no pins
    blocks = {}
    block_files = []
    portless = "|".join(name for name, ports in models.items() if not ports)
    for path in arguments.block:
        text = path.read_text()
        block = read_netlist(text, models)
        if block["name"] in models:
            fail(f"{block['name']} has both a netlist and a Liberty model")
        blocks[block["name"]] = block
        models[block["name"]] = block["ports"]
        block_files.append(work / f"{block['name']}.v")
        if portless:
            text = re.sub(rf"^\s*({portless})\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
        block_files[-1].write_text(text)
    design = read_netlist(netlist.read_text(), models)
    for instance, (cell, pins) in design["cells"].items():
        if cell not in blocks:
            continue
        for pin, expression in pins.items():
            if pin not in blocks[cell]["ports"]:
                fail(f"{cell} has no port {pin}")
            if connect_bits(blocks[cell]["ports"][pin][1], expression) is None:
                fail(f"cannot match pin {pin} of {plain(instance)} to its nets")

    # chains and their lengths
    plusargs = []
    on_chains = set()
    for chain in range(arguments.chains):
        passes = []
        flops, inverted, first, stop = trace(design, f"scan_out[{chain}]", blocks, passes)
        if chain not in flush:
            print(f"chain {chain}: not flushed, scan_out[{chain}] traces back to {stop or first}")
        elif stop:
            fail(f"chain {chain} stops at {stop} after {len(flops)} scan flops")
        elif first != f"scan_in[{chain}]":
            fail(f"chain {chain} starts at {first}")
        else:
            through = f", through {', '.join(reversed(passes))}" if passes else ""
            print(f"chain {chain}: {len(flops)} scan flops{', inverted' if inverted else ''}{through}")
            plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inverted}"]
            on_chains.update(flops)
    missing = sorted(scan_flops(design, blocks) - on_chains)
    if missing:
        fail(f"scan flops on no flushed chain: {len(missing)}, such as {missing[0]}")

    # shift simulation
    build = work / "verilator"
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
         f"-DDUT={arguments.top}", f"-DCHAINS={arguments.chains}", "--Mdir", str(build), "-o", "simulation",
         str(HERE / "scan_shift_tb.sv"), str(HERE / "sg13g2_slgcp_1.v"), str(cell_models), *map(str, block_files),
         str(netlist)],
        work / "verilator.log")
    log = work / "simulation.log"
    run([str(build / "simulation"), "+verilator+rand+reset+2", *plusargs], log)
    report = log.read_text().splitlines()
    print("\n".join(line for line in report if line.startswith("chain")))
    seconds = time.time() - start
    if "SHIFT PASS" not in report:
        wrong = [line.split(":")[0].split()[1] for line in report
                 if line.startswith("chain") and not re.search(r" 0 of \d+ bits wrong", line)]
        fail(f"shifted bits lost on chains {' '.join(wrong)}, {seconds:.0f} s")
    flushed = " ".join(str(chain) for chain in flush)
    print(f"SCAN SHIFT PASS: chains {flushed} flushed through {len(on_chains)} scan flops, {seconds:.0f} s")


if __name__ == "__main__":
    main()
