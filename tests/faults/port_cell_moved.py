#!/usr/bin/env python3
# Scan output driver moved away from its pin in the final DEF

import re
import sys

from built import chosen_file, write_over

PORT = "scan_out[2]"

# Find the final DEF that the port cell check reads
path = chosen_file(sys.argv, "g1600-port-check", r"check_port_cells\.py\s+(\S+)")
text = path.read_text()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
pin = re.search(r"^\s*- %s \+ NET (\S+)" % re.escape(PORT), text, re.M)
if not units or not pin:
    sys.exit(f"fault: no units or no pin {PORT} in {path}")
net = re.search(r"^\s*- %s\s(.*?);" % re.escape(pin.group(1)), text[text.index("\nNETS "):], re.S | re.M)
if not net:
    sys.exit(f"fault: no net {pin.group(1)} in {path}")
driver = [inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", net.group(1).split("+")[0]) if inst != "PIN"]
if len(driver) != 1:
    sys.exit(f"fault: {PORT} has {len(driver)} cells in {path}")

# Move the driver 30 um north, into the core
pattern = re.compile(r"^(\s*- %s \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))" % re.escape(driver[0]), re.M)
step = 30 * int(units.group(1))
text, count = pattern.subn(lambda found: f"{found.group(1)}{found.group(2)} {int(found.group(3)) + step}{found.group(4)}", text)
if count != 1:
    sys.exit(f"fault: {driver[0]} is not placed in {path}")
print(f"fault: {driver[0]}, the driver of {PORT}, moved 30 um north", flush=True)
write_over(path, text)
