import argparse
import fnmatch
import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*,?\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;")
CONSTANT = re.compile(r"^\d+'[hb]([01])$")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Module:
    def __init__(self, lines):
        self.cells = {}
        self.aliases = {}
        self.inputs = set()
        self.outputs = {}
        cell = None
        for line in lines:
            declared = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", line)
            if declared:
                name = clean(declared.group(5))
                bits = [name]
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    bits = ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
                if declared.group(1) == "input":
                    self.inputs.update(bits)
                else:
                    for bit in bits:
                        self.outputs[bit] = bit
                continue
            start = CELL.match(line)
            if start:
                cell = (clean(start.group(2)), start.group(1), {})
                continue
            if cell is not None:
                pin = PIN.search(line)
                if pin:
                    cell[2][pin.group(1)] = clean(pin.group(2))
                if line.strip().endswith(");"):
                    self.cells[cell[0]] = (cell[1], cell[2])
                    cell = None
                continue
            assign = ASSIGN.match(line)
            if assign:
                self.aliases[clean(assign.group(1))] = clean(assign.group(2))
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[self.resolve(net)] = (name, pin)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_register(self, name):
        return "df" in self.cells[name][0]

    def registers(self):
        return sorted(name for name in self.cells if self.is_register(name))

    def signature(self, net, memo):
        net = self.resolve(net)
        if net in memo:
            return memo[net]
        constant = CONSTANT.match(net)
        if constant:
            result = "const" + constant.group(1)
        elif net in self.drivers:
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if self.is_register(name):
                result = "reg(%s.%s)" % (name, pin)
            else:
                inputs = ",".join("%s=%s" % (p, self.signature(n, memo))
                                  for p, n in sorted(pins.items()) if p not in OUTPUT_PINS)
                result = hashlib.sha1(("%s.%s(%s)" % (master, pin, inputs)).encode()).hexdigest()
        elif net in self.inputs:
            result = "in(%s)" % net
        else:
            result = "open(%s)" % net
        memo[net] = result
        return result

    def endpoints(self):
        """Each register's data pins and each output bit, with the net that feeds it."""
        found = {}
        for name in self.registers():
            for pin, net in self.cells[name][1].items():
                if pin not in OUTPUT_PINS and pin != "CLK":
                    found["reg:%s/%s" % (name, pin)] = net
        for bit in self.outputs:
            found["out:%s" % bit] = bit
        return found

    def cone(self, nets):
        cells = set()
        stack = [self.resolve(net) for net in nets]
        while stack:
            net = stack.pop()
            if net not in self.drivers:
                continue
            name = self.drivers[net][0]
            if name in cells or self.is_register(name):
                continue
            cells.add(name)
            master, pins = self.cells[name]
            stack.extend(self.resolve(n) for p, n in pins.items() if p not in OUTPUT_PINS)
        return cells


def module_lines(path, name):
    lines = []
    inside = False
    for line in open(path):
        if not inside and re.match(r"^module\s+\\?%s[\s(]" % re.escape(name), line):
            inside = True
        elif inside:
            if line.startswith("endmodule"):
                return lines
            lines.append(line)
    raise SystemExit("module %s not found in %s" % (name, path))


# the layout database keeps brackets in names escaped
def layout(name):
    return name.replace("[", "\\[").replace("]", "\\]")


parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="release synthesis netlist")
parser.add_argument("--new", required=True, help="patched synthesis netlist")
parser.add_argument("--module", required=True, help="synthesised module name")
parser.add_argument("--instance", required=True, help="its instance path in the layout")
parser.add_argument("--parent", required=True, help="module that holds the instance")
parser.add_argument("--changed", required=True, nargs="+",
                    help="reg:NAME and out:NAME patterns of the registers and outputs whose function changes")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

old = Module(module_lines(arguments.old, arguments.module))
new = Module(module_lines(arguments.new, arguments.module))

# registers keep their RTL names; synthesis may give one another suffix ($_SDFF_PN0_ for $_DFF_P_)
def rtl_name(register):
    return register.split("$")[0]


old_registers = {rtl_name(register): register for register in old.registers()}
new_registers = {rtl_name(register): register for register in new.registers()}
if sorted(old_registers) != sorted(new_registers):
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    raise SystemExit("registers differ: added %s, removed %s" % (added, removed))
layout_register = {new_registers[name]: old_registers[name] for name in new_registers}


def rtl_endpoint(endpoint):
    kind, name = endpoint.split(":", 1)
    if kind == "reg":
        register, pin = name.rsplit("/", 1)
        return "reg:%s/%s" % (rtl_name(register), pin)
    return endpoint


old_endpoints = {rtl_endpoint(endpoint): net for endpoint, net in old.endpoints().items()}
new_endpoints = {rtl_endpoint(endpoint): net for endpoint, net in new.endpoints().items()}
if sorted(old_endpoints) != sorted(new_endpoints):
    raise SystemExit("endpoints differ")

# the endpoints that the patch changes are named; a structural difference elsewhere is only shown,
# since equivalence checking proves that those registers keep their function
old_memo, new_memo = {}, {}
different = sorted(endpoint for endpoint, net in new_endpoints.items()
                   if old.signature(old_endpoints[endpoint], old_memo) != new.signature(net, new_memo))


def named(endpoint):
    name = endpoint.split("/")[0]
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.changed)


changed = [endpoint for endpoint in sorted(new_endpoints) if named(endpoint) and not endpoint.endswith("/RESET_B")]
if not changed:
    raise SystemExit("no endpoint matches %s" % arguments.changed)
unchanged = [endpoint for endpoint in changed if endpoint not in different]
if unchanged:
    raise SystemExit("named endpoints with the same structure as before: %s" % unchanged)
for endpoint in different:
    if endpoint not in changed:
        print("note: %s differs in structure and keeps its layout cone" % endpoint)

# layout nets of the module's outputs, from the parent's connections; a flat layout names each
# net after the parent's net
port_nets = {}
instance_name = arguments.instance.rsplit("/", 1)[-1]
parent = "".join(module_lines(arguments.new, arguments.parent))
connection = re.search(r"\s%s\s*\((.*?)\n\s*\);" % re.escape(instance_name), parent, re.S)
if not connection:
    raise SystemExit("instance %s not found in %s" % (instance_name, arguments.parent))
for port, nets in re.findall(r"\.(\w+)\((.*?)\)(?:,|\s*$)", connection.group(1), re.M):
    nets = nets.strip()
    if nets.startswith("{"):
        bits = [clean(bit) for bit in re.split(r"\s*,\s*", nets.strip("{} "))]
    else:
        bits = [clean(nets)]
    if len(bits) == 1 and port in new.outputs:
        port_nets[port] = bits[0]
    for index, bit in enumerate(reversed(bits)):
        port_nets["%s[%d]" % (port, index)] = bit

prefix = arguments.instance + "/"
cells = new.cone(new_endpoints[endpoint] for endpoint in changed)
register_names = {rtl_name(register): register for register in old.registers()}


def layout_net(net):
    net = new.resolve(net)
    constant = CONSTANT.match(net)
    if constant:
        return "const %s" % constant.group(1)
    if net in new.drivers and new.drivers[net][0] in cells:
        for bit in new.outputs:
            if new.resolve(bit) == net:
                return "net {%s}" % layout(port_nets[bit])
        return "net {%seco_net_%s}" % (prefix, net.strip("_").replace("[", "_").replace("]", ""))
    if net in new.drivers:
        name, pin = new.drivers[net]
        return "pin {%s%s} %s" % (prefix, layout(layout_register[name]), pin)
    if net in new.inputs:
        raise SystemExit("the new cone reads input %s, which the layout mapping does not cover" % net)
    raise SystemExit("net %s has no driver" % net)


with open(arguments.out, "w") as out:
    out.write("# %d changed endpoints of %s, %d cells in their new cones\n"
              % (len(changed), arguments.instance, len(cells)))
    out.write("set eco_endpoints {\n")
    for endpoint in changed:
        kind, name = endpoint.split(":", 1)
        if kind == "reg":
            register, pin = name.rsplit("/", 1)
            out.write("  {register {%s%s} %s {%s}}\n"
                      % (prefix, layout(register_names[register]), pin, layout_net(new_endpoints[endpoint])))
        else:
            out.write("  {output {%s} {%s}}\n" % (layout(port_nets[name]), layout_net(new_endpoints[endpoint])))
    out.write("}\n")
    out.write("set eco_cells {\n")
    for name in sorted(cells):
        master, pins = new.cells[name]
        connections = " ".join("%s {%s}" % (pin, layout_net(net)) for pin, net in sorted(pins.items()))
        out.write("  {{%seco_%s} %s {%s}}\n" % (prefix, name.strip("_"), master, connections))
    out.write("}\n")
print("%s: %d of %d endpoints changed, %d cells in the new cones"
      % (arguments.instance, len(changed), len(new_endpoints), len(cells)))
for endpoint in changed:
    print("  " + endpoint)
