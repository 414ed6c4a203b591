#!/usr/bin/env python3
import re
import sys

# the clock pin of the last lane in the netlist is fed through a delay cell, about 0.5 ns at the
# slow corner, so its tap arrives late
source, target = sys.argv[1:3]
text = open(source).read()
lanes = list(re.finditer(r"^\s*bbfb_lane\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if not lanes:
    sys.exit(f"no bbfb_lane in {source}")
lane = lanes[-1]
clock = re.search(r"\.clk\((.*?)\)", lane.group(2))
if not clock:
    sys.exit(f"no clk connection on {lane.group(1)}")
body = lane.group(0).replace(clock.group(0), ".clk(tap_delayed)")
end = text.rindex("endmodule")
text = (text[:lane.start()] + body + text[lane.end():end]
        + f" wire tap_delayed;\n sg13g2_dlygate4sd3_1 tap_delay (.A({clock.group(1)}),\n    .X(tap_delayed));\n"
        + text[end:])
open(target, "w").write(text)
print(f"clock of {lane.group(1)} delayed")
