#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict
from pathlib import Path

import results

HERE = Path(__file__).resolve().parent
HTREE_NETS = ["clk_htree_trunk_1", "clk_htree_trunk_2", "clk_htree_trunk_3", "clk_htree_centre",
              "clk_htree_west", "clk_htree_east", "clk_htree_tap_west", "clk_htree_tap_east"]
RUN_LAYERS = ["Metal5", "TopMetal1"]
ACCESS_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]

BOX = r"(-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+)"
LINES = {
    "layer": re.compile(r"^layer (\S+) (routing|cut)$"),
    "net": re.compile(r"^net (\S+) (\d+) (\d+)$"),
    "pin": re.compile(rf"^pin (\S+) (\S+) {BOX}$"),
    "segment": re.compile(rf"^segment (\S+) (regular|special) (\S+) (\d+\.\d+) {BOX}$"),
    "patch": re.compile(rf"^patch (\S+) (regular|special) (\S+) {BOX}$"),
    "via": re.compile(rf"^via (\S+) (regular|special) (\S+) (\S+) (\S+) {BOX}$"),
    "end": re.compile(r"^end (\d+)$"),
}


class Net:
    def __init__(self, name, regular, special):
        self.name = name
        self.regular = regular
        self.special = special
        self.pins = []
        self.shapes = []

    def form(self):
        kinds = [kind for kind, count in (("regular", self.regular), ("special", self.special)) if count]
        return " and ".join(kinds) or "none"


class Shape:
    def __init__(self, kind, layer, length, box, layers=()):
        self.kind = kind
        self.layer = layer
        self.length = length
        self.box = box
        self.layers = layers
        self.place = None
        self.allowed = None


def numbers(values):
    return tuple(float(value) for value in values)


def read_wiring(database, work):
    results.require(database)
    work.mkdir(parents=True, exist_ok=True)
    table = work / "htree_wiring.txt"
    log = work / "htree_wiring.log"
    if table.exists():
        table.unlink()
    results.run(["openroad", "-exit", "-no_init", "-threads", "4", HERE / "htree_wiring.tcl"], log,
                {"MEASURE_DATABASE": str(Path(database).resolve()), "MEASURE_WIRING": str(table.resolve())})
    results.require(table)

    layers = {}
    nets = {}
    ended = None
    for number, line in enumerate(table.read_text().splitlines(), 1):
        kind = line.split(" ", 1)[0]
        found = LINES[kind].match(line) if kind in LINES else None
        if not found or ended is not None:
            raise results.Unmeasured(f"line {number} of {table} not understood: {line}")
        fields = found.groups()
        if kind == "layer":
            layers[fields[0]] = fields[1]
        elif kind == "net":
            nets[fields[0]] = Net(fields[0], int(fields[1]), int(fields[2]))
        elif kind == "end":
            ended = int(fields[0])
        elif fields[0] not in nets:
            raise results.Unmeasured(f"line {number} of {table} names a net not yet listed: {line}")
        elif kind == "pin":
            nets[fields[0]].pins.append((fields[1], numbers(fields[2:])))
        elif kind == "segment":
            nets[fields[0]].shapes.append(Shape("segment", fields[2], float(fields[3]), numbers(fields[4:])))
        elif kind == "patch":
            nets[fields[0]].shapes.append(Shape("patch", fields[2], 0.0, numbers(fields[3:])))
        else:
            nets[fields[0]].shapes.append(Shape("via", fields[2], 0.0, numbers(fields[5:]), fields[3:5]))
    if ended != len(nets):
        raise results.Unmeasured(f"{table} is incomplete")
    for net in nets.values():
        if len(net.shapes) != net.regular + net.special:
            raise results.Unmeasured(f"{table} lists {len(net.shapes)} shapes of {net.name}, "
                                     f"not {net.regular + net.special}")
    return layers, nets, table


def inside(box, pin, margin):
    return (pin[0] - margin <= box[0] and pin[1] - margin <= box[1]
            and box[2] <= pin[2] + margin and box[3] <= pin[3] + margin)


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# A shape is pin access when its box lies wholly inside a pin's box grown by the distance, so a run
# that merely starts at a pin is still a run. A via between the run layers away from the pins must
# meet a run on each of them.
def classify(net, run_layers, access_layers, distance):
    for shape in net.shapes:
        near = any(inside(shape.box, box, distance) for pin, box in net.pins)
        if shape.kind == "via":
            shape.place = "pin" if near else "run"
            shape.allowed = near or set(shape.layers) == set(run_layers)
        elif shape.layer in access_layers and near:
            shape.place = "pin"
            shape.allowed = True
        else:
            shape.place = "run"
            shape.allowed = shape.layer in run_layers
    for via in net.shapes:
        if via.kind != "via" or via.place != "run" or not via.allowed:
            continue
        for layer in run_layers:
            if not any(shape.kind != "via" and shape.layer == layer and shape.place == "run"
                       and touches(via.box, shape.box) for shape in net.shapes):
                via.allowed = False


def corners(box):
    return f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"


def measure(figures, lines, database, work, expected=HTREE_NETS, run_layers=RUN_LAYERS,
            access_layers=ACCESS_LAYERS, distance=6.0):
    layers, nets, table = read_wiring(database, work)
    for layer in run_layers + access_layers:
        if layers.get(layer) != "routing":
            raise results.Unmeasured(f"{database} has no routing layer {layer}")
    source = f"{database} ({table})"
    lines.append(f"H-tree wiring in {source}")
    lines.append(f"  runs on {' and '.join(run_layers)}; pin access on {access_layers[0]} to {access_layers[-1]} "
                 f"and vias inside a pin's box grown by {distance:g} um; "
                 "centre-line lengths, the longer side of each special rectangle")

    missing = [name for name in expected if name not in nets]
    figures.check("htree_nets_found", len(expected) - len(missing), len(expected),
                  f"{source}: missing {', '.join(missing)}" if missing else source, kind="min")
    unwired = [name for name, net in sorted(nets.items()) if not net.shapes]
    figures.check("htree_nets_unwired", len(unwired), 0,
                  f"{source}: {', '.join(unwired)}" if unwired else source)

    wiring = [f"  {'net':<22} {'form':<20} {'layer':<10} {'pin access um':>14} {'run um':>10} {'patches':>8}"]
    vias = [f"  {'net':<22} {'form':<20} {'cut':<10} {'pin access vias':>16} {'run vias':>9}"]
    stray = []
    order = list(layers)
    for name, net in sorted(nets.items()):
        if not net.shapes:
            continue
        classify(net, run_layers, access_layers, distance)
        form = net.form()
        lengths = defaultdict(lambda: {"pin": 0.0, "run": 0.0})
        patches = defaultdict(lambda: {"pin": 0, "run": 0})
        counts = defaultdict(lambda: {"pin": 0, "run": 0})
        for shape in net.shapes:
            if shape.kind == "via":
                counts[shape.layer][shape.place] += 1
            elif shape.kind == "patch":
                patches[shape.layer][shape.place] += 1
            else:
                lengths[shape.layer][shape.place] += shape.length
        wires = {shape.layer for shape in net.shapes if shape.kind != "via"}
        for layer in sorted(wires, key=order.index):
            pin, run = lengths[layer]["pin"], lengths[layer]["run"]
            patch = patches[layer]["pin"] + patches[layer]["run"]
            off = any(not shape.allowed for shape in net.shapes if shape.kind != "via" and shape.layer == layer)
            flag = f"  outside {' and '.join(run_layers)}" if off else ""
            wiring.append(f"  {name:<22} {form:<20} {layer:<10} {pin:>14.2f} {run:>10.2f} {patch:>8}{flag}")
            figures.note(f"{name}_{layer}_pin_um", pin, f"{source}: {form}")
            figures.note(f"{name}_{layer}_run_um", run, f"{source}: {form}")
        for cut in sorted(counts, key=order.index):
            pin, run = counts[cut]["pin"], counts[cut]["run"]
            off = any(not shape.allowed for shape in net.shapes if shape.kind == "via" and shape.layer == cut)
            flag = "  away from the pins" if off else ""
            vias.append(f"  {name:<22} {form:<20} {cut:<10} {pin:>16} {run:>9}{flag}")
            figures.note(f"{name}_{cut}_pin_vias", pin, f"{source}: {form}")
            figures.note(f"{name}_{cut}_run_vias", run, f"{source}: {form}")

        outside = [shape for shape in net.shapes if not shape.allowed]
        for shape in outside:
            length = f", {shape.length:.2f} um" if shape.kind == "segment" else ""
            stray.append(f"  {name:<22} {shape.kind:<8} {shape.layer:<10} {corners(shape.box)}{length}")
        figures.note(f"{name}_off_layer_um", sum(shape.length for shape in outside), f"{source}: {form}")
        figures.check(f"{name}_off_layer_shapes", len(outside), 0, f"{source}: {form}")

    lines.extend(wiring + [""] + vias + [""])
    lines.append(f"  shapes outside {' and '.join(run_layers)} away from the pins: {len(stray)}")
    lines.extend(stray + [""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", type=Path, required=True, help="the routed top")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--note", default="")
    arguments = parser.parse_args()

    header = "H-tree nets found by name (clk_htree_*), their wires and vias by layer"
    if arguments.note:
        header += f"; {arguments.note}"
    figures = results.Figures("htree_wiring", arguments.csv, header)
    lines = []

    def measured():
        try:
            measure(figures, lines, arguments.database, arguments.work)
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
