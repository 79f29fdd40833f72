#!/usr/bin/env python3
# Buffers and inverters swapped to SLVT in the final DEF

import re
import sys

from built import chosen_file, write_over

# Find the final DEF that the SLVT share check reads
path = chosen_file(sys.argv, "check-static", r"check_vt_share\.py\s+(\S+)")
text = path.read_text()
section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit(f"fault: no COMPONENTS section in {path}")

# Swap every LVT buffer and inverter to its SLVT twin of the same size
pattern = re.compile(r"^(\s*- \S+ (?:BUF|INV)\w*_ASAP7_75t_)L ", re.M)
components, count = pattern.subn(r"\1SL ", section.group(0))
if count == 0:
    sys.exit(f"fault: no LVT buffer or inverter in {path}")
print(f"fault: {count} LVT buffers and inverters swapped to SLVT", flush=True)
write_over(path, text[:section.start()] + components + text[section.end():])
