#!/usr/bin/env python3
"""SLVT share check"""

import argparse
import collections
import re
import sys

LIMIT_PCT = 32.0
MACROS = ("fakeram_256x64", "fakeram7_256x32")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_")
STANDARD = re.compile(r"\w+_ASAP7_75t_(L|R|SL|SRAM)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def fail(tool, message):
    print(f"{tool}: FAIL {message}", flush=True)
    sys.exit(1)


def read_def(path, tool):
    """Instances of a DEF as (name, master, placed)."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(tool, f"{path} has no COMPONENTS section")
    instances = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"- (\S+) (\S+)", entry)
        if not head:
            fail(tool, f"cannot read the component '{entry[:80]}' in {path}")
        placed = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) ", entry) is not None
        instances.append((head.group(1), head.group(2), placed))
    if len(instances) != int(section.group(1)):
        fail(tool, f"{path} declares {section.group(1)} components and holds {len(instances)}")
    return instances


def read_verilog(path, tool):
    """Instances of a flat Verilog netlist as (name, master, None)."""
    instances = []
    modules = 0
    for line in open(path):
        found = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if found and found.group(1) not in VERILOG_WORDS:
            instances.append((found.group(2), found.group(1), None))
        elif re.match(r"\s*module\s", line):
            modules += 1
    if modules != 1:
        fail(tool, f"{path} holds {modules} modules, not one flat module")
    return instances


def read_cells(path, tool):
    print(f"{tool}: reading {path}", flush=True)
    try:
        instances = read_def(path, tool) if path.endswith(".def") else read_verilog(path, tool)
    except OSError as error:
        fail(tool, str(error))
    if not instances:
        fail(tool, f"{path} holds no instance")
    return instances


def classify(master):
    """'macro', 'physical' or the threshold flavour of a standard cell; None when unknown."""
    if master in MACROS:
        return "macro"
    if PHYSICAL.match(master):
        return "physical"
    found = STANDARD.match(master)
    return FLAVOURS[found.group(1)] if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="routed DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = collections.Counter()
    unknown = collections.Counter()
    for _, master, _ in read_cells(args.design, "check_vt_share"):
        kind = classify(master)
        if kind is None:
            unknown[master] += 1
        else:
            counts[kind] += 1
    if unknown:
        fail("check_vt_share", f"masters of no known kind: {', '.join(sorted(unknown)[:5])}")

    # Count the share of the logic cells, without fill, tap and decap cells
    logic = sum(count for kind, count in counts.items() if kind not in ("macro", "physical"))
    if logic == 0:
        fail("check_vt_share", "no standard logic cell found")
    for flavour in FLAVOURS.values():
        print(f"check_vt_share: {flavour:5} {counts[flavour]:7d}  {100 * counts[flavour] / logic:5.1f}%", flush=True)
    print(f"check_vt_share: {logic} logic cells counted (tie cells included), {counts['physical']} fill, tap and "
          f"decap cells and {counts['macro']} macros left out", flush=True)

    share = 100 * counts["SLVT"] / logic
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check_vt_share: {verdict} SLVT share {share:.1f}% (limit {args.limit:.0f}%)", flush=True)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
