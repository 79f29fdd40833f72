#!/usr/bin/env python3
# Lane clock gates held open in the final netlist

import re
import sys

from built import chosen_file, write_over

GATES = r"\\g_lane\[\d+\]\.u_lane\.g_gate\[\d+\]\.u_gate\.u_cell"

# Find the netlist that power-check reads
path = chosen_file(sys.argv, "power-check", r"--netlist\s+(\S+)")
text = path.read_text()

# Tie the test enable of every pipeline stage gate in the lanes high, as a wrong tie-off of scan_en would
pattern = re.compile(r"^(\s*ICG\w+\s+%s\s*\([^;]*?\.SE\()[^()\s]+\)" % GATES, re.M)
text, count = pattern.subn(r"\g<1>1'b1)", text)
if count == 0:
    sys.exit(f"fault: no lane stage clock gate in {path}")
print(f"fault: test enable tied high on {count} lane stage clock gates", flush=True)
write_over(path, text)
