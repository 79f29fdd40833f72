#!/usr/bin/env python3
# Output pin moved by one track in the abstract

import re
import sys

from built import chosen_file, write_over

PIN = "out_tvalid"

# Shift the pin's first shape by 0.144 um along the edge
path = chosen_file(sys.argv, "lp-dropin-check", r"check_dropin\.py\s+\S+\s+(\S+)")
text = path.read_text()
block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(PIN), re.escape(PIN)), text, re.S | re.M)
if not block:
    sys.exit(f"fault: no pin {PIN} in {path}")
shape = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(0))
if not shape:
    sys.exit(f"fault: pin {PIN} has no shape in {path}")
x1, y1, x2, y2 = (float(value) for value in shape.groups())
moved = f"RECT  {x1:.3f} {y1 + 0.144:.3f} {x2:.3f} {y2 + 0.144:.3f} ;"
start = block.start() + shape.start()
text = text[:start] + moved + text[block.start() + shape.end():]
print(f"fault: {PIN} moved from y = {y1:.3f} to {y1 + 0.144:.3f}", flush=True)
write_over(path, text)
