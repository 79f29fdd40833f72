#!/usr/bin/env python3
# Output pin moved to the west edge in the placed DEF

import re
import sys

from built import chosen_file, write_over

PIN = "out_tdata[0]"

# Find the placed DEF that check-floorplan reads
path = chosen_file(sys.argv, "check-floorplan", r"--placed\s+(\S+)")
text = path.read_text()
die_left, die_right = (int(value) for value in re.search(r"DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) ", text).groups())

# Mirror the pin from the east edge to the same height on the west edge
pattern = re.compile(r"^(\s*- %s \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)" % re.escape(PIN), re.M)
found = pattern.search(text)
if not found:
    sys.exit(f"fault: no placed pin {PIN} in {path}")
east = int(found.group(2))
west = die_left + die_right - east
text = text[:found.start()] + f"{found.group(1)}{west} {found.group(3)}{found.group(4)}" + text[found.end():]
print(f"fault: {PIN} moved from x = {east} to {west}", flush=True)
write_over(path, text)
