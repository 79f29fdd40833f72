#!/usr/bin/env python3
# Functional flop clocked from a tie-low cell in the final netlist

import re
import sys

from built import chosen_file, write_over

SPARE = "spare_"

# Find the netlist that the clock report reads
path = chosen_file(sys.argv, "spare-check-static", r"clock_report\.py\s+--netlist\s+(\S+)")
text = path.read_text()

# Take the first tie-low cell and the first scan flop that is no spare
tie = re.search(r"^\s*TIELO\w+\s+(\S+)\s*\(\s*\.L\(([^()\s]+)\)\);", text, re.M)
if not tie:
    sys.exit(f"fault: no tie-low cell with an output net in {path}")
flops = re.finditer(r"^(\s*SDFH\w+\s+(\S+)\s*\([^;]*?\.CLK\()([^()\s]+)\)", text, re.M)
flop = next((found for found in flops if not found.group(2).lstrip("\\").startswith(SPARE)), None)
if not flop:
    sys.exit(f"fault: no functional scan flop with a clock pin in {path}")

# Put the clock pin on the tie-low net
text = text[:flop.start()] + f"{flop.group(1)}{tie.group(2)})" + text[flop.end():]
print(f"fault: CLK of {flop.group(2)} moved from {flop.group(3)} to {tie.group(2)}, the output of {tie.group(1)}",
      flush=True)
write_over(path, text)
