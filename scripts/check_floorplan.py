#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import collections
import glob
import os
import re
import sys

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
UTILIZATION = 63.0
UTILIZATION_TOLERANCE = 2.0
WEST_SHARE = 0.60
M4_PITCH = 0.048
CHANNEL = (3.5, 4.5)
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ROUTING_LAYERS = ("M2", "M7")
CHAIN_COUNT = 16
CSR_CHAIN = 15
SCAN_ENABLE_FANOUT = 100
NORTH_ROW = {("linebuf", 0), ("linebuf", 1), ("linebuf", 2), ("rndbuf", 0)}
SOUTH_ROW = {("linebuf", 3), ("linebuf", 4), ("rndbuf", 1), ("rndbuf", 2)}
WIDE = "fakeram_256x64"
NARROW = "fakeram7_256x32"
PASSING_BUFFERS = re.compile(r"(BUF|HB)\w*_ASAP7")
INVERTERS = re.compile(r"(INV|CKINV)\w*_ASAP7")
FLOPS = re.compile(r"(SDFH|DFF|DHL|DLL|ASYNC)")
SPARE = "spare_"
SPARE_NAME = re.compile(r"spare_(\d+)_\w+$")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def fail(message):
    print(f"FAIL check_floorplan: {message}", flush=True)
    sys.exit(1)


def lef_cells(kit):
    sizes = {}
    directions = {}
    files = glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    files += [os.path.join(kit, "lef", WIDE + ".lef"), os.path.join(kit, "lef", NARROW + ".lef")]
    for path in files:
        text = open(path).read()
        for found in re.finditer(r"^MACRO (\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
        for macro in re.finditer(r"^MACRO (\S+)\s(.*?)^END \1\s*$", text, re.S | re.M):
            inputs, outputs = [], []
            for pin in re.finditer(r"^\s*PIN (\S+)\s(.*?)^\s*END \1\s*$", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                if direction and direction.group(1) == "INPUT":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "OUTPUT":
                    outputs.append(pin.group(1))
            directions[macro.group(1)] = (inputs, outputs)
    if WIDE not in sizes or NARROW not in sizes:
        fail(f"no macro sizes in {kit}/lef")
    return sizes, directions


def read_settings(path):
    settings = {}
    folder = os.path.dirname(path)
    for line in open(path):
        included = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)", line)
        if included:
            settings.update(read_settings(os.path.join(folder, included.group(1))))
            continue
        assignment = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)", line)
        if assignment:
            settings[assignment.group(1)] = assignment.group(2).strip()
    return settings


class Def:
    def __init__(self, path):
        print(f"check_floorplan: reading {path}", flush=True)
        try:
            text = open(path).read()
        except OSError as error:
            fail(str(error))
        self.path = path
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            fail(f"{path} has no units or die area")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        rows = [(int(x), int(y), int(count) * int(step))
                for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        if not rows:
            fail(f"{path} has no rows")
        self.core = (min(x for x, _, _ in rows) / self.dbu, min(y for _, y, _ in rows) / self.dbu,
                     max(x + width for x, _, width in rows) / self.dbu, max(y for _, y, _ in rows) / self.dbu + 0.270)
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            head = re.match(r"- (\S+) (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not head:
                fail(f"cannot read the component '{entry[:80]}'")
            location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu, place.group(3)) if place else None
            self.components[head.group(1)] = (head.group(2), location)
        self.pins = {}
        self.directions = {}
        for entry in self.section(text, "PINS"):
            head = re.match(r"- (\S+) \+ NET (\S+)", entry)
            if not head:
                fail(f"cannot read the pin '{entry[:80]}'")
            layers = re.findall(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None
            self.pins[head.group(1)] = (head.group(2), layers, location)
            self.directions[head.group(1)] = direction.group(1) if direction else None
        self.nets = {}
        for entry in self.section(text, "NETS"):
            head = re.match(r"- (\S+)", entry)
            if not head:
                fail(f"cannot read the net '{entry[:80]}'")
            self.nets[head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        self.blockages = []
        for entry in self.section(text, "BLOCKAGES"):
            if entry.startswith("- PLACEMENT"):
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    self.blockages.append(tuple(int(value) / self.dbu for value in box))
        self.net_of = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.net_of[inst, pin] = net

    @staticmethod
    def section(text, name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not found:
            return []
        return [entry.strip() for entry in found.group(1).split(";") if entry.strip()]

    def master(self, inst):
        return self.components[inst][0]


def cell_area(design, sizes):
    total = 0.0
    for name, (master, _) in design.components.items():
        if master not in sizes:
            fail(f"no size for {master} of {name}")
        width, height = sizes[master]
        total += width * height
    return total


def check_outline(design, sizes, settings):
    core_width = design.core[2] - design.core[0]
    core_height = design.core[3] - design.core[1]
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    for name, width, height in (("die", die_width, die_height), ("core", core_width, core_height)):
        ratio = width / height
        check(f"{name} aspect", abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
              f"{width:.3f} x {height:.3f} um, {ratio:.4f}:1 (target {ASPECT}:1)")
    if "CORE_AREA" in settings:
        given = tuple(float(value) for value in settings["CORE_AREA"].split())
        check("core as set", all(abs(a - b) < 0.3 for a, b in zip(given, design.core)),
              f"rows span {design.core}, CORE_AREA is {given}")
    else:
        check("core as set", False, "CORE_AREA is not in the settings")
    utilization = 100 * cell_area(design, sizes) / (core_width * core_height)
    check("floorplan utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of the core (target {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f})")


def check_settings(settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    check("routing layers", (low, high) == ROUTING_LAYERS, f"{low}..{high} (expected {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]})")


def macro_slot(name, master):
    found = re.search(r"(linebuf|rndbuf)\D*(\d+)", name)
    if not found:
        return None
    return found.group(1), int(found.group(2)), master


def check_macros(design, sizes):
    macros = {}
    for name, (master, location) in design.components.items():
        if master in (WIDE, NARROW):
            macros[name] = (master, location)
    check("macro count", len(macros) == 13, f"{len(macros)} macros (expected 13)")

    core_left, core_bottom, core_right, core_top = design.core
    west_limit = core_left + WEST_SHARE * (core_right - core_left)
    boxes = {}
    for name, (master, location) in sorted(macros.items()):
        slot = macro_slot(name, master)
        if location is None or slot is None:
            check(f"macro {name}", False, "unplaced, or its buffer and row cannot be told from its name")
            continue
        x, y, orient = location
        width, height = sizes[master]
        boxes[slot] = (x, y, x + width, y + height, orient)
        problems = []
        if orient not in ("N", "FN"):
            problems.append(f"orientation {orient} is neither R0 nor MY")
        if (slot[0], slot[1]) in NORTH_ROW and abs(y + height - core_top) > 0.3:
            problems.append(f"top edge {y + height:.3f} is not on the north core edge {core_top:.3f}")
        if (slot[0], slot[1]) in SOUTH_ROW and abs(y - core_bottom) > 0.001:
            problems.append(f"bottom edge {y:.3f} is not on the south core edge {core_bottom:.3f}")
        if x + width > west_limit + 0.001:
            problems.append(f"east edge {x + width:.3f} beyond the west {100 * WEST_SHARE:.0f}% ({west_limit:.3f})")
        if not on_grid(x - core_left, 0.054) or not on_grid(y - core_bottom, 0.270):
            problems.append("off the placement grid")
        if not on_grid(y - design.die[1], M4_PITCH):
            problems.append("pins off the M4 tracks")
        orientation = {"N": "R0", "FN": "MY"}.get(orient, orient)
        check(f"macro {slot[0]} row {slot[1]} {master}", not problems,
              "; ".join(problems) or f"{orientation} at ({x:.3f}, {y:.3f})")

    # Check that the two macros of each pair face each other across a channel
    pairs = [(("linebuf", row, WIDE), ("linebuf", row, NARROW)) for row in range(5)]
    pairs.append((("rndbuf", 1, WIDE), ("rndbuf", 2, WIDE)))
    for west, east in pairs:
        if west not in boxes or east not in boxes:
            check(f"channel {west[0]} {west[1]}", False, "a macro of the pair is missing")
            continue
        channel = (boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3])
        width = channel[2] - channel[0]
        facing = boxes[west][4] == "FN" and boxes[east][4] == "N" and boxes[west][1] == boxes[east][1]
        check(f"channel {west[0]} {west[1]}/{east[1]}", facing and CHANNEL[0] <= width <= CHANNEL[1],
              f"{width:.3f} um wide between MY and R0 macros" if facing else "the pins do not face each other")
        covered = any(contains(box, channel) for box in design.blockages)
        north = boxes[west][1] > (core_bottom + core_top) / 2
        mouth_y = channel[1] - 1.0 if north else channel[3] + 1.0
        mouth = (channel[0], mouth_y - 0.5, channel[2], mouth_y + 0.5)
        opened = any(contains(box, mouth) for box in design.blockages)
        check(f"blockage {west[0]} {west[1]}/{east[1]}", covered and opened,
              f"channel {'covered' if covered else 'open'}, mouth {'covered' if opened else 'open'}")


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-3


def contains(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def check_pins(design):
    die_left, die_bottom, die_right, die_top = design.die
    die_width = die_right - die_left
    sides = collections.defaultdict(list)
    wrong = []
    layers = set()
    for name, (net, pin_layers, location) in design.pins.items():
        if net in ("VDD", "VSS"):
            continue
        if location is None:
            wrong.append(f"{name} unplaced")
            continue
        layers.update(pin_layers)
        x, y = location
        side = "west" if abs(x - die_left) < 0.5 else "east" if abs(x - die_right) < 0.5 else \
            "south" if abs(y - die_bottom) < 0.5 else "north" if abs(y - die_top) < 0.5 else "inside"
        base = name.split("[")[0]
        if base.startswith(("cam_", "rnd_")):
            expected = "west"
        elif base.startswith("out_"):
            expected = "east"
        else:
            expected = "south"
        sides[side].append(name)
        if side != expected:
            wrong.append(f"{name} on the {side} edge")
        elif side == "south" and not 0.2 * die_width <= x - die_left <= 0.85 * die_width:
            wrong.append(f"{name} at {x:.1f} um, away from the centre of the south edge")
    counts = ", ".join(f"{len(names)} {side}" for side, names in sorted(sides.items()))
    check("pin sides", not wrong, "; ".join(wrong[:5]) or counts)
    allowed = LAYERS[LAYERS.index(ROUTING_LAYERS[0]):LAYERS.index(ROUTING_LAYERS[1]) + 1]
    check("pin layers", bool(layers) and layers <= set(allowed), f"{' '.join(sorted(layers))} (allowed {allowed[0]}..{allowed[-1]})")


def drivers_and_loads(design):
    driver = {}
    loads = collections.defaultdict(list)
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == "PIN" and design.directions.get(pin) == "INPUT":
                driver[net] = ("PIN", pin)
            elif inst != "PIN" and pin in ("Y", "QN", "GCLK", "Q"):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return driver, loads


def clock_source(design, driver, net, seen=None):
    seen = seen or set()
    while net not in seen:
        seen.add(net)
        source = driver.get(net)
        if source is None:
            return None
        inst, pin = source
        if inst == "PIN":
            return pin
        master = design.master(inst)
        if master.startswith("ICG"):
            net = design.net_of.get((inst, "CLK"))
        elif PASSING_BUFFERS.match(master):
            net = design.net_of.get((inst, "A"))
        else:
            return f"{master} {inst}"
    return None


def follow(design, loads, net, wanted):
    """Pins of the wanted kind that a net reaches through buffers and inverters."""
    found = []
    todo = [net]
    seen = set()
    while todo:
        current = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = design.master(inst)
            if pin == "A" and (PASSING_BUFFERS.match(master) or INVERTERS.match(master)):
                output = design.net_of.get((inst, "Y"))
                if output:
                    todo.append(output)
            elif pin == wanted:
                found.append((inst, pin))
    return found


def unused_spare(design, directions, name):
    """A spare cell is unused while every input is on its own island's tie nets and every output is open."""
    found = SPARE_NAME.match(name)
    if not found:
        return False
    master = design.master(name)
    if master not in directions:
        fail(f"no pin directions for {master} of {name}")
    inputs, outputs = directions[master]
    ties = {f"spare_{found.group(1)}_low", f"spare_{found.group(1)}_high"}
    if any(design.net_of.get((name, pin)) not in ties for pin in inputs):
        return False
    return all(design.nets[design.net_of[name, pin]] == [(name, pin)] for pin in outputs if (name, pin) in design.net_of)


def check_scan(design, directions):
    driver, loads = drivers_and_loads(design)

    # Leave out the unused spare flops. A spare flop that an ECO has connected is judged as a functional
    # flop, so it must be clocked, stitched and on the scan enable tree.
    named = {name for name, (master, _) in design.components.items() if name.startswith(SPARE) and FLOPS.match(master)}
    spares = {name for name in named if unused_spare(design, directions, name)}
    print(f"check_floorplan: left out {len(spares)} unused spare flops ({SPARE}*) and judged "
          f"{len(named) - len(spares)} used ones as functional flops", flush=True)
    functional = {name: master for name, (master, _) in design.components.items() if name not in spares}
    flops = {name for name, master in functional.items() if master.startswith("SDFH")}
    plain = [name for name, master in functional.items() if re.match(r"(DFF|DHL|DLL|ASYNC)", master)]
    check("scan flops", bool(flops) and not plain, f"{len(flops)} SDFH flops, {len(plain)} flops without scan")

    domain = {}
    for flop in flops:
        clock_net = design.net_of.get((flop, "CLK"))
        domain[flop] = clock_source(design, driver, clock_net) if clock_net else None
    strange = sorted({str(source) for source in domain.values()} - {"clk", "csr_clk"})
    check("flop clocks", not strange, f"sources {', '.join(strange)}" if strange else "every flop on clk or csr_clk")

    visited = set()
    lengths = {}
    for chain in range(CHAIN_COUNT):
        port = f"scan_in[{chain}]"
        if port not in design.pins:
            check(f"scan chain {chain}", False, f"no port {port}")
            continue
        net = design.pins[port][0]
        members = []
        problem = None
        while True:
            reached = follow(design, loads, net, "SI")
            ends = [pin for inst, pin in reached if inst == "PIN" and pin.startswith("scan_out")]
            inputs = [inst for inst, pin in reached if pin == "SI" and inst != "PIN"]
            if ends and not inputs:
                if ends != [f"scan_out[{chain}]"]:
                    problem = f"ends at {', '.join(ends)}"
                break
            if len(inputs) != 1:
                problem = f"after {len(members)} flops the chain reaches {len(inputs)} scan inputs"
                break
            flop = inputs[0]
            if flop in visited:
                problem = f"{flop} is stitched twice"
                break
            visited.add(flop)
            members.append(flop)
            net = design.net_of.get((flop, "QN"))
            if net is None:
                problem = f"{flop} has no output net"
                break
        clocks = {domain.get(flop) for flop in members}
        lengths[chain] = len(members)
        expected = {"csr_clk"} if chain == CSR_CHAIN else {"clk"}
        if problem is None and members and clocks != expected:
            problem = f"clocks {sorted(map(str, clocks))}, expected {sorted(expected)}"
        check(f"scan chain {chain}", problem is None and bool(members), problem or f"{len(members)} flops on {clocks.pop()}")

    unstitched = sorted(flops - visited)
    shown = ", ".join(unstitched[:4]) + (f" and {len(unstitched) - 4} more" if len(unstitched) > 4 else "")
    check("scan coverage", visited == flops, f"{len(visited)} of {len(flops)} flops stitched"
          + (f", {shown} on no chain" if unstitched else ""))
    core_lengths = [length for chain, length in lengths.items() if chain != CSR_CHAIN]
    if core_lengths:
        spread = max(core_lengths) - min(core_lengths)
        check("scan balance", spread <= 1 and lengths.get(CSR_CHAIN, 0) <= max(core_lengths),
              f"core chains {min(core_lengths)} to {max(core_lengths)} flops, csr_clk chain {lengths.get(CSR_CHAIN, 0)}")
    else:
        check("scan balance", False, "no core chains")

    # Check the scan enable tree
    enables = {(name, "SE") for name, master in functional.items() if master.startswith(("SDFH", "ICG"))}
    if "scan_en" not in design.pins:
        check("scan enable tree", False, "no port scan_en")
        return
    todo = [(design.pins["scan_en"][0], 0)]
    reached = set()
    inverted = set()
    widest = 0
    depth = 0
    while todo:
        depth += 1
        following = []
        for net, parity in todo:
            widest = max(widest, len(loads.get(net, [])))
            for inst, pin in loads.get(net, []):
                master = design.master(inst) if inst != "PIN" else ""
                if pin == "A" and PASSING_BUFFERS.match(master):
                    following.append((design.net_of[(inst, "Y")], parity))
                elif pin == "A" and INVERTERS.match(master):
                    following.append((design.net_of[(inst, "Y")], 1 - parity))
                elif pin == "SE":
                    (inverted if parity else reached).add((inst, pin))
        todo = following
    check("scan enable tree", reached == enables and not inverted and widest <= SCAN_ENABLE_FANOUT,
          f"{len(reached)} of {len(enables)} enables, {len(inverted)} inverted, {depth} levels, "
          f"at most {widest} loads a net (limit {SCAN_ENABLE_FANOUT})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    sizes, directions = lef_cells(os.path.join(flow_home, "platforms", "asap7"))
    try:
        settings = read_settings(args.config)
    except OSError as error:
        fail(str(error))

    check_settings(settings)
    floorplan = Def(args.floorplan)
    check_outline(floorplan, sizes, settings)
    placed = Def(args.placed)
    check_macros(placed, sizes)
    check_pins(placed)
    check_scan(placed, directions)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
