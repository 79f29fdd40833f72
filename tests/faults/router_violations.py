#!/usr/bin/env python3
# Detailed router stopped with violations

import re
import sys
from pathlib import Path

from built import checked_file, write_over

VIOLATIONS = 100

# Find the router's metrics in the log folder that flow-check reads
folder = Path(sys.argv[1]) if len(sys.argv) > 1 else checked_file("flow-check", r"--logs\s+(\S+)")
path = folder / "5_2_route.json"
if not path.exists():
    sys.exit(f"fault: {path} is missing")
print(f"fault: damaging {path}", flush=True)
text = path.read_text()

# Set the final count and drop the iterations from the sixth on, as when the router stops early
text, count = re.subn(r'("detailedroute__route__drc_errors": )\d+', rf"\g<1>{VIOLATIONS}", text)
if count != 1:
    sys.exit(f"fault: no final violation count in {path}")
text = re.sub(r'\s*"detailedroute__route__drc_errors__iter:([5-9]|\d\d+)": \d+,', "", text)
print(f"fault: the router ends with {VIOLATIONS} violations", flush=True)
write_over(path, text)
