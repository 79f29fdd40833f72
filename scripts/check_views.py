#!/usr/bin/env python3
# Checks of the hand-off views

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "views"))
import layout  # noqa: E402
import liberty  # noqa: E402

NAME = "occlusion_blender"
CORNERS = ("ss", "tt", "ff")
CONTEXT_CORNERS = ("ss", "ff")
MODES = ("func", "shift")

# Agreement limits in ps. The models are compared with flat timing under the conditions they were
# written in, so only the reports' rounding (0.1 ps) and the tables' interpolation remain. In the top
# the port drivers see each pin as a lumped load where the block's own timing sees the wire behind it,
# which adds a few tenths of a ps where the first cell sits at the pin. A longer wire there moves the
# top's figure by about a third of that wire's delay, and such a port misses.
MODEL_TOLERANCE = 1.0
CONTEXT_TOLERANCE = 1.5
SDC_TOLERANCE = 0.01

# Ramps at the data inputs in the model comparison, in ps, on breakpoints of the models' slew axes.
# At 0 ps every arc is judged. At 20 ps hold is judged and setup only recorded: the models' setup
# tables take less of the port wires' growth with slew than flat timing does, up to 0.1 ps a ps on
# the longest port nets, and the context check judges that at the slews of real drivers.
RAMPS = (0.0, 20.0)

START = time.time()


def progress(text):
    print(f"views-check [{time.time() - START:6.1f} s] {text}", flush=True)


class Results:
    def __init__(self):
        self.rows = []
        self.misses = []

    def add(self, check, items, worst, tolerance, where="", misses=()):
        """Record one check: how many items, the worst disagreement and where, and its misses."""
        misses = list(misses)
        if items == 0:
            misses.append(f"{check}: nothing was compared")
        if worst is not None and tolerance is not None and abs(worst) > tolerance:
            misses.append(f"{check}: {worst:+.2f} ps at {where}, over the {tolerance} ps limit")
        self.rows.append((check, items, worst, tolerance, where, not misses))
        self.misses.extend(misses)

    def fail(self, text):
        self.misses.append(text)

    def report(self):
        print()
        print(f"{'check':38} {'items':>6} {'worst':>9} {'limit':>6}  {'verdict':7}  where")
        for check, items, worst, tolerance, where, passed in self.rows:
            worst_text = "" if worst is None else f"{worst:+9.2f}"
            limit_text = "" if tolerance is None else f"{tolerance:6.2f}"
            verdict = "MISS" if not passed else "pass" if tolerance is not None or worst is None else "record"
            print(f"{check:38} {items:6d} {worst_text:>9} {limit_text:>6}  {verdict:7}  {where}")
        print()
        for miss in self.misses:
            print(f"views-check: MISS {miss}")
        return not self.misses


def worst_of(pairs):
    """Give the largest difference by size, with its place, from (difference, place) pairs."""
    if not pairs:
        return None, ""
    difference, where = max(pairs, key=lambda pair: abs(pair[0]))
    return difference, where


# Abstract against the final DEF, the RTL and the documents

def check_lef(args, results):
    lef_path = os.path.join(args.views, f"{NAME}.lef")
    def_path = os.path.join(args.final, "6_final.def")
    progress(f"reading {lef_path} and {def_path}")
    size, pins, obstructions = layout.read_lef(lef_path)
    die, def_pins, routed_layers = layout.read_def(def_path)
    ports = layout.rtl_ports(args.rtl, NAME)
    rows = {row["Port"].strip("`"): row for row in layout.rst_table(args.interface, "Ports")}
    pitches = layout.layer_pitches(args.tech_lef)

    # Read the layer rules of the specification
    with open(args.specification) as handle:
        text = " ".join(handle.read().split())
    below = re.search(r"Pins lie on signal layers below M(\d+)", text)
    lowest = re.search(r"the router starts at M(\d+)", text)
    supply = re.search(r"The M(\d+) straps are the block's supply pins", text)
    if not (below and lowest and supply):
        results.fail("lef: the specification gives no pin layers, lowest routing layer or supply layer")
        return
    signal_layers = {f"M{number}" for number in range(int(lowest.group(1)), int(below.group(1)))}
    supply_layer = f"M{supply.group(1)}"

    # Size
    width, height = die[2] - die[0], die[3] - die[1]
    misses = [] if size and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3 and die[:2] == (0, 0) \
        else [f"lef: size {size} against the die {die}"]
    results.add("lef: size against the die", 1, None, None, f"{width:g} x {height:g} um", misses)

    # Pin names against the RTL ports
    signals = {name: pin for name, pin in pins.items() if pin.use == "SIGNAL"}
    misses = [f"lef: port {name} has no pin" for name in sorted(set(ports) - set(signals))]
    misses += [f"lef: pin {name} is no port of the RTL" for name in sorted(set(signals) - set(ports))]
    for name in sorted(set(ports) & set(signals)):
        if signals[name].direction != ports[name].upper():
            misses.append(f"lef: pin {name} is {signals[name].direction}, the RTL port {ports[name]}")
    results.add("lef: pins against the RTL ports", len(ports), None, None, f"{len(signals)} signal pins", misses)

    # Sides and layers against the documents
    misses = []
    for name, pin in sorted(signals.items()):
        row = rows.get(name.split("[")[0])
        if row is None:
            misses.append(f"lef: {name} is not in the interface's port table")
            continue
        for layer, x0, y0, x1, y1 in pin.shapes:
            sides = [side for side, touches in (("west", x0 <= 1e-3), ("east", x1 >= width - 1e-3),
                                                ("south", y0 <= 1e-3), ("north", y1 >= height - 1e-3)) if touches]
            if sides != [row["Edge"]]:
                misses.append(f"lef: {name} on the {' and '.join(sides) or 'inside'} of the die, not the {row['Edge']} edge")
            if layer not in signal_layers:
                misses.append(f"lef: {name} on {layer}, outside {min(signal_layers)} to {max(signal_layers)}")
        if not pin.shapes:
            misses.append(f"lef: {name} has no shape")
    results.add("lef: pin sides and layers", len(signals), None, None,
                f"layers {min(signal_layers)} to {max(signal_layers)}", misses)

    # Pin shapes against the DEF
    misses = []
    for name, pin in sorted(pins.items()):
        theirs = def_pins.get(name)
        if theirs is None:
            misses.append(f"lef: {name} is not a pin of the DEF")
            continue
        if sorted((layer, *(round(value, 3) for value in box)) for layer, *box in pin.shapes) != \
                sorted((layer, *(round(value, 3) for value in box)) for layer, *box in theirs.shapes):
            misses.append(f"lef: shapes of {name} differ from the DEF")
    misses += [f"lef: DEF pin {name} is missing" for name in sorted(set(def_pins) - set(pins))]
    results.add("lef: pin shapes against the DEF", len(def_pins), None, None, "", misses)

    # Supply pins
    misses = []
    supplies = {name: pin for name, pin in pins.items() if pin.use in ("POWER", "GROUND")}
    if {pin.use for pin in supplies.values()} != {"POWER", "GROUND"}:
        misses.append(f"lef: supply pins {sorted(supplies)} lack a power or a ground pin")
    for name, pin in supplies.items():
        layers = {shape[0] for shape in pin.shapes}
        if layers != {supply_layer}:
            misses.append(f"lef: supply pin {name} on {sorted(layers)}, not on {supply_layer} alone")
    results.add("lef: supply pins", len(supplies), None, None, f"on {supply_layer}", misses)

    # Obstructions: every routed layer covered except close to the pins
    misses = []
    for layer in sorted(routed_layers):
        keep_out = [(x0 - 2 * pitches[layer], y0 - 2 * pitches[layer], x1 + 2 * pitches[layer], y1 + 2 * pitches[layer])
                    for pin in pins.values() for shape_layer, x0, y0, x1, y1 in pin.shapes if shape_layer == layer]
        pin_shapes = [tuple(shape[1:]) for pin in pins.values() for shape in pin.shapes if shape[0] == layer]
        covers = obstructions.get(layer, [])
        for box in pin_shapes:
            if any(overlap(box, cover) for cover in covers):
                misses.append(f"lef: an obstruction on {layer} covers a pin at {box}")
                break
        gap = uncovered(die, covers, keep_out)
        if gap:
            misses.append(f"lef: {layer} is not obstructed at {gap}, away from any pin")
    results.add("lef: obstructions over routed layers", len(routed_layers), None, None,
                " ".join(sorted(routed_layers)), misses)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def uncovered(die, covers, keep_out):
    """Give a point of the die that no cover and no pin's keep-out holds, or None."""
    xs = sorted({die[0], die[2]} | {box[0] for box in covers + keep_out} | {box[2] for box in covers + keep_out})
    ys = sorted({die[1], die[3]} | {box[1] for box in covers + keep_out} | {box[3] for box in covers + keep_out})
    xs = [x for x in xs if die[0] <= x <= die[2]]
    ys = [y for y in ys if die[1] <= y <= die[3]]
    boxes = covers + keep_out
    for x0, x1 in zip(xs, xs[1:]):
        middle_x = (x0 + x1) / 2
        column = [box for box in boxes if box[0] <= middle_x <= box[2]]
        for y0, y1 in zip(ys, ys[1:]):
            middle_y = (y0 + y1) / 2
            if not any(box[1] <= middle_y <= box[3] for box in column):
                return (round(middle_x, 3), round(middle_y, 3))
    return None


# Tool sessions and their reports

def run_tool(args, name, script, environment):
    log = os.path.join(args.work, f"{name}.log")
    progress(f"{name}: {script}")
    command = shlex.split(args.pnr) + [script]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env={**os.environ, **environment})
    if status.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        print("\n".join(tail))
        raise RuntimeError(f"{name} stopped with exit code {status.returncode}, see {log}")


def read_dump(path):
    """Split a session's dump into port paths, reference arrivals and the latency report."""
    paths = {}
    arrivals = {}
    latency = None
    with open(path) as handle:
        blocks = handle.read().split("### ")[1:]
    for block in blocks:
        head, _, body = block.partition("\n")
        words = head.split()
        if words[0] == "arrival":
            arrivals[words[1]] = body
        elif words[0] == "latency":
            latency = body
        elif len(words) == 5:
            kind, direction, port, edge, side = words
            body = body.strip()
            try:
                checks = json.loads(body)["checks"] if body else []
            except (json.JSONDecodeError, KeyError) as error:
                raise RuntimeError(f"{path}: can't read the report of {head}: {error}")
            paths[(kind, direction, port, edge, side)] = checks
        else:
            raise RuntimeError(f"{path}: can't read the block {head!r}")
    if not paths:
        raise RuntimeError(f"{path}: no port paths")
    return paths, arrivals, latency


def ps(seconds):
    return seconds * 1e12


# Liberty models against flat timing of the block

def timing_groups(pin, clock, kind):
    return [group for group in pin.find("timing")
            if group.attributes.get("related_pin") == clock and group.attributes.get("timing_type") == kind]


def derived_sdc(args, name, keep_data_drivers, mode="func"):
    """Write a mode's constraints without the driving cell on the clock ports, which the top's tree
    replaces, or without any driving cell, so that the data inputs can take a ramp."""
    path = os.path.join(args.work, name)
    source = os.path.join(args.constraints, f"{mode}.sdc")
    with open(source) as handle:
        lines = handle.read().splitlines()
    drivers = [index for index, line in enumerate(lines) if line.startswith("set_driving_cell") and "[all_inputs]" in line]
    if len(drivers) != 1:
        raise RuntimeError(f"{source} has no single driving cell line on [all_inputs]")
    if keep_data_drivers:
        lines[drivers[0]] = lines[drivers[0]].replace("[all_inputs]", "[all_inputs -no_clocks]")
    else:
        del lines[drivers[0]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def check_models(args, results, corner):
    library_path = os.path.join(args.views, f"{NAME}_{corner}.lib")
    progress(f"model_{corner}: reading {library_path}")
    library = liberty.parse(library_path)
    if library.args != [NAME]:
        results.fail(f"model {corner}: the library is named {library.args}, not {NAME}")
    cell, pins = liberty.cell_pins(library, NAME)
    if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        results.fail(f"model {corner}: units are not ps and fF")
        return
    for ramp in RAMPS:
        dump = os.path.join(args.work, f"model_{corner}_{ramp:g}ps.txt")
        run_tool(args, f"model_{corner}_{ramp:g}ps", os.path.join(args.scripts, "flat.tcl"), {
            "LIB_FILES": args.libs[corner], "DB_FILE": os.path.join(args.final, "6_final.odb"),
            "SPEF_FILE": os.path.join(args.views, f"{NAME}_{corner}.spef"),
            "SDC_FILE": derived_sdc(args, "model_ramp.sdc", False),
            "OUT_FILE": dump, "MODEL_CONDITION": "1", "INPUT_SLEW": str(ramp)})
        paths, _, latency = read_dump(dump)
        compare_checks(results, corner, library, pins, paths, ramp)
        if ramp == 0.0:
            compare_delays(results, corner, library, pins, paths, latency)


def compare_checks(results, corner, library, pins, paths, ramp):
    # Setup and hold of each input against its clock. The flat figure is taken from each port's worst
    # path, with a ramp and a zero delay at the port and no driver at the clock ports: setup is the
    # data's arrival at the register minus the capture clock's arrival there plus the setup time, hold
    # the clock's arrival minus the data's plus the hold time, both counted from the ports and derated
    # as in sign-off. That is what the model's check tables hold at those slews.
    differences = {"setup": [], "hold": []}
    seen = set()
    misses = []
    for (kind, direction, port, edge, side), checks in paths.items():
        if kind != "derated" or direction != "input":
            continue
        for check in checks:
            clock_port = check["target_clock_path"][0]["pin"]
            data_time = ps(check["data_arrival_time"] - check["source_path"][0]["arrival"])
            clock_time = ps(check["target_clock_path"][-1]["arrival"] - check["target_clock_path"][0]["arrival"])
            margin = ps(check["margin"])
            flat = data_time - clock_time + margin if side == "max" else clock_time - data_time - margin
            check_kind = "setup" if side == "max" else "hold"
            seen.add((port, clock_port, check_kind))
            groups = timing_groups(pins[port], clock_port, f"{check_kind}_rising") if port in pins else []
            if len(groups) != 1:
                misses.append(f"model {corner}: {port} has {len(groups)} {check_kind} arcs to {clock_port}")
                continue
            table = liberty.Table(library, groups[0].find(f"{edge}_constraint")[0])
            model = table.lookup(related_pin_transition=ps(check["target_clock_path"][0]["slew"]),
                                 constrained_pin_transition=ps(check["source_path"][0]["slew"]))
            differences[check_kind].append((model - flat, f"{port} {edge} ({model:.1f} model, {flat:.1f} flat)"))
    for name, pin in pins.items():
        for group in pin.find("timing"):
            check_kind = group.attributes.get("timing_type", "").replace("_rising", "")
            if check_kind in ("setup", "hold") and (name, group.attributes.get("related_pin"), check_kind) not in seen:
                misses.append(f"model {corner}: {check_kind} arc of {name} has no path in flat timing")
    for check_kind in ("setup", "hold"):
        worst, where = worst_of(differences[check_kind])
        judged = ramp == 0.0 or check_kind == "hold"
        results.add(f"model {corner}: {check_kind}, {ramp:g} ps ramp", len(differences[check_kind]), worst,
                    MODEL_TOLERANCE if judged else None, where, [miss for miss in misses if check_kind in miss])


def compare_delays(results, corner, library, pins, paths, latency):
    # Clock to output, without derates, since the model's delay arcs are nominal
    differences = {"max": [], "min": []}
    misses = []
    for (kind, direction, port, edge, side), checks in paths.items():
        if kind != "nominal" or direction != "output":
            continue
        for check in checks:
            clock_path = check["source_clock_path"]
            clock_port = clock_path[0]["pin"]
            flat = ps(check["data_arrival_time"] - clock_path[0]["arrival"])
            loads = [point["capacitance"] for point in check["source_path"][:-1] if "capacitance" in point]
            groups = [group for group in timing_groups(pins[port], clock_port, "rising_edge")
                      if ("sdf_cond" in group.attributes) == (side == "min")] if port in pins else []
            if len(groups) != 1 or not loads:
                misses.append(f"model {corner}: {port} has {len(groups)} {side} clock-to-output arcs from {clock_port}")
                continue
            table = liberty.Table(library, groups[0].find(f"cell_{edge}")[0])
            model = table.lookup(input_net_transition=ps(clock_path[0]["slew"]),
                                 total_output_net_capacitance=loads[-1] * 1e15)
            differences[side].append((model - flat, f"{port} {edge} ({model:.1f} model, {flat:.1f} flat)"))
    for side, label in (("max", "late"), ("min", "early")):
        worst, where = worst_of(differences[side])
        results.add(f"model {corner}: clock to output, {label}", len(differences[side]), worst, MODEL_TOLERANCE, where,
                    [miss for miss in misses if f" {side} " in miss])

    # Insertion delays of the clock pins against the latency report, both nominal
    differences = []
    misses = []
    if latency is None:
        misses.append(f"model {corner}: no latency report")
    else:
        flat = parse_latency(latency)
        for clock_port in ("clk", "csr_clk"):
            pin = pins.get(clock_port)
            for bound in ("min", "max"):
                groups = [group for group in pin.find("timing")
                          if group.attributes.get("timing_type") == f"{bound}_clock_tree_path"] if pin else []
                if len(groups) != 1:
                    misses.append(f"model {corner}: {clock_port} has {len(groups)} {bound} clock tree paths")
                    continue
                for edge in ("rise", "fall"):
                    if (clock_port, edge, bound) not in flat:
                        misses.append(f"model {corner}: no flat {bound} latency of {clock_port} ({edge})")
                        continue
                    model = liberty.Table(library, groups[0].find(f"cell_{edge}")[0]).lookup(input_net_transition=0.0)
                    figure = flat[(clock_port, edge, bound)]
                    differences.append((model - figure, f"{clock_port} {bound} {edge} ({model:.1f} model, {figure:.1f} flat)"))
    worst, where = worst_of(differences)
    results.add(f"model {corner}: clock insertion", len(differences), worst, MODEL_TOLERANCE, where, misses)


def parse_latency(text):
    """Give the min and max latency of each clock and edge from report_clock_latency."""
    figures = {}
    clock = edge = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["Clock"]:
            clock = words[1]
        elif len(words) == 3 and words[1] == "->":
            edge = words[0]
        elif len(words) == 3 and words[2] == "latency":
            figures[(clock, edge, "min")] = float(words[0])
            figures[(clock, edge, "max")] = float(words[1])
    return figures


# The macro in an empty top against flat timing of the block

DELAY = re.compile(r"set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay "
                   r"-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(\S+)\}\]$")


def reference_delays(sdc_path, arrivals):
    """Give each port's delay against the clock at the block's pin, as the budgets and the references set it."""
    delays = {}
    with open(sdc_path) as handle:
        for line in handle:
            line = line.strip()
            if "-reference_pin" not in line:
                continue
            match = DELAY.match(line)
            if not match:
                raise RuntimeError(f"{sdc_path}: can't read {line}")
            direction, budget, clock, side, pin, port = match.groups()
            found = re.search(r"\(" + re.escape(clock) + r" \^\) r ([-0-9.]+):([-0-9.]+)", arrivals.get(pin, ""))
            if not found:
                raise RuntimeError(f"{sdc_path}: no arrival of {clock} at {pin}")
            early, late = float(found.group(1)), float(found.group(2))
            if direction == "input":
                delay = float(budget) + (late if side == "max" else early)
            else:
                delay = float(budget) - (early if side == "max" else late)
            delays[(direction, port, side)] = (delay, clock, float(budget))
    return delays


def read_views_sdc(path):
    """Give the lines ahead of the port budgets and each port's delay of a hand-off SDC."""
    with open(path) as handle:
        text = handle.read()
    head, marker, budgets = text.partition("# Port budgets")
    if not marker:
        raise RuntimeError(f"{path}: no port budgets")
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay "
                         r"\[get_ports \{([^}]*)\}\]", re.M)
    for match in pattern.finditer(budgets):
        direction, value, clock, side, ports = match.groups()
        for port in ports.split():
            delays[(direction, port, side)] = (float(value), clock)
    statements = [line for line in budgets.splitlines() if line.startswith("set_")]
    if len(statements) != len(pattern.findall(budgets)):
        raise RuntimeError(f"{path}: can't read every port delay")
    return head, delays


def check_sdc(args, results, mode, derived):
    """Compare the hand-off SDC's delays with the block's budgets and reference arrivals."""
    path = os.path.join(args.views, f"{NAME}_{mode}.sdc")
    head, delays = read_views_sdc(path)
    rows = {row["Port"].strip("`"): row for row in layout.rst_table(args.interface, "Ports")}
    if mode == "shift":
        with open(args.interface) as handle:
            found = re.search(r"In the shift mode every port has ([0-9.]+) ns", " ".join(handle.read().split()))
        if not found:
            raise RuntimeError(f"{args.interface} gives no shift-mode budget")
        rows = {name: {"Budget": f"{float(found.group(1)) * 1000:g} ps"} for name in rows}
    differences = []
    misses = []
    for (direction, port, side), (value, clock) in delays.items():
        corner = "ss" if side == "max" else "ff"
        expected = derived[corner].get((direction, port, side))
        if expected is None:
            misses.append(f"sdc: {port} has a {side} delay that the block's constraints lack")
            continue
        differences.append((value - expected[0], f"{port} {side}"))
        if clock != expected[1]:
            misses.append(f"sdc: {port} is timed on {clock}, the block's constraints say {expected[1]}")
        budget = rows.get(port.split("[")[0], {}).get("Budget", "")
        documented = float(budget.replace("ps", "").replace(",", "")) if side == "max" and budget else 0.0
        if abs(expected[2] - documented) > SDC_TOLERANCE:
            misses.append(f"sdc: {port} has a {side} budget of {expected[2]:g} ps, the interface gives {documented:g}")
    missing = set(derived["ss"]) - set(delays)
    misses += [f"sdc: the hand-off SDC lacks the {side} delay of {port}" for _, port, side in sorted(missing)]
    worst, where = worst_of(differences)
    results.add(f"sdc {mode}: delays and budgets", len(differences), worst, SDC_TOLERANCE, where, misses)
    return head


def write_context(args, corner, head, delays):
    """Write the top with one instance of the block, and its constraints at one corner."""
    ports = layout.rtl_ports(args.rtl, NAME)
    buses = {}
    for bit, direction in ports.items():
        name, _, index = bit.partition("[")
        buses.setdefault(name, [direction, []])[1].append(int(index[:-1]) if index else None)
    verilog = os.path.join(args.work, "context.v")
    with open(verilog, "w") as handle:
        handle.write(f"module {NAME}_context ({', '.join(buses)});\n")
        for name, (direction, indices) in buses.items():
            width = "" if indices == [None] else f"[{max(indices)}:{min(indices)}] "
            handle.write(f"  {direction} {width}{name};\n")
        handle.write(f"  {NAME} u_block ({', '.join(f'.{name}({name})' for name in buses)});\n")
        handle.write("endmodule\n")
    sdc = os.path.join(args.work, f"context_{corner}.sdc")
    with open(sdc, "w") as handle:
        handle.write(head)
        handle.write(f"# Port budgets with the reference arrivals at {corner.upper()}\n")
        for (direction, port, side), (delay, clock, _) in sorted(delays.items()):
            handle.write(f"set_{direction}_delay {delay:.4f} -clock [get_clocks {{{clock}}}] -{side} -add_delay "
                         f"[get_ports {{{port}}}]\n")
    return verilog, sdc


def port_wire(check, direction):
    """Give the delay of the wire between a port and its cell, which the abstract lumps into a pin load."""
    points = check["source_path"]
    if direction == "input":
        return ps(points[1]["arrival"] - points[0]["arrival"]) if len(points) > 1 else 0.0
    return ps(points[-1]["arrival"] - points[-2]["arrival"]) if len(points) > 1 else 0.0


def check_context(args, results, corner, head, derived, paths):
    verilog, sdc = write_context(args, corner, head, derived[corner])
    dump = os.path.join(args.work, f"context_{corner}.txt")
    run_tool(args, f"context_{corner}", os.path.join(args.scripts, "context.tcl"), {
        "LIB_FILES": args.libs[corner], "MODEL_FILE": os.path.join(args.views, f"{NAME}_{corner}.lib"),
        "TECH_LEF": args.tech_lef, "MACRO_LEF": os.path.join(args.views, f"{NAME}.lef"),
        "VERILOG_FILE": verilog, "TOP": f"{NAME}_context", "SDC_FILE": sdc, "OUT_FILE": dump})
    context, _, _ = read_dump(dump)

    # Compare each port's slack by edge and clock. The model has no clock reconvergence credit, so the
    # block's slack is taken without its credit, which the flat report gives with each path as the
    # change of the required time.
    differences = {}
    credits = []
    misses = []
    for (kind, direction, port, edge, side), checks in paths.items():
        if kind != "derated":
            continue
        theirs = {check["path_group"]: check for check in context.get(("context", direction, port, edge, side), [])}
        for check in checks:
            other = theirs.get(check["path_group"])
            label = f"{direction} {'setup' if side == 'max' else 'hold'}"
            if other is None:
                misses.append(f"context {corner}: no {label} path of {port} ({edge}) on {check['path_group']}")
                continue
            block = ps(check["slack"] - check["crpr"] if side == "max" else check["slack"] + check["crpr"])
            top = ps(other["slack"])
            credits.append(abs(ps(check["crpr"])))
            wire = port_wire(check, direction)
            differences.setdefault(label, []).append(
                (top - block, f"{port} {edge} ({top:.1f} top, {block:.1f} block, {wire:.1f} ps port wire)"))
    for label in ("input setup", "input hold", "output setup", "output hold"):
        worst, where = worst_of(differences.get(label, []))
        results.add(f"context {corner}: {label}", len(differences.get(label, [])), worst, CONTEXT_TOLERANCE, where,
                    [miss for miss in misses if label in miss])
    return max(credits) if credits else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="the place-and-route command that runs a Tcl script")
    parser.add_argument("--final", required=True, help="folder of the final database, DEF and GDS")
    parser.add_argument("--views", required=True, help="folder of the hand-off views and SPEF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--libs-ss", required=True)
    parser.add_argument("--libs-tt", required=True)
    parser.add_argument("--libs-ff", required=True)
    parser.add_argument("--constraints", default="constraints", help="folder of the modes' SDC files")
    parser.add_argument("--rtl", default="rtl/occlusion_blender.sv")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--only", default="lef,models,sdc,context", help="comma-separated parts to run")
    args = parser.parse_args()
    args.libs = {"ss": args.libs_ss, "tt": args.libs_tt, "ff": args.libs_ff}
    args.scripts = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views")
    parts = args.only.split(",")
    unknown = set(parts) - {"lef", "models", "sdc", "context"}
    if unknown:
        sys.exit(f"views-check: no part {', '.join(sorted(unknown))}")
    os.makedirs(args.work, exist_ok=True)
    results = Results()

    try:
        for path in [os.path.join(args.final, name) for name in ("6_final.odb", "6_final.def")] + \
                [os.path.join(args.views, f"{NAME}{suffix}") for suffix in
                 (".lef", "_func.sdc", "_shift.sdc", *(f"_{corner}.lib" for corner in CORNERS), *(f"_{corner}.spef" for corner in CORNERS))] + \
                [os.path.join(args.constraints, f"{mode}.sdc") for mode in MODES] + [args.rtl, args.interface, args.specification, args.tech_lef]:
            if not os.path.isfile(path):
                raise RuntimeError(f"missing file {path}")

        if "lef" in parts:
            check_lef(args, results)

        if "models" in parts:
            for corner in CORNERS:
                check_models(args, results, corner)

        if "sdc" in parts or "context" in parts:
            flat_paths = {}
            for mode in MODES if "sdc" in parts else ("func",):
                derived = {}
                for corner in CONTEXT_CORNERS:
                    dump = os.path.join(args.work, f"block_{mode}_{corner}.txt")
                    run_tool(args, f"block_{mode}_{corner}", os.path.join(args.scripts, "flat.tcl"), {
                        "LIB_FILES": args.libs[corner], "DB_FILE": os.path.join(args.final, "6_final.odb"),
                        "SPEF_FILE": os.path.join(args.views, f"{NAME}_{corner}.spef"),
                        "SDC_FILE": derived_sdc(args, f"block_{mode}.sdc", True, mode),
                        "OUT_FILE": dump, "MODEL_CONDITION": "0"})
                    paths, arrivals, _ = read_dump(dump)
                    derived[corner] = reference_delays(dump + ".sdc", arrivals)
                    if mode == "func":
                        flat_paths[corner] = paths
                head = check_sdc(args, results, mode, derived)
                if mode == "func":
                    func_head, func_derived = head, derived
        if "context" in parts:
            for corner in CONTEXT_CORNERS:
                credit = check_context(args, results, corner, func_head, func_derived, flat_paths[corner])
                progress(f"context_{corner}: the block's slacks carry up to {credit:.1f} ps of reconvergence credit")
    except (RuntimeError, ValueError, KeyError, IndexError, OSError) as error:
        results.fail(f"the check could not run: {error}")

    passed = results.report()
    progress("all views agree" if passed else "FAILED")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
