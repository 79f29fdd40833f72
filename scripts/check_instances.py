#!/usr/bin/env python3
"""Instance count check"""

import argparse
import collections
import sys

from check_vt_share import MACROS, classify, fail, read_cells

PLANNED = 80000
# At +20% the fixed core would be about 76% full, and at -20% the count is still far above the one-lane 45,000.
BAND = 0.20
MACRO_COUNTS = {"fakeram_256x64": 8, "fakeram7_256x32": 5}
SPARE = "spare_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="placed and final DEF files")
    parser.add_argument("--planned", type=int, default=PLANNED)
    parser.add_argument("--band", type=float, default=BAND, help="allowed deviation as a fraction")
    args = parser.parse_args()

    failures = 0
    low, high = args.planned * (1 - args.band), args.planned * (1 + args.band)
    for path in args.defs:
        if not path.endswith(".def"):
            fail("check_instances", f"{path} is not a DEF")
        kinds = collections.Counter()
        masters = collections.Counter()
        unplaced = []
        unknown = set()
        spares = 0
        for name, master, placed in read_cells(path, "check_instances"):
            kind = classify(master)
            if kind is None:
                unknown.add(master)
                continue
            if kind == "physical":
                continue
            kinds["macro" if kind == "macro" else "standard"] += 1
            masters[master] += 1
            spares += name.startswith(SPARE)
            if not placed:
                unplaced.append(name)
        if unknown:
            fail("check_instances", f"masters of no known kind in {path}: {', '.join(sorted(unknown)[:5])}")

        # Count standard cells and macros, without fill, tap and decap cells
        total = kinds["standard"] + kinds["macro"]
        deviation = 100 * (total - args.planned) / args.planned
        inside = low <= total <= high and not unplaced
        print(f"check_instances: {'PASS' if inside else 'FAIL'} {total} placed instances ({kinds['standard']} standard "
              f"cells, tie cells included, and {kinds['macro']} macros), {deviation:+.1f}% against {args.planned} "
              f"(band {low:.0f} to {high:.0f})", flush=True)
        if unplaced:
            print(f"check_instances: {len(unplaced)} instances unplaced, first {unplaced[0]}", flush=True)
        failures += not inside

        # Report the spare cells apart. The band still holds them, because they fill the core like any other cell.
        print(f"check_instances: {total} placed instances ({total - spares} without {spares} spare cells, {SPARE}*)",
              flush=True)

        # Check the SRAM macros
        found = {master: masters[master] for master in MACROS}
        complete = found == MACRO_COUNTS
        print(f"check_instances: {'PASS' if complete else 'FAIL'} SRAM macros "
              + ", ".join(f"{found[master]} {master} (expected {MACRO_COUNTS[master]})" for master in MACROS), flush=True)
        failures += not complete

    print(f"check_instances: {'FAIL' if failures else 'PASS'}", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
