#!/usr/bin/env python3
# Spare flop put to use in the ECO layout with its scan pins left on the tie net

import re
import sys

from built import chosen_file, write_over

# Find the layout that the floorplan check of ECO 2 reads
path = chosen_file(sys.argv, "eco2-check-floorplan", r"--placed\s+(\S+)")
text = path.read_text()
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not nets:
    sys.exit(f"fault: no NETS section in {path}")

# Map every pin to its net
net_of = {}
pins_of = {}
for entry in re.finditer(r"^\s*- (\S+)([^;]*);", nets.group(1), re.M):
    pins = re.findall(r"\( (\S+) (\S+) \)", entry.group(2).split("+")[0])
    pins_of[entry.group(1)] = pins
    for inst, pin in pins:
        net_of[inst, pin] = entry.group(1)

# Take the first spare flop whose clock is off its island's tie nets and which is on a chain
flop = None
for name in sorted(set(inst for inst, pin in net_of if pin == "CLK" and inst.startswith("spare_"))):
    island = re.match(r"spare_(\d+)_", name)
    if not island or net_of.get((name, "CLK")) in (f"spare_{island.group(1)}_low", f"spare_{island.group(1)}_high"):
        continue
    following = [(inst, pin) for inst, pin in pins_of.get(net_of.get((name, "QN")), []) if pin == "SI"]
    if net_of.get((name, "SI")) and net_of.get((name, "SE")) and len(following) == 1:
        flop = name
        break
if flop is None:
    sys.exit(f"fault: no used spare flop on a chain in {path}")
tie = f"spare_{island.group(1)}_low"
scan_in = net_of[flop, "SI"]
enable = net_of[flop, "SE"]
after = following[0][0]
if tie not in pins_of:
    sys.exit(f"fault: no net {tie} in {path}")

# Put the spare's scan input and enable back on the tie net and join the hop around it
moves = [(scan_in, tie, flop, "SI"), (enable, tie, flop, "SE"), (net_of[flop, "QN"], scan_in, after, "SI")]
section = nets.group(1)
for source, target, inst, pin in moves:
    connection = f" ( {inst} {pin} )"
    head = re.compile(r"^(\s*- %s(?= ))([^;+]*?)%s" % (re.escape(source), re.escape(connection)), re.M)
    section, count = head.subn(lambda found: found.group(1) + found.group(2), section, 1)
    if count != 1:
        sys.exit(f"fault: {inst} {pin} is not on {source} in {path}")
    section, count = re.subn(r"^(\s*- %s)( |$)" % re.escape(target), lambda found: found.group(1) + connection + found.group(2),
                             section, 1, re.M)
    if count != 1:
        sys.exit(f"fault: no net {target} in {path}")
    print(f"fault: {inst} {pin} moved from {source} to {target}", flush=True)
write_over(path, text[:nets.start(1)] + section + text[nets.end(1):])
