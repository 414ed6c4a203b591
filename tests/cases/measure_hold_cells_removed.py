#!/usr/bin/env python3
import re
import sys

# hold repair's delay cells become plain buffers, so paths it padded miss hold again
source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"^(\s*)sg13g2_dlygate4sd3_1(\s+\\?(?:\S*/)?hold\d+\s)", r"\1sg13g2_buf_1\2", text, flags=re.M)
if count == 0:
    sys.exit(f"no hold cells in {source}")
open(target, "w").write(text)
print(f"{count} hold cells replaced by sg13g2_buf_1")
