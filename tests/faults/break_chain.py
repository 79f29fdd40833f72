#!/usr/bin/env python3
# Scan chain list with a flop missing

import sys

from built import chosen_file, write_over

CHAIN = "7"

# Find the chain list that scan-check reads
path = chosen_file(sys.argv, "scan-check", r"--chains\s+(\S+)")
lines = path.read_text().splitlines(keepends=True)

# Drop the middle flop of one chain, so that the list breaks the chain where the netlist still runs through it
members = [index for index, line in enumerate(lines) if line.split()[:1] == [CHAIN]]
if len(members) < 3:
    sys.exit(f"fault: chain {CHAIN} has {len(members)} flops in {path}")
dropped = members[len(members) // 2]
print(f"fault: flop {len(members) // 2} of chain {CHAIN} ({lines[dropped].split()[1]}) left out of {len(members)}",
      flush=True)
del lines[dropped]
write_over(path, "".join(lines))
