#!/usr/bin/env python3
"""Port cell and scan wire check"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, lef_cells  # noqa: E402

CLOCK_PORTS = {"clk", "csr_clk"}
SUPPLY_PORTS = {"VDD", "VSS"}

parser = argparse.ArgumentParser(description="hold each port's first cell near its pin and measure the scan chains' wire")
parser.add_argument("def_file", help="placed or final DEF")
parser.add_argument("--chains", help="scan_chains.txt of the layout, for the scan wire")
parser.add_argument("--input-um", type=float, default=6.1, help="largest distance of an input's first cell from its pin")
parser.add_argument("--scan-output-um", type=float, default=8.0, help="largest distance of a scan output's driver from its pin")
arguments = parser.parse_args()

flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    print("FAIL check_port_cells: FLOW_HOME is not set", flush=True)
    sys.exit(1)
sizes, _ = lef_cells(os.path.join(flow_home, "platforms", "asap7"))
design = Def(arguments.def_file)


def cell_box(inst):
    master, location = design.components[inst]
    if location is None:
        print(f"FAIL check_port_cells: {inst} is not placed", flush=True)
        sys.exit(1)
    if master not in sizes:
        print(f"FAIL check_port_cells: no size for {master} of {inst}", flush=True)
        sys.exit(1)
    width, height = sizes[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


# Measure each port's nearest cell on its net, from the pin to the cell's outline
failures = []
worst = {"INPUT": (0.0, None, None), "OUTPUT": (0.0, None, None), "scan_out": (0.0, None, None)}
measured = 0
for port, (net, _, location) in sorted(design.pins.items()):
    if port in CLOCK_PORTS or port in SUPPLY_PORTS:
        continue
    cells = [inst for inst, _ in design.nets.get(net, []) if inst != "PIN"]
    if not cells:
        continue
    if location is None:
        failures.append(f"{port} has no placed pin")
        continue
    nearest = min((distance(location, cell_box(inst)), inst) for inst in cells)
    measured += 1
    direction = design.directions.get(port)
    kind = "scan_out" if port.startswith("scan_out") else direction
    if kind not in worst:
        failures.append(f"{port} has direction {direction}")
        continue
    if nearest[0] > worst[kind][0]:
        worst[kind] = (nearest[0], port, nearest[1])
    if kind == "INPUT" and nearest[0] > arguments.input_um:
        failures.append(f"input {port}: first cell {nearest[1]} {nearest[0]:.1f} um from its pin (at most {arguments.input_um})")
    if kind == "scan_out" and nearest[0] > arguments.scan_output_um:
        failures.append(f"{port}: driver {nearest[1]} {nearest[0]:.1f} um from its pin (at most {arguments.scan_output_um})")

print(f"check_port_cells: {measured} ports measured in {arguments.def_file}", flush=True)
for kind, (value, port, inst) in worst.items():
    label = {"INPUT": "inputs", "OUTPUT": "outputs", "scan_out": "scan outputs"}[kind]
    print(f"check_port_cells: worst of the {label}: {value:.1f} um at {port} ({inst})", flush=True)

# Sum the scan wire as Manhattan steps between cell centres along each chain, pins included
if arguments.chains:
    def centre(inst):
        box = cell_box(inst)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    chains = {}
    for line in open(arguments.chains):
        chain, inst = line.split()
        chains.setdefault(int(chain), []).append(inst)
    total = 0.0
    ends = 0.0
    for chain, members in sorted(chains.items()):
        missing = [inst for inst in members if inst not in design.components]
        if missing:
            failures.append(f"chain {chain}: {len(missing)} flops of {arguments.chains} are not in the layout")
            continue
        points = [centre(inst) for inst in members]
        inner = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        start = design.pins[f"scan_in[{chain}]"][2]
        end = design.pins[f"scan_out[{chain}]"][2]
        outer = abs(start[0] - points[0][0]) + abs(start[1] - points[0][1]) + abs(end[0] - points[-1][0]) + abs(end[1] - points[-1][1])
        total += inner + outer
        ends += outer
    print(f"check_port_cells: scan wire {total / 1000:.2f} mm over {len(chains)} chains, "
          f"{ends / 1000:.2f} mm of it between the pins and the chains' end flops", flush=True)

for failure in failures:
    print(f"FAIL check_port_cells: {failure}", flush=True)
if failures:
    sys.exit(1)
print("PASS check_port_cells", flush=True)
