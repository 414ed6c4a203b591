"""Bad input for the grow-damp report: a copy of a bench log whose first AXI read has bit 0 of its data
flipped, which the report must refuse as a gate-level run that read otherwise than the RTL run."""
import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
for index, line in enumerate(lines):
    match = re.match(r"^(read op \d+ 0x[0-9a-f]{4} )([0-9a-f]{8})( \d+)$", line)
    if match:
        lines[index] = "%s%08x%s" % (match.group(1), int(match.group(2), 16) ^ 1, match.group(3))
        break
else:
    sys.exit("no AXI read in %s" % source)
open(target, "w").write("\n".join(lines) + "\n")
