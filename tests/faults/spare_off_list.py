#!/usr/bin/env python3
# Spare input moved onto a functional net in the ECO layout, for a spare that is not on the ECO's list

import csv
import re
import sys

from built import checked_file, chosen_file, write_over

ROLE = "nand2_1"
PIN = "A"

# Find the ECO's final DEF, the last one that the spare check reads, and the ECO's list of used spares
path = chosen_file(sys.argv, "eco2-spare-check", r"check_spares\.py(?:\s+\S+\.def)*\s+(\S+\.def)")
listing = sys.argv[2] if len(sys.argv) > 2 else checked_file("eco2-spare-check", r"--used\s+(\S+)")
try:
    listed = {row["instance"] for row in csv.DictReader(open(listing, newline=""))}
except (OSError, KeyError) as error:
    sys.exit(f"fault: cannot read the used list {listing}: {error}")
text = path.read_text()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
numbers = sorted(int(number) for number in re.findall(r"^\s*- spare_(\d+)_%s " % ROLE, text, re.M))
numbers = [number for number in numbers if not any(name.startswith(f"spare_{number}_") for name in listed)]
if start < 0 or end < 0 or not numbers:
    sys.exit(f"fault: no NETS section or no spare {ROLE} of an island off {listing} in {path}")
spare = f"spare_{numbers[0]}_{ROLE}"
connection = f" ( {spare} {PIN} )"

# Find the tie net that holds the pin, and the first net from a gate output to two or more functional pins
tie = None
functional = None
for entry in re.finditer(r"^\s*- (\S+)([^;]*);", text[start:end], re.M):
    head = entry.group(2).split("+")[0]
    if entry.group(1) == f"spare_{numbers[0]}_low":
        tie = entry
    elif functional is None and not entry.group(1).startswith("spare_"):
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        cells = [(inst, pin) for inst, pin in pins if inst != "PIN" and not inst.startswith("spare_")]
        drivers = [inst for inst, pin in cells if pin == "Y"]
        if len(cells) == len(pins) and len(drivers) == 1 and len(cells) >= 3:
            functional = entry
    if tie and functional:
        break
if tie is None or connection not in tie.group(0).split("+")[0]:
    sys.exit(f"fault: {spare} {PIN} is not on spare_{numbers[0]}_low in {path}")
if functional is None:
    sys.exit(f"fault: no functional net in {path}")

# Take the pin off the tie net and put it on the functional net
pieces = sorted([(tie.start(), tie.end(), tie.group(0).replace(connection, "", 1)),
                 (functional.start(), functional.end(), functional.group(0).replace(
                     f"- {functional.group(1)} ", f"- {functional.group(1)}{connection} ", 1))])
nets = text[start:end]
moved = nets[:pieces[0][0]] + pieces[0][2] + nets[pieces[0][1]:pieces[1][0]] + pieces[1][2] + nets[pieces[1][1]:]
print(f"fault: {spare} {PIN} moved from spare_{numbers[0]}_low onto {functional.group(1)}, "
      f"and {spare} is not on {listing}", flush=True)
write_over(path, text[:start] + moved + text[end:])
