#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BUFFER_OR_TIE = re.compile(r"sg13g2_(buf|dlygate|tiehi|tielo)")
REGISTER = re.compile(r"sg13g2_s?df")


def read_modules(text):
    modules = {}
    for name, body in re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== )", text + "=== end ===", re.S | re.M):
        if name == "design":
            continue
        area = re.search(r"Chip area for module '\\?[^']*': ([\d.]+)", body)
        if not area:
            sys.exit(f"size table: no area for module {name}")
        cells = re.findall(r"^\s+(\d+)\s+(\S+)\s+(\w+)$", body.split(" cells\n", 1)[-1].split("submodules")[0], re.M)
        modules[name] = {"area": float(area.group(1)),
                         "cells": [(int(count), area, cell) for count, area, cell in cells]}
    return modules


# a module name carries its instance path after the $, so the unit is the first instance below the top
def unit_of(name, top):
    if "$" not in name:
        return None if name == top else name
    path = name.split("$", 1)[1].split(".")
    return path[1] if len(path) > 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", type=Path, help="yosys stat report of a hierarchical synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--own", default="port and glue logic", help="row name of the top module's own cells")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    modules = read_modules(arguments.stat.read_text())
    if arguments.top not in modules:
        sys.exit(f"size table: {arguments.top} is not in {arguments.stat}")
    units = {}
    for name, module in modules.items():
        unit = unit_of(name, arguments.top) or arguments.own
        row = units.setdefault(unit, {"logic": 0, "buffers": 0, "registers": 0, "area": 0.0, "macros": 0})
        standard = [(count, area, cell) for count, area, cell in module["cells"] if cell.startswith("sg13g2_")]
        blocks = [(count, cell) for count, area, cell in module["cells"] if not cell.startswith("sg13g2_")]

        # macros and hard blocks are counted apart, so their module's area is taken from its own cells
        if blocks:
            row["area"] += sum(float(area) for count, area, cell in standard)
            row["macros"] += sum(count for count, cell in blocks if cell.startswith("RM_"))
        else:
            row["area"] += module["area"]
        for count, area, cell in standard:
            if BUFFER_OR_TIE.match(cell):
                row["buffers"] += count
            else:
                row["logic"] += count
            if REGISTER.match(cell):
                row["registers"] += count

    order = sorted((unit for unit in units if unit != arguments.own), key=lambda unit: -units[unit]["logic"])
    order.append(arguments.own)
    total = {key: sum(units[unit][key] for unit in units) for key in units[arguments.own]}
    lines = [f".. list-table:: {arguments.title}", "   :header-rows: 1", "   :widths: 28 14 14 14 18 12", "",
             "   * - unit", "     - logic cells", "     - registers", "     - buffers and ties",
             "     - cell area (um\\ :sup:`2`)", "     - SRAMs"]
    for name, row in [(f"``{unit}``" if unit != arguments.own else unit, units[unit]) for unit in order] + \
            [("total", total)]:
        lines += [f"   * - {name}", f"     - {row['logic']:,}", f"     - {row['registers']:,}",
                  f"     - {row['buffers']:,}", f"     - {row['area']:,.0f}", f"     - {row['macros']}"]
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"{arguments.top}: {total['logic']:,} logic cells, {total['area']:,.0f} um2 of cells, "
          f"{total['macros']} SRAMs in {len(units)} units")


if __name__ == "__main__":
    main()
