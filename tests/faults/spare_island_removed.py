#!/usr/bin/env python3
# Spare island removed from the placed DEF

import os
import re
import sys
from pathlib import Path

import numpy

from built import chosen_file, write_over

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_spares  # noqa: E402

MAX_DISTANCE = 10.0
GRID = 1.0

# Find the placed DEF, the first one that the spare check reads
path = chosen_file(sys.argv, "spare-spare-check", r"check_spares\.py\s+(?:--\S+\s+\S+\s+)*(\S+\.def)")
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    sys.exit("fault: FLOW_HOME is not set")
try:
    cells, site = check_spares.read_cells(os.path.join(flow_home, "platforms", "asap7"))
    layout = check_spares.Layout(str(path), cells, site)
except check_spares.Unreadable as error:
    sys.exit(f"fault: {error}")
islands, _ = check_spares.find_islands(layout)
if len(islands) < 2:
    sys.exit(f"fault: {len(islands)} spare islands in {path}")

# Measure each sample point to its nearest and second nearest island
xs, ys = check_spares.sample_points(layout, GRID)
boxes, owners, numbers = check_spares.island_boxes(layout, cells, islands)
nearest = numpy.empty(len(xs), dtype=int)
second = numpy.empty(len(xs))
for first, distances in check_spares.island_distances(xs, ys, boxes, owners, len(numbers)):
    two = numpy.partition(distances, 1, axis=1)[:, :2]
    nearest[first:first + len(distances)] = numpy.argmin(distances, axis=1)
    second[first:first + len(distances)] = two[:, 1]

# Take the island whose removal leaves the farthest point
left = numpy.zeros(len(numbers))
numpy.maximum.at(left, nearest, second)
position = int(numpy.argmax(left))
number = numbers[position]
point = int(numpy.argmax(numpy.where(nearest == position, second, -1.0)))
if left[position] > MAX_DISTANCE:
    print(f"fault: without island {number}, ({xs[point]:.1f}, {ys[point]:.1f}) is {left[position]:.2f} um "
          f"from the nearest island (at most {MAX_DISTANCE:g})", flush=True)
else:
    print(f"fault: no single island leaves a point over {MAX_DISTANCE:g} um away; removing island {number}, "
          f"the one in the most open area ({left[position]:.2f} um at ({xs[point]:.1f}, {ys[point]:.1f}))", flush=True)

# Drop the island's cells and every net that holds nothing but its pins
text = path.read_text()
prefix = f"spare_{number}_"
for section in ("COMPONENTS", "NETS"):
    found = re.search(r"^%s (\d+) ;\n(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not found:
        sys.exit(f"fault: no {section} section in {path}")
    kept = []
    dropped = 0
    last = 0
    body = found.group(2)
    for entry in re.finditer(r"^\s*- (\S+)([^;]*);\n", body, re.M):
        pins = re.findall(r"\( (\S+) \S+ \)", entry.group(2).split("+")[0])
        if section == "COMPONENTS":
            mine = entry.group(1).startswith(prefix)
        else:
            mine = bool(pins) and all(inst.startswith(prefix) for inst in pins)
            if not mine and any(inst.startswith(prefix) for inst in pins):
                sys.exit(f"fault: net {entry.group(1)} joins island {number} to other cells in {path}")
        if mine:
            kept.append(body[last:entry.start()])
            last = entry.end()
            dropped += 1
    kept.append(body[last:])
    if section == "COMPONENTS" and dropped != len(check_spares.ROLES):
        sys.exit(f"fault: island {number} has {dropped} cells in {path}")
    count = int(found.group(1)) - dropped
    text = text[:found.start()] + f"{section} {count} ;\n" + "".join(kept) + text[found.end(2):]
    print(f"fault: {dropped} entries of island {number} removed from {section}", flush=True)
write_over(path, text)
