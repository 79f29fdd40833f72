#!/usr/bin/env python3
# ECO 1 routing left violations

import re
import sys
from pathlib import Path

from built import checked_file, write_over

VIOLATIONS = 12

# Find the ECO 1 log in the folder that the flow gate reads
folder = Path(sys.argv[1]) if len(sys.argv) > 1 else checked_file("eco1-flow-check", r"--logs\s+(\S+)")
path = folder / "6_0_eco1.log"
if not path.exists():
    sys.exit(f"fault: {path} is missing")
print(f"fault: damaging {path}", flush=True)

# Change the router's final count
text, count = re.subn(r"^(eco1: detailed routing ended with )\d+( violations)$", rf"\g<1>{VIOLATIONS}\g<2>",
                      path.read_text(errors="replace"), flags=re.M)
if count != 1:
    sys.exit(f"fault: no final violation count in {path}")
print(f"fault: the ECO 1 routing ends with {VIOLATIONS} violations", flush=True)
write_over(path, text)
