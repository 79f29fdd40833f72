#!/usr/bin/env python3
"""Logic cones of the registers that ECO 1 changes"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Cells that end a cone: registers, clock gates and SRAM macros
SOURCE_CELL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ALIAS = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)


def fail(message):
    print(f"eco1_cone: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    text = path.read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {pin: net.replace(" ", "") for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    aliases = {target.replace(" ", ""): source.replace(" ", "") for target, source in ALIAS.findall(body)}
    if not cells:
        fail(f"no cell read from {path}")
    return cells, drivers, aliases


def cone(netlist, registers):
    cells, drivers, aliases = netlist
    members = set()
    nets = set()
    pending = []
    for register in registers:
        if register not in cells:
            fail(f"no register {register}")
        data = cells[register][1].get("D")
        if not data:
            fail(f"{register} has no data pin")
        pending.append(data)
    while pending:
        net = pending.pop()
        while net in aliases and net not in drivers:
            net = aliases[net]
        if net in nets:
            continue
        nets.add(net)
        driver = drivers.get(net)
        if driver is None or driver in members:
            continue
        master, connections = cells[driver]
        if SOURCE_CELL.match(master):
            continue
        members.add(driver)
        pending.extend(net for pin, net in connections.items() if pin not in OUTPUT_PINS and net)
    return members, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="netlist of release 1.0")
    parser.add_argument("--after", required=True, type=Path, help="netlist with ECO 1")
    parser.add_argument("--register", default=r"u_compare_stage\.cam1\[(\d+)\]\$_DFF_P_",
                        help="pattern of the changed registers, with the bit as its group")
    parser.add_argument("--bits", default="24-39,64-79", help="bits of the changed registers")
    arguments = parser.parse_args()

    bits = set()
    for span in arguments.bits.split(","):
        first, _, last = span.partition("-")
        bits.update(range(int(first), int(last or first) + 1))
    pattern = re.compile(arguments.register)
    figures = {}
    for label, path in (("before", arguments.before), ("after", arguments.after)):
        print(f"eco1_cone: reading {path}", flush=True)
        netlist = read_netlist(path)
        registers = sorted(name for name in netlist[0]
                           if (found := pattern.fullmatch(name)) and int(found.group(1)) in bits)
        if len(registers) != len(bits):
            fail(f"{len(registers)} of {len(bits)} registers found in {path}")
        members, nets = cone(netlist, registers)
        kinds = Counter(netlist[0][name][0] for name in members)
        figures[label] = (members, nets, kinds)
        print(f"eco1_cone: {label}: {len(members)} cells and {len(nets)} nets in the cones of {len(registers)} registers")

    members_before, nets_before, kinds_before = figures["before"]
    members_after, nets_after, kinds_after = figures["after"]
    print(f"eco1_cone: cells {len(members_before)} to {len(members_after)} ({len(members_after) - len(members_before):+d}),"
          f" nets {len(nets_before)} to {len(nets_after)} ({len(nets_after) - len(nets_before):+d})")
    for kind in sorted(set(kinds_before) | set(kinds_after)):
        change = kinds_after[kind] - kinds_before[kind]
        if change:
            print(f"eco1_cone:   {kind:24s} {kinds_before[kind]:4d} {kinds_after[kind]:4d} {change:+4d}")


if __name__ == "__main__":
    main()
