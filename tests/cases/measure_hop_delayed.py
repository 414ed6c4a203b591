#!/usr/bin/env python3
import re
import sys

# the lowest in-phase bit of the first sum hop reaches the second lane through 24 delay cells,
# about 12 ns at the slow corner, so that hop alone misses setup
source, target = sys.argv[1:3]
text = open(source).read()
lanes = list(re.finditer(r"^\s*bbfb_lane\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if len(lanes) < 2:
    sys.exit(f"fewer than two bbfb_lane in {source}")
lane = sorted(lanes, key=lambda found: found.group(1))[1]
bus = re.search(r"\.sum_in_i\(\{(.*?)\}\)", lane.group(2), re.S)
if not bus:
    sys.exit(f"no sum_in_i bus on {lane.group(1)}")
bits = [bit.strip() for bit in bus.group(1).split(",")]
lowest = bits[-1]
delayed = bus.group(0).replace(lowest, "hop_delay_24", 1) if bus.group(0).count(lowest) == 1 else None
if delayed is None:
    sys.exit(f"cannot rewire {lowest} on {lane.group(1)}")
body = lane.group(0).replace(bus.group(0), delayed)
chain = []
previous = lowest
for stage in range(1, 25):
    chain.append(f" wire hop_delay_{stage};\n sg13g2_dlygate4sd3_1 hop_delay_cell_{stage} (.A({previous} ),\n    .X(hop_delay_{stage}));\n")
    previous = f"hop_delay_{stage}"
end = text.rindex("endmodule")
text = text[:lane.start()] + body + text[lane.end():end] + "".join(chain) + text[end:]
open(target, "w").write(text)
print(f"sum_in_i[0] of {lane.group(1)} delayed by 24 cells from {lowest}")
