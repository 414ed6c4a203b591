import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True, help="release synthesis netlist")
parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
parser.add_argument("--module", required=True, action="append", help="module whose RTL the patch changes")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def modules(path):
    found = {}
    order = []
    name = None
    text = []
    for line in open(path):
        start = re.match(r"^module\s+(\\\S+|\w+)", line)
        if start:
            name = start.group(1).lstrip("\\").split("(")[0]
            text = []
        if name is not None:
            text.append(line)
        else:
            order.append(line)
        if name is not None and line.startswith("endmodule"):
            found[name] = "".join(text)
            order.append(name)
            name = None
    return found, order


release, order = modules(arguments.release)
patched, _ = modules(arguments.patched)
if sorted(release) != sorted(patched):
    raise SystemExit("the two netlists hold different modules")
for name in arguments.module:
    if name not in release:
        raise SystemExit("no module %s" % name)
    if release[name].splitlines()[0] != patched[name].splitlines()[0]:
        raise SystemExit("module %s changed its ports" % name)

# the patched modules from the new synthesis, every other module as released
with open(arguments.out, "w") as out:
    for item in order:
        if item in release:
            out.write(patched[item] if item in arguments.module else release[item])
        else:
            out.write(item)
print("%s: %s from %s, %d modules from %s" % (arguments.out, ", ".join(arguments.module), arguments.patched,
                                             len(release) - len(arguments.module), arguments.release))
