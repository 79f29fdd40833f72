#!/usr/bin/env python3
# Power by group and by unit

import argparse
import json
import math
import re
import sys
import time
from collections import Counter, defaultdict, deque
from pathlib import Path

GROUPS = ("macro", "sequential", "clock", "combinational")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
BUFFERS = ("BUF", "INV", "HB", "CKINV", "CKBUF")
OUTPUTS = {"Y", "QN", "GCLK", "CON", "SN", "L", "H"}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DRIVER_LIMIT = 5
UNATTRIBUTED_LIMIT = 0.01
SUM_TOLERANCE = 1e-9
PORT = -1
START = time.monotonic()


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def say(message):
    print(f"power_groups: [{time.monotonic() - START:5.1f} s] {message}", flush=True)


def is_macro(cell):
    return cell.startswith("fakeram")


def is_output(cell, pin):
    if is_macro(cell):
        return pin.startswith("rd_out")
    return pin in OUTPUTS


def read_table(path):
    say(f"reading {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header is {header}, not {HEADER}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"{path} line {number} is not parsed: {line.strip()[:100]!r}")
            try:
                values = tuple(float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number} has a bad number: {line.strip()[:100]!r}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number} has a value that is not finite")
            if fields[0] in rows:
                fail(f"{path} line {number} repeats instance {fields[0]}")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} has no instances")
    say(f"  {len(rows)} instances")
    return rows


def read_def(path):
    say(f"reading {path}")
    names = []
    cells = []
    index = {}
    ports = {}
    nets = []
    section = None
    statement = None
    net = None
    connecting = False
    with open(path, buffering=1 << 24) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()

            # find sections
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("PINS "):
                    section = "PINS"
                elif text.startswith("NETS "):
                    section = "NETS"
                    say(f"  {len(names)} components, {len(ports)} ports")
                continue
            if text == "END " + section:
                if statement is not None or net is not None:
                    fail(f"{path} line {number}: {section} ends inside a statement")
                section = None
                continue

            # read components
            if section == "COMPONENTS":
                if text.startswith("- "):
                    if statement is not None:
                        fail(f"{path} line {number}: component without an end")
                    words = text.split()
                    if len(words) < 3:
                        fail(f"{path} line {number} is not parsed: {text[:100]!r}")
                    name = words[1].replace("\\", "")
                    if name in index:
                        fail(f"{path} line {number} repeats component {name}")
                    index[name] = len(names)
                    names.append(name)
                    cells.append(words[2])
                    statement = name
                elif not text.startswith("+") or statement is None:
                    fail(f"{path} line {number} is not parsed: {text[:100]!r}")
                if text.endswith(";"):
                    statement = None
                continue

            # read ports
            if section == "PINS":
                if text.startswith("- "):
                    if statement is not None:
                        fail(f"{path} line {number}: pin without an end")
                    statement = {"name": text.split()[1].replace("\\", "")}
                elif not text.startswith("+") or statement is None:
                    fail(f"{path} line {number} is not parsed: {text[:100]!r}")
                words = text.split()
                for position, word in enumerate(words[:-1]):
                    if word in ("NET", "DIRECTION", "USE") and words[position - 1] == "+":
                        statement.setdefault(word, words[position + 1])
                if text.endswith(";"):
                    ports[statement["name"]] = statement
                    statement = None
                continue

            # read nets up to their first property
            if text.startswith("- "):
                if net is not None:
                    fail(f"{path} line {number}: net {net['name']} has no end")
                words = text.split()
                net = {"name": words[1].replace("\\", ""), "use": "SIGNAL", "pins": []}
                words = words[2:]
                connecting = True
            elif net is None:
                fail(f"{path} line {number} is not parsed: {text[:100]!r}")
            elif connecting and text.startswith("("):
                words = text.split()
            elif text.startswith("+") or text.startswith("NEW"):
                connecting = False
                words = text.split() if "+ USE" in text else []
            else:
                fail(f"{path} line {number} is not parsed: {text[:100]!r}")
            position = 0
            while position < len(words):
                word = words[position]
                if connecting and word == "(":
                    if position + 3 >= len(words) or words[position + 3] != ")" or words[position + 1] == "*":
                        fail(f"{path} line {number}: connection not parsed in net {net['name']}")
                    net["pins"].append((words[position + 1].replace("\\", ""), words[position + 2].replace("\\", "")))
                    position += 4
                    continue
                if word == "+":
                    connecting = False
                    if words[position + 1:position + 2] == ["USE"]:
                        net["use"] = words[position + 2]
                elif word == ";":
                    break
                elif connecting:
                    fail(f"{path} line {number}: unexpected {word!r} in net {net['name']}")
                position += 1
            if text.endswith(";"):
                nets.append(net)
                net = None
                connecting = False
                if len(nets) % 25000 == 0:
                    say(f"  {len(nets)} nets")
    if section is not None:
        fail(f"{path} ends inside {section}")
    if not names or not nets:
        fail(f"{path} has no components or no nets")
    say(f"  {len(nets)} nets")
    return names, cells, index, ports, nets


def unit_of(name, depth, merge_lanes):
    levels = name.split(".")[:-1][:depth]
    if not levels:
        return "top"
    kept = []
    for level in levels:
        if level.startswith("g_lane[") and not merge_lanes:
            kept.append(level)
        else:
            kept.append(re.sub(r"\[\d+\]", "[*]", level))
    return ".".join(kept)


def build_graph(cells, index, ports, nets):
    # connect pins to instances
    outputs = defaultdict(list)
    loads = []
    port_loads = []
    exceptions = Counter()
    examples = defaultdict(list)
    output_pins = Counter()
    for net_id, net in enumerate(nets):
        drivers = 0
        net_loads = []
        net_ports = 0
        for instance, pin in net["pins"]:
            if instance == "PIN":
                port = ports.get(pin)
                if port is None:
                    fail(f"net {net['name']} names port {pin}, which the PINS section lacks")
                if port.get("DIRECTION") in ("INPUT", "INOUT"):
                    drivers += 1
                else:
                    net_ports += 1
                continue
            instance_id = index.get(instance)
            if instance_id is None:
                fail(f"net {net['name']} names instance {instance}, which COMPONENTS lacks")
            if is_output(cells[instance_id], pin):
                drivers += 1
                outputs[instance_id].append(net_id)
                output_pins[pin if not is_macro(cells[instance_id]) else "rd_out*"] += 1
            else:
                net_loads.append((instance_id, pin))
        loads.append(net_loads)
        port_loads.append(net_ports)

        # check for exactly one driver
        if drivers != 1 and net["pins"]:
            kind = "undriven" if drivers == 0 else "multiply driven"
            exceptions[kind] += 1
            examples[kind].append(net["name"])
    return outputs, loads, port_loads, exceptions, examples, output_pins


def trace_clock(cells, ports, nets, outputs, loads, clock_ports):
    port_nets = {}
    for net_id, net in enumerate(nets):
        for instance, pin in net["pins"]:
            if instance == "PIN":
                port_nets[pin] = net_id
    queue = deque()
    for port in clock_ports:
        if port not in ports or port not in port_nets:
            fail(f"clock port {port} is not in the DEF")
        queue.append(port_nets[port])
    seen_nets = set(queue)
    seen_cells = set()
    while queue:
        net_id = queue.popleft()
        for instance_id, pin in loads[net_id]:
            cell = cells[instance_id]
            if cell.startswith("ICG"):
                if pin != "CLK":
                    continue
            elif not cell.startswith(BUFFERS):
                continue
            if instance_id in seen_cells:
                continue
            seen_cells.add(instance_id)
            for out in outputs.get(instance_id, []):
                if out not in seen_nets:
                    seen_nets.add(out)
                    queue.append(out)
    return seen_nets, seen_cells


def attribute_units(groups, units, outputs, loads, port_loads, cells):
    # Walk backwards from the endpoints so that every cell learns its distance to the nearest one. The units
    # of a cell are then those of its successors one step closer, which gives the breadth-first answer.
    endpoint_unit = {}
    for instance_id, group in groups.items():
        if group in ("sequential", "macro") or (group == "clock" and cells[instance_id].startswith("ICG")):
            endpoint_unit[instance_id] = units[instance_id]
    logic = [instance_id for instance_id, group in groups.items() if group == "combinational"]
    logic_set = set(logic)
    successors = {}
    ends = {}
    reaches_port = set()
    predecessors = defaultdict(list)
    for instance_id in logic:
        following = set()
        reached = set()
        for net_id in outputs.get(instance_id, []):
            if port_loads[net_id]:
                reaches_port.add(instance_id)
            for load, _pin in loads[net_id]:
                if load in endpoint_unit:
                    reached.add(endpoint_unit[load])
                elif load in logic_set:
                    following.add(load)
        successors[instance_id] = following
        ends[instance_id] = frozenset(reached)
        for load in following:
            predecessors[load].append(instance_id)

    # measure distance to the nearest endpoint
    distance = {}
    queue = deque()
    for instance_id in logic:
        if ends[instance_id]:
            distance[instance_id] = 1
            queue.append(instance_id)
    while queue:
        instance_id = queue.popleft()
        for before in predecessors[instance_id]:
            if before not in distance:
                distance[before] = distance[instance_id] + 1
                queue.append(before)

    # gather units in order of distance
    reached_units = {}
    for instance_id in sorted(distance, key=distance.get):
        step = distance[instance_id]
        if step == 1:
            reached_units[instance_id] = ends[instance_id]
        else:
            merged = set()
            for load in successors[instance_id]:
                if distance.get(load) == step - 1:
                    merged |= reached_units[load]
            reached_units[instance_id] = frozenset(merged)

    # find cells that reach only ports
    queue = deque(reaches_port)
    port_only = set(reaches_port)
    while queue:
        instance_id = queue.popleft()
        for before in predecessors[instance_id]:
            if before not in port_only:
                port_only.add(before)
                queue.append(before)
    return reached_units, port_only - set(distance), distance


def analyse(args):
    for path in (args.instances, args.def_file):
        if not path.is_file():
            fail(f"missing file {path}")
    table = read_table(args.instances)
    names, cells, index, ports, nets = read_def(args.def_file)

    # match the table to the DEF
    missing = [name for name in table if name not in index]
    missing_real = [name for name in missing if not table[name][0].startswith(PHYSICAL) or table[name][1][3] != 0.0]
    extra = [name for name in index if name not in table]
    extra_real = [name for name in extra if not cells[index[name]].startswith(PHYSICAL)]
    if missing_real:
        fail(f"{len(missing_real)} instances of the table are not in the DEF, e.g. {missing_real[:3]}")
    if extra_real:
        fail(f"{len(extra_real)} instances of the DEF are not in the table, e.g. {extra_real[:3]}")
    renamed = [name for name in table if name in index and table[name][0] != cells[index[name]]]
    if renamed:
        name = renamed[0]
        fail(f"{len(renamed)} instances have another cell in the DEF, e.g. {name} {table[name][0]} {cells[index[name]]}")
    say(f"  table matches the DEF ({len(missing)} physical cells only in the table, {len(extra)} only in the DEF)")

    # check the drivers
    outputs, loads, port_loads, exceptions, examples, output_pins = build_graph(cells, index, ports, nets)
    pins_text = ", ".join(f"{pin} {count}" for pin, count in output_pins.most_common())
    say(f"  output pins: {pins_text}")
    for kind, count in exceptions.items():
        say(f"  {count} {kind} nets, e.g. {', '.join(examples[kind][:4])}")
    if sum(exceptions.values()) > DRIVER_LIMIT:
        fail(f"{sum(exceptions.values())} nets have no single driver, so the pin directions are wrong")

    # find the clock network two ways
    marked_nets = {net_id for net_id, net in enumerate(nets) if net["use"] == "CLOCK"}
    traced_nets, traced_cells = trace_clock(cells, ports, nets, outputs, loads, args.clock_ports.split(","))
    buffers = [instance_id for instance_id in outputs if cells[instance_id].startswith(BUFFERS)]
    marked_cells = {instance_id for instance_id in buffers if any(net_id in marked_nets for net_id in outputs[instance_id])}
    traced_buffers = {instance_id for instance_id in traced_cells if cells[instance_id].startswith(BUFFERS)}
    say(f"  clock nets: {len(marked_nets)} marked, {len(traced_nets)} traced, {len(marked_nets & traced_nets)} both")
    say(f"  clock buffers and inverters: {len(marked_cells)} marked, {len(traced_buffers)} traced, "
        f"{len(marked_cells & traced_buffers)} both")
    other_clock = [instance_id for instance_id, out in outputs.items()
                   if instance_id not in marked_cells and not cells[instance_id].startswith("ICG")
                   and any(net_id in marked_nets for net_id in out)]
    if other_clock:
        say(f"  {len(other_clock)} other cells drive a marked clock net, e.g. "
            f"{', '.join(names[i] + ' ' + cells[i] for i in other_clock[:3])}")
    clock_cells = marked_cells if marked_nets else traced_buffers
    clock_source = "USE CLOCK marks" if marked_nets else "trace from the clock ports"
    if marked_nets and marked_cells != traced_buffers:
        only = sorted(marked_cells ^ traced_buffers)
        fail(f"{len(only)} clock buffers differ between the marks and the trace, e.g. "
             f"{', '.join(names[i] for i in only[:4])}")

    # group every instance
    groups = {}
    units = {}
    physical = 0
    for name, (cell, values) in table.items():
        if name not in index:
            physical += 1
            continue
        instance_id = index[name]
        if is_macro(cell):
            group = "macro"
        elif cell.startswith(SEQUENTIAL):
            group = "sequential"
        elif cell.startswith("ICG") or instance_id in clock_cells:
            group = "clock"
        elif cell.startswith(PHYSICAL) and values[3] == 0.0:
            physical += 1
            continue
        else:
            group = "combinational"
        groups[instance_id] = group
        units[instance_id] = unit_of(name, args.depth, args.merge_lanes)

    # sum the groups
    figures = {group: {"cells": 0, "internal_w": [], "switching_w": [], "leakage_w": [], "total_w": []} for group in GROUPS}
    for instance_id, group in groups.items():
        values = table[names[instance_id]][1]
        figures[group]["cells"] += 1
        for key, value in zip(("internal_w", "switching_w", "leakage_w", "total_w"), values):
            figures[group][key].append(value)
    for group in GROUPS:
        for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
            figures[group][key] = math.fsum(figures[group][key])
    total = {key: math.fsum(figures[group][key] for group in GROUPS)
             for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
    total["cells"] = sum(figures[group]["cells"] for group in GROUPS)
    table_total = math.fsum(values[3] for _cell, values in table.values())
    if abs(total["total_w"] - table_total) > SUM_TOLERANCE * abs(table_total):
        fail(f"groups sum to {total['total_w']:.12g} W, the table to {table_total:.12g} W")
    standard = {key: total[key] - figures["macro"][key] for key in total}

    # attribute cells to units
    reached_units, port_only, distance = attribute_units(groups, units, outputs, loads, port_loads, cells)
    by_unit = defaultdict(lambda: {"registers": 0, "cells": 0.0, "total_w": []})
    unattributed = []
    named = 0
    for instance_id, group in groups.items():
        power = table[names[instance_id]][1][3]
        if group == "macro":
            continue
        if group == "clock":
            targets = ["clock network"]
        elif group == "sequential" or "." in names[instance_id]:
            targets = [units[instance_id]]
            named += group == "combinational"
        elif instance_id in reached_units and reached_units[instance_id]:
            targets = sorted(reached_units[instance_id])
        elif instance_id in port_only:
            targets = ["ports"]
        else:
            unattributed.append((power, names[instance_id]))
            continue
        if group == "sequential":
            by_unit[targets[0]]["registers"] += 1
        for target in targets:
            by_unit[target]["cells"] += 1 / len(targets)
            by_unit[target]["total_w"].append(power / len(targets))
    unit_figures = {unit: {"registers": entry["registers"], "cells": round(entry["cells"], 3),
                           "total_w": math.fsum(entry["total_w"])} for unit, entry in by_unit.items()}
    unattributed_w = math.fsum(power for power, _name in unattributed)
    split = sum(1 for targets in reached_units.values() if len(targets) > 1)
    deepest = max(distance.values(), default=0)
    say(f"  combinational cells: {named} named, {len(reached_units)} traced ({split} split, deepest {deepest} levels), "
        f"{len(port_only)} to ports only, {len(unattributed)} unattributed")
    if unattributed:
        largest = sorted(unattributed, reverse=True)[:3]
        say(f"  largest unattributed: {', '.join(f'{name} {power * 1e3:.4f} mW' for power, name in largest)}")
    attributed = math.fsum(entry["total_w"] for entry in unit_figures.values())
    if abs(attributed + unattributed_w - standard["total_w"]) > SUM_TOLERANCE * abs(standard["total_w"]):
        fail(f"units sum to {attributed + unattributed_w:.12g} W, the standard cells to {standard['total_w']:.12g} W")
    if unattributed_w > UNATTRIBUTED_LIMIT * standard["total_w"]:
        fail(f"{unattributed_w * 1e3:.3f} mW of standard-cell power is unattributed, over "
             f"{UNATTRIBUTED_LIMIT:.0%} of {standard['total_w'] * 1e3:.3f} mW")

    return {
        "label": args.label,
        "instances": str(args.instances),
        "def": str(args.def_file),
        "depth": args.depth,
        "merge_lanes": args.merge_lanes,
        "clock_source": clock_source,
        "clock_check": {"marked_nets": len(marked_nets), "traced_nets": len(traced_nets),
                        "marked_cells": len(marked_cells), "traced_cells": len(traced_buffers)},
        "driver_exceptions": dict(exceptions),
        "physical_cells": physical,
        "groups": figures,
        "total": total,
        "standard_cells": standard,
        "leakage_standard_w": standard["leakage_w"],
        "units": unit_figures,
        "unattributed_w": unattributed_w,
    }


def show(result):
    label = result["label"]
    print()
    print(f"Power by group, {label} (mW)")
    print(f"{'group':<16}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>10}{'total':>10}")
    rows = [(group, result["groups"][group]) for group in GROUPS]
    rows += [("total", result["total"]), ("standard cells", result["standard_cells"])]
    for name, entry in rows:
        print(f"{name:<16}{entry['cells']:>8}{entry['internal_w'] * 1e3:>11.3f}{entry['switching_w'] * 1e3:>11.3f}"
              f"{entry['leakage_w'] * 1e3:>10.3f}{entry['total_w'] * 1e3:>10.3f}")
    print(f"{result['physical_cells']} physical cells draw no power")
    print(f"leakage of the standard cells: {result['leakage_standard_w'] * 1e3:.3f} mW")

    print()
    standard = result["standard_cells"]["total_w"]
    print(f"Standard-cell power by unit, {label} (depth {result['depth']})")
    print(f"{'unit':<32}{'registers':>10}{'cells':>9}{'total mW':>10}{'share':>8}")
    for unit, entry in sorted(result["units"].items(), key=lambda item: -item[1]["total_w"]):
        print(f"{unit:<32}{entry['registers']:>10}{entry['cells']:>9.0f}{entry['total_w'] * 1e3:>10.3f}"
              f"{entry['total_w'] / standard:>8.1%}")
    print(f"{'unattributed':<32}{'':>10}{'':>9}{result['unattributed_w'] * 1e3:>10.3f}"
          f"{result['unattributed_w'] / standard:>8.1%}")


def compare(result, other):
    this_label, other_label = result["label"], other["label"]
    width = max(10, len(this_label) + 1, len(other_label) + 1)
    print()
    print(f"Comparison in mW, change is {this_label} less {other_label}")
    if (result["depth"], result["merge_lanes"]) != (other["depth"], other["merge_lanes"]):
        print(f"note: the units were taken at depth {other['depth']} and {result['depth']}, so they may not line up")
    print(f"{'group':<32}{other_label:>{width}}{this_label:>{width}}{'change':>10}")
    rows = [(group, other["groups"][group]["total_w"], result["groups"][group]["total_w"]) for group in GROUPS]
    rows += [(name, other[key]["total_w"], result[key]["total_w"])
             for name, key in (("total", "total"), ("standard cells", "standard_cells"))]
    rows.append(("leakage, standard cells", other["leakage_standard_w"], result["leakage_standard_w"]))
    for name, before, after in rows:
        print(f"{name:<32}{before * 1e3:>{width}.3f}{after * 1e3:>{width}.3f}{(after - before) * 1e3:>+10.3f}")

    print()
    print(f"{'unit':<32}{other_label:>{width}}{this_label:>{width}}{'change':>10}")
    every = set(result["units"]) | set(other["units"])
    power = {unit: (other["units"].get(unit, {}).get("total_w", 0.0), result["units"].get(unit, {}).get("total_w", 0.0))
             for unit in every}
    power["unattributed"] = (other["unattributed_w"], result["unattributed_w"])
    for unit in sorted(power, key=lambda unit: -max(power[unit])):
        before, after = power[unit]
        print(f"{unit:<32}{before * 1e3:>{width}.3f}{after * 1e3:>{width}.3f}{(after - before) * 1e3:>+10.3f}")


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power of a layout down by group and by unit.")
    parser.add_argument("--instances", required=True, type=Path, help="instance table of the power check")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="DEF of the same layout")
    parser.add_argument("--label", default="layout", help="column name")
    parser.add_argument("--out", type=Path, help="JSON file for the figures")
    parser.add_argument("--compare", type=Path, help="JSON file of another layout to print beside this one")
    parser.add_argument("--depth", default=2, type=int, help="dotted levels of a unit name")
    parser.add_argument("--merge-lanes", default=True, action=argparse.BooleanOptionalAction)
    parser.add_argument("--clock-ports", default="clk,csr_clk")
    args = parser.parse_args()

    try:
        if args.depth < 1:
            fail("--depth must be at least 1")
        other = None
        if args.compare:
            if not args.compare.is_file():
                fail(f"missing file {args.compare}")
            other = json.loads(args.compare.read_text())
        result = analyse(args)
    except (Failure, OSError, json.JSONDecodeError) as error:
        print(f"power_groups: FAIL: {error}", flush=True)
        return 1

    show(result)
    if other is not None:
        compare(result, other)
    if args.out:
        args.out.write_text(json.dumps(result, indent=1) + "\n")
        say(f"wrote {args.out}")
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
