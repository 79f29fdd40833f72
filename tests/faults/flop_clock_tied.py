#!/usr/bin/env python3
# Functional flop clocked from a tie-low cell in the placed DEF

import re
import sys

from built import chosen_file, write_over

SPARE = "spare_"

# Find the placed DEF that the floorplan check reads
path = chosen_file(sys.argv, "spare-check-floorplan", r"--placed\s+(\S+)")
text = path.read_text()
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not components or not nets:
    sys.exit(f"fault: no COMPONENTS or NETS section in {path}")

# Take the first scan flop that is no spare and the first tie-low cell
flop = next((name for name in re.findall(r"^\s*- (\S+) SDFH\w+ ", components.group(1), re.M)
             if not name.startswith(SPARE)), None)
tie = re.search(r"^\s*- (\S+) TIELO\w+ ", components.group(1), re.M)
if not flop or not tie:
    sys.exit(f"fault: no functional scan flop or no tie-low cell in {path}")
tie = tie.group(1)

# Find the flop's clock net and the tie cell's output net
owners = {}
for entry in nets.group(1).split(";"):
    head = re.match(r"\s*- (\S+)", entry)
    if not head:
        continue
    pins = entry.split("+")[0]
    if f"( {flop} CLK )" in pins:
        owners["clock"] = head.group(1)
    if f"( {tie} L )" in pins:
        owners["tie"] = head.group(1)
if set(owners) != {"clock", "tie"}:
    sys.exit(f"fault: {flop}/CLK or {tie}/L is on no net in {path}")

# Move the clock pin from its clock net onto the tie-low net
section, count = re.subn(r" \( %s CLK \)" % re.escape(flop), "", nets.group(1))
if count != 1:
    sys.exit(f"fault: {flop}/CLK is on {count} nets in {path}")
section, count = re.subn(r"\( %s L \)" % re.escape(tie), lambda found: f"{found.group(0)} ( {flop} CLK )", section)
if count != 1:
    sys.exit(f"fault: {tie}/L is on {count} nets in {path}")
print(f"fault: CLK of {flop} moved from {owners['clock']} to {owners['tie']}, the output of {tie}", flush=True)
write_over(path, text[:nets.start(1)] + section + text[nets.end(1):])
