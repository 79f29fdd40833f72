#!/usr/bin/env python3
# Macro turned R180 in the placed DEF

import re
import sys

from built import chosen_file, write_over

MACRO = r"u_linebuf.g_row\[1\].u_high.u_macro"

# Find the placed DEF that check-floorplan reads
path = chosen_file(sys.argv, "check-floorplan", r"--placed\s+(\S+)")
text = path.read_text()

# Turn the east macro of line buffer row 1 from R0 to R180, which puts its pins on the far side
pattern = re.compile(r"^(\s*- %s \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )N ;" % re.escape(MACRO), re.M)
text, count = pattern.subn(r"\1S ;", text)
if count != 1:
    sys.exit(f"fault: {MACRO} is not placed R0 in {path}")
print(f"fault: {MACRO} turned from N to S", flush=True)
write_over(path, text)
