#!/usr/bin/env python3
# SRAM macro lost from the final DEF

import re
import sys

from built import chosen_file, write_over

MACRO = r"u_linebuf.g_row\[4\].u_high.u_macro"

# Find the final DEF that the instance count check reads
path = chosen_file(sys.argv, "check-static", r"check_instances\.py\s+\S+\s+(\S+)")
text = path.read_text()

# Remove the macro of line buffer row 4 with its net connections, and count one component less
entry = re.compile(r"^\s*- %s \S+ [^;]*;\n" % re.escape(MACRO), re.M)
text, removed = entry.subn("", text)
if removed != 1:
    sys.exit(f"fault: no component {MACRO} in {path}")
text = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - 1} ;", text, count=1, flags=re.M)
text, connections = re.subn(r" \( %s \S+ \)" % re.escape(MACRO), "", text)
print(f"fault: {MACRO} removed with {connections} net connections", flush=True)
write_over(path, text)
