#!/usr/bin/env python3
"""Stand-in change for the ECO routing stage"""

import argparse
import math
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    sys.exit(f"eco_route_standin: {message}")


def split_def(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS\n")
    if start < 0 or end < 0:
        fail("no NETS section")
    head_end = text.index("\n", start + 1) + 1
    return text[:head_end], text[head_end:end + 1], text[end + 1:]


def net_entries(body):
    entries = []
    for chunk in re.split(r"(?m)^(?=    - )", body):
        if chunk:
            entries.append(chunk)
    return entries


def entry_name(entry):
    return entry.split(None, 2)[1]


def entry_header(entry):
    """Connections and attributes of a net entry, without its wiring"""
    lines = entry.splitlines()
    header = []
    for line in lines:
        if line.startswith("      + ROUTED") or line.startswith("      + FIXED") or line.startswith("      + COVER"):
            break
        header.append(line)
    text = " ".join(part.strip() for part in header)
    text = text.rstrip(";").strip()
    connections = CONNECTION.findall(text)
    attributes = text[text.rfind(")") + 1:].strip() if connections else text.split(None, 2)[2]
    return connections, attributes


def write_entry(name, connections, attributes):
    """Net entry without wiring, wrapped like the router's own writer"""
    words = [f"( {inst} {pin} )" for inst, pin in connections]
    lines = []
    for index in range(0, max(len(words), 1), 7):
        lines.append(" ".join(words[index:index + 7]))
    lines[0] = f"    - {name} {lines[0]}".rstrip()
    for index in range(1, len(lines)):
        lines[index] = "      " + lines[index]
    lines[-1] = f"{lines[-1]} {attributes} ;"
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF to change")
    parser.add_argument("--island", type=int, required=True, help="spare island number")
    parser.add_argument("--out", required=True, help="patched DEF")
    parser.add_argument("--nets", required=True, help="file of the changed nets")
    args = parser.parse_args()

    with open(args.def_file) as stream:
        text = stream.read()
    head, body, tail = split_def(text)
    entries = net_entries(body)
    names = [entry_name(entry) for entry in entries]
    index_of = {name: index for index, name in enumerate(names)}

    # Find the cells' places
    places = {}
    for match in re.finditer(r"(?m)^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", head):
        places[match.group(1)] = (int(match.group(3)), int(match.group(4)))

    island = f"spare_{args.island}"
    low, high = f"{island}_low", f"{island}_high"
    for name in (low, high):
        if name not in index_of:
            fail(f"no tie net {name}")

    # Connect each spare input to the nearest routed signal net
    moves = [(f"{island}_nand2_0", "A", low), (f"{island}_nor2_0", "A", high)]
    taken = set()
    plan = []
    for inst, pin, tie in moves:
        if inst not in places:
            fail(f"no cell {inst}")
        x, y = places[inst]
        best = None
        for entry in entries:
            name = entry_name(entry)
            if name.startswith("spare_") or name in taken:
                continue
            if "+ USE SIGNAL" not in entry[:2000] or "NONDEFAULTRULE" in entry[:2000]:
                continue
            if "+ ROUTED" not in entry:
                continue
            connections, _ = entry_header(entry)
            if len(connections) > 12:
                continue
            for other, _pin in connections:
                if other in places:
                    distance = math.dist(places[other], (x, y))
                    if best is None or distance < best[0]:
                        best = (distance, name)
        if best is None:
            fail(f"no signal net near {inst}")
        taken.add(best[1])
        plan.append((inst, pin, tie, best[1]))
        print(f"eco_route_standin: {inst} {pin} moves from {tie} to {best[1]} ({best[0] / 1000:.2f} um away)")

    # Drive a new net from a spare output into another spare's input
    new_net = f"{island}_eco_0"
    if new_net in index_of:
        fail(f"net {new_net} exists already")
    driver, load = (f"{island}_nand2_0", "Y"), (f"{island}_inv_0", "A")
    print(f"eco_route_standin: new net {new_net} from {driver[0]} {driver[1]} to {load[0]} {load[1]}")

    headers = {}
    for name in {low, high} | taken:
        headers[name] = entry_header(entries[index_of[name]])
    for inst, pin, tie, target in plan:
        headers[tie][0].remove((inst, pin))
        headers[target][0].append((inst, pin))
    headers[low][0].remove(load)
    if any(driver in connections for connections, _ in headers.values()):
        fail(f"{driver[0]} {driver[1]} is connected already")

    # Write the changed nets without their wiring
    for name, (connections, attributes) in headers.items():
        entries[index_of[name]] = write_entry(name, connections, attributes)
    entries.append(write_entry(new_net, [driver, load], "+ USE SIGNAL"))
    count = re.search(r"\nNETS (\d+) ;\n$", head)
    if not count:
        fail("no NETS count line")
    head = head[:count.start()] + f"\nNETS {len(entries)} ;\n"

    with open(args.out, "w") as stream:
        stream.write(head + "".join(entries) + tail)
    changed = sorted(headers) + [new_net]
    with open(args.nets, "w") as stream:
        stream.write("\n".join(changed) + "\n")
    print(f"eco_route_standin: wrote {args.out} and {len(changed)} changed nets to {args.nets}")


if __name__ == "__main__":
    main()
