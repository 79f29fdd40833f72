#!/usr/bin/env python3
# Hold buffer on a clock pin in the final netlist

import re
import sys

from built import chosen_file, write_over

REGISTER = r"\u_cam_skid.entry[0]["
HOLD_CELL = "HB4xp67_ASAP7_75t_L"
INSTANCE = "misplaced_hold"
NET = "misplaced_hold_clock"

# Find the netlist that the clock report reads
path = chosen_file(sys.argv, "check-static", r"clock_report\.py\s+--netlist\s+(\S+)")
text = path.read_text()

# Find the clock pin of a camera skid register, which ends an input port path
register = re.compile(r"^(\s*\w+\s+%s\S*\s*\([^;]*?\.CLK\()([^()\s]+)\)" % re.escape(REGISTER), re.M)
found = register.search(text)
if not found:
    sys.exit(f"fault: no register {REGISTER}...] with a clock pin in {path}")
name = found.group(1).split()[1]
leaf = found.group(2)

# Put a hold buffer between the leaf net and the clock pin, as a hold repair meant for the data pin would
text = text[:found.start()] + f"{found.group(1)}{NET})" + text[found.end():]
declaration = re.search(r"^\s*wire\s[^;]*;\n", text, re.M)
if not declaration:
    sys.exit(f"fault: no wire declaration in {path}")
added = f" wire {NET};\n {HOLD_CELL} {INSTANCE} (.A({leaf}),\n    .Y({NET}));\n"
text = text[:declaration.end()] + added + text[declaration.end():]
print(f"fault: {HOLD_CELL} put between {leaf} and the clock pin of {name}", flush=True)
write_over(path, text)
