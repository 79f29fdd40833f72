#!/usr/bin/env python3
"""Differences between two releases' timing models"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty import Table, cell_pins, parse  # noqa: E402

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def fail(message):
    print(f"compare_models: FAIL: {message}")
    sys.exit(1)


def arcs(path):
    # Collect each arc's tables by pin, related pin and timing type
    try:
        library = parse(path)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    cells = library.find("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, expected one")
    cell, pins = cell_pins(library, cells[0].args[0])
    found = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            key = (name, timing.attributes.get("related_pin", "").strip('"'), timing.attributes.get("timing_type", ""))
            for table_kind in TABLES:
                for group in timing.find(table_kind):
                    found[key + (table_kind,)] = Table(library, group)
    area = float(cell.attributes.get("area", "nan"))
    return cells[0].args[0], area, set(pins), found


def main():
    parser = argparse.ArgumentParser(description="Compare the timing models of two releases, corner by corner.")
    parser.add_argument("--old", required=True, help="folder of the older release's models")
    parser.add_argument("--new", required=True, help="folder of the newer release's models")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--load", default=4.0, type=float, help="output load to compare at, in fF (the port budgets' load)")
    arguments = parser.parse_args()

    for corner in arguments.corners.split(","):
        old_path = Path(arguments.old) / f"occlusion_blender_{corner}.lib"
        new_path = Path(arguments.new) / f"occlusion_blender_{corner}.lib"
        old_name, old_area, old_pins, old_arcs = arcs(old_path)
        new_name, new_area, new_pins, new_arcs = arcs(new_path)
        if old_name != new_name or old_pins != new_pins:
            fail(f"{corner}: the cells or their pins differ ({old_name}, {new_name})")
        missing = sorted(set(old_arcs) ^ set(new_arcs))
        if missing:
            fail(f"{corner}: {len(missing)} arcs are in one model only, first {missing[0]}")
        print(f"compare_models: {corner}: {len(old_arcs)} tables, area {old_area:.2f} to {new_area:.2f} um2")

        # Largest change of each kind of arc, in ps
        largest = {}
        for key, table in old_arcs.items():
            # Look both tables up at every slew point of the older one and at the given load, since the two may
            # be sampled apart
            other = new_arcs[key]
            if table.variables != other.variables:
                fail(f"{corner}: {key} has tables over other variables")
            points = [{}]
            for variable, axis in zip(table.variables, table.axes):
                if "capacitance" in variable:
                    axis = [arguments.load]
                points = [dict(point, **{variable: value}) for point in points for value in axis]
            change = max((other.lookup(**point) - table.lookup(**point) for point in points), key=abs)
            kind = key[2]
            if kind not in largest or abs(change) > abs(largest[kind][0]):
                largest[kind] = (change, key)
        for kind, (change, key) in sorted(largest.items()):
            print(f"compare_models: {corner}: {kind:22s} largest change {change:+8.2f} ps at {key[0]} from {key[1]} "
                  f"({key[3]})")
    print("compare_models: done")


if __name__ == "__main__":
    main()
