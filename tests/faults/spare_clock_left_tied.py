#!/usr/bin/env python3
# Spare flop put to use in the ECO netlist with its clock left on the tie net

import re
import sys

from built import chosen_file, write_over

# Find the netlist that the clock report of ECO 2 reads
path = chosen_file(sys.argv, "eco2-check-static", r"clock_report\.py\s+--netlist\s+(\S+)")
text = path.read_text()

# Take the first spare flop whose clock is off its island's tie nets
flops = re.finditer(r"^(\s*SDFH\w+\s+spare_(\d+)_\w+\s*\([^;]*?\.CLK\()([^()\s]+)\)", text, re.M)
flop = next((found for found in flops if found.group(3) not in (f"spare_{found.group(2)}_low", f"spare_{found.group(2)}_high")),
            None)
if not flop:
    sys.exit(f"fault: no used spare flop in {path}")
name = flop.group(1).split()[1]

# Put the clock pin back on the island's tie-low net
tie = f"spare_{flop.group(2)}_low"
text = text[:flop.start()] + f"{flop.group(1)}{tie})" + text[flop.end():]
print(f"fault: CLK of {name} moved from {flop.group(3)} back to {tie}", flush=True)
write_over(path, text)
