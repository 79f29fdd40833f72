#!/usr/bin/env python3
"""ECO 1 on the spare islands"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import ROLES, Layout, Unreadable, find_islands, read_cells  # noqa: E402

# Synthesis numbers its own cells afresh on every run, so only the other names are looked up in 1.4
GENERATED = re.compile(r"_\d+_$")
FIX_KINDS = {"AND4": "AND4", "AND2": "AND2", "INV": "INV"}
BUFFERS = re.compile(r"(BUF|HB)")

# Spare roles that can stand in for each gate, plainest first
STAND_INS = {
    "NAND2": ["nand2_0", "nand2_1", "nand3", "aoi22"],
    "NOR2": ["nor2_0", "nor2_1", "nor3", "oai22"],
    "INV": ["inv_0", "inv_1", "inv_2", "xor2", "xnor2"],
    "AND2": ["and2", "ao22"],
}


def fail(message):
    print(f"FAIL spare_map: {message}", flush=True)
    sys.exit(1)


def centre(layout, cells, name):
    master, _, x, y, _ = layout.components[name]
    return x + cells[master].width / 2, y + cells[master].height / 2


def box_distance(point, box):
    return max(box[0] - point[0], 0.0, point[0] - box[2]) + max(box[1] - point[1], 0.0, point[1] - box[3])


def plan(and4, and2, inverters, free):
    """Gates of each stand-in class that the fix needs with the fewest cells, and how the AND2s are made."""
    best = None
    for plain in range(min(and2, free["AND2"]) + 1):
        for nand_pairs in range(and2 - plain + 1):
            nor_pairs = and2 - plain - nand_pairs
            need = {"AND2": plain, "NAND2": 2 * and4 + nand_pairs, "NOR2": and4 + nor_pairs,
                    "INV": inverters + nand_pairs + 2 * nor_pairs}
            if all(need[kind] <= free[kind] for kind in need) and (best is None or sum(need.values()) < sum(best[0].values())):
                best = (need, (plain, nand_pairs, nor_pairs))
    return best


parser = argparse.ArgumentParser(description="map the gates of ECO 1 onto the spare islands of a 1.4 layout")
parser.add_argument("--eco1-def", required=True, help="final DEF of release 1.1")
parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of release 1.4")
arguments = parser.parse_args()

flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set")
try:
    cells, site = read_cells(os.path.join(flow_home, "platforms", "asap7"))
    eco1 = Layout(arguments.eco1_def, cells, site)
    layout = Layout(arguments.def_file, cells, site)
except Unreadable as error:
    fail(str(error))

# Sort ECO 1's instances into gates and buffers
added = {name: master for name, (master, *_) in eco1.components.items() if name.startswith("eco1_")}
nets = [name for name in eco1.nets if name.startswith("eco1_")]
kinds = collections.Counter()
buffers = []
for name, master in added.items():
    kind = re.match(r"[A-Z]+\d*", master).group(0)
    if BUFFERS.match(master):
        buffers.append(name)
    elif kind in FIX_KINDS:
        kinds[FIX_KINDS[kind]] += 1
    else:
        fail(f"no stand-in for {master} of {name}")
gates = sum(kinds.values())
if not gates:
    fail(f"no eco1_* cells in {arguments.eco1_def}")
print(f"spare_map: {len(added) + len(nets)} eco1_* names in {arguments.eco1_def}: {len(added)} instances "
      f"({gates} gates: {kinds['AND4']} AND4, {kinds['AND2']} AND2, {kinds['INV']} INV; {len(buffers)} buffers) "
      f"and {len(nets)} nets", flush=True)

# Find the cells that ECO 1 connects to, and their centre in 1.4
neighbours = set()
for pins in eco1.nets.values():
    instances = {inst for inst, _ in pins}
    if any(inst in added for inst in instances):
        neighbours |= {inst for inst in instances if inst != "PIN" and inst not in added}
named = sorted(inst for inst in neighbours if not GENERATED.search(inst))
found = [inst for inst in named if inst in layout.components and layout.components[inst][2] is not None]
if not found:
    fail(f"none of the {len(named)} named cells next to ECO 1 is placed in {arguments.def_file}")
points = [centre(layout, cells, inst) for inst in found]
spot = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
print(f"spare_map: ECO 1 connects to {len(neighbours)} cells, {len(named)} of them with names from the RTL; "
      f"{len(found)} found in {arguments.def_file}, centred at ({spot[0]:.2f}, {spot[1]:.2f})", flush=True)

# Measure ECO 1's own gates from the same cells in its own layout
old_points = [centre(eco1, cells, inst) for inst in found if inst in eco1.components]
old_spot = (sum(x for x, _ in old_points) / len(old_points), sum(y for _, y in old_points) / len(old_points))
old_reach = max(abs(centre(eco1, cells, name)[0] - old_spot[0]) + abs(centre(eco1, cells, name)[1] - old_spot[1])
                for name in added)

# Take the islands nearest the spot until the fix fits
islands, _ = find_islands(layout)
order = []
for number, members in islands.items():
    placed = [layout.components[name] for name in members.values() if layout.components[name][2] is not None]
    if len(placed) != len(members):
        continue
    box = (min(x for _, _, x, _, _ in placed), min(y for _, _, _, y, _ in placed),
           max(x + cells[master].width for master, _, x, _, _ in placed),
           max(y + cells[master].height for master, _, _, y, _ in placed))
    order.append((box_distance(spot, box), number))
order.sort()
taken = []
free = collections.Counter()
best = None
for distance, number in order:
    taken.append((distance, number))
    for kind, roles in STAND_INS.items():
        free[kind] += sum(role in islands[number] for role in roles)
    best = plan(kinds["AND4"], kinds["AND2"], kinds["INV"], free)
    if best:
        break
if not best:
    fail(f"the {len(order)} islands of {arguments.def_file} cannot take ECO 1")
need, (plain, nand_pairs, nor_pairs) = best

# Count the spares used, plainest stand-in and nearest island first
used = collections.Counter()
reach = 0.0
for kind, count in need.items():
    pool = sorted((STAND_INS[kind].index(role), distance, number, role) for distance, number in taken
                  for role in STAND_INS[kind] if role in islands[number])
    for _, _, number, role in pool[:count]:
        used[ROLES[role]] += 1
        x, y = centre(layout, cells, islands[number][role])
        reach = max(reach, abs(x - spot[0]) + abs(y - spot[1]))
print(f"spare_map: {len(taken)} islands taken: " +
      ", ".join(f"{number} at {distance:.2f} um" for distance, number in taken), flush=True)
print(f"spare_map: {sum(used.values())} spares used: " + ", ".join(f"{count} {kind}" for kind, count in sorted(used.items())),
      flush=True)
print(f"spare_map: each AND4 as NOR2 of two NAND2, and the {kinds['AND2']} AND2 as {plain} AND2 or AO22, "
      f"{nand_pairs} NAND2 with an inverter and {nor_pairs} NOR2 of two inverters", flush=True)
print(f"spare_map: the spares take {sum(used.values())} cells on {len(taken)} islands, the farthest island edge "
      f"{taken[-1][0]:.2f} um and the farthest cell centre {reach:.2f} um from the spot", flush=True)
print(f"spare_map: ECO 1 took {gates} cells in its own layout, the farthest cell centre {old_reach:.2f} um "
      f"from the same registers' centre ({old_spot[0]:.2f}, {old_spot[1]:.2f})", flush=True)
