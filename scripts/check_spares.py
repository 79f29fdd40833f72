#!/usr/bin/env python3
"""Spare island check"""

import argparse
import collections
import csv
import glob
import os
import re
import sys
import time

import numpy

ROLES = {
    "flop_0": "SDFHx1", "flop_1": "SDFHx1", "nand2_0": "NAND2x1", "nand2_1": "NAND2x1",
    "nor2_0": "NOR2x1", "nor2_1": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2", "nand3": "NAND3x1",
    "nor3": "NOR3x1", "ao22": "AO22x1", "aoi22": "AOI22x1", "oai22": "OAI22x1", "xor2": "XOR2x2",
    "xnor2": "XNOR2x2", "inv_0": "INVx1", "inv_1": "INVx1", "inv_2": "INVx1", "buf": "BUFx2",
    "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
MASTER_SUFFIX = "_ASAP7_75t_L"
HIGH_TIED = {"nor2_0", "nor2_1", "nor3", "or2", "oai22"}
TIES = {"tiehi": ("H", "high"), "tielo": ("L", "low")}
TIE_ROLES = {level: role for role, (_, level) in TIES.items()}
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
SHOWN = 4
USED_HEADER = ["instance", "master", "island", "function", "distance_um"]

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def progress(message):
    print(f"check_spares: {message}", flush=True)


def listed(items):
    items = sorted(items)
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return ", ".join(items[:SHOWN]) + more


class Unreadable(Exception):
    pass


class Cell:
    def __init__(self, width, height, kind, inputs, outputs):
        self.width = width
        self.height = height
        self.kind = kind
        self.inputs = inputs
        self.outputs = outputs


def read_cells(kit):
    cells = {}
    site = None
    files = sorted(glob.glob(os.path.join(kit, "lef", "*.lef")))
    if not files:
        raise Unreadable(f"no LEF files in {kit}/lef")
    for path in files:
        text = open(path).read()
        found = re.search(r"^SITE asap7sc7p5t\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
        if found:
            site = (float(found.group(1)), float(found.group(2)))
        for macro in re.finditer(r"^MACRO (\S+)\s(.*?)^END \1\s*$", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not kind:
                raise Unreadable(f"no size or class for {macro.group(1)} in {path}")
            inputs, outputs = [], []
            for pin in re.finditer(r"^\s*PIN (\S+)\s(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise Unreadable(f"no direction for pin {pin.group(1)} of {macro.group(1)} in {path}")
                (inputs if direction.group(1) == "INPUT" else outputs).append(pin.group(1))
            cells[macro.group(1)] = Cell(float(size.group(1)), float(size.group(2)), kind.group(1), inputs, outputs)
    if site is None:
        raise Unreadable(f"no site asap7sc7p5t in {kit}/lef")
    return cells, site


def entries(text, name, path):
    found = re.search(r"^%s (\d+) ;(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    if not found:
        raise Unreadable(f"{path} has no {name} section")
    items = [entry.strip() for entry in found.group(2).split(";")]
    items = [entry for entry in items if entry]
    if len(items) != int(found.group(1)):
        raise Unreadable(f"{path} declares {found.group(1)} entries in {name} and holds {len(items)}")
    return items


class Layout:
    def __init__(self, path, cells, site):
        started = time.time()
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(str(error))
        progress(f"reading {path} ({len(text) / 1e6:.0f} MB)")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise Unreadable(f"{path} has no units")
        dbu = int(units.group(1))

        # Read the rows
        self.rows = []
        row_lines = re.findall(r"^ROW .*$", text, re.M)
        for line in row_lines:
            found = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", line)
            if not found or found.group(1) != "asap7sc7p5t" or int(found.group(6)) != 1:
                raise Unreadable(f"cannot read the row '{line[:80]}' in {path}")
            x, y = int(found.group(2)) / dbu, int(found.group(3)) / dbu
            width = int(found.group(5)) * int(found.group(7)) / dbu
            self.rows.append((x, y, x + width, y + site[1]))
        if not self.rows:
            raise Unreadable(f"{path} has no rows")

        # Read the components
        self.components = {}
        for entry in entries(text, "COMPONENTS", path):
            head = re.match(r"- (\S+) (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b", entry)
            if not head or (not place and re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\b", entry)):
                raise Unreadable(f"cannot read the component '{entry[:80]}' in {path}")
            master = head.group(2)
            if master not in cells:
                raise Unreadable(f"no LEF size for {master} of {head.group(1)}")
            if place:
                location = (place.group(1), int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
            else:
                location = ("UNPLACED", None, None, None)
            self.components[head.group(1)] = (master, *location)

        # Read the ports
        self.ports = {}
        for entry in entries(text, "PINS", path):
            head = re.match(r"- (\S+) \+ NET (\S+)", entry)
            if not head:
                raise Unreadable(f"cannot read the pin '{entry[:80]}' in {path}")
            self.ports[head.group(1)] = head.group(2)

        # Read the nets' connections, leaving out their wires
        self.nets = {}
        for entry in entries(text, "NETS", path):
            cut = entry.find("+")
            head = entry if cut < 0 else entry[:cut]
            name = re.match(r"- (\S+)", head)
            pins = re.findall(r"\( (\S+) (\S+) \)", head)
            rest = re.sub(r"\( \S+ \S+ \)", "", head[name.end():] if name else head)
            if not name or rest.strip():
                raise Unreadable(f"cannot read the net '{entry[:80]}' in {path}")
            self.nets[name.group(1)] = pins

        # Keep the placement blockages, and the hard ones apart
        self.hard_blockages = []
        self.all_blockages = []
        blockage_entries = entries(text, "BLOCKAGES", path)
        for entry in blockage_entries:
            if entry.startswith("- LAYER"):
                continue
            boxes = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not entry.startswith("- PLACEMENT") or not boxes or "POLYGON" in entry:
                raise Unreadable(f"cannot read the blockage '{entry[:80]}' in {path}")
            for box in boxes:
                x0, y0, x1, y1 = (int(value) / dbu for value in box)
                self.all_blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                if "+ SOFT" not in entry and "+ PARTIAL" not in entry:
                    self.hard_blockages.append(self.all_blockages[-1])

        progress(f"{len(self.components)} components, {len(self.ports)} ports, {len(self.nets)} nets, "
                 f"{len(self.rows)} rows, {len(blockage_entries)} blockages ({len(self.hard_blockages)} hard) "
                 f"read in {time.time() - started:.1f} s")


def row_area(layout):
    """Area of the rows outside the hard placement blockages, in um2."""
    total = 0.0
    for x0, y0, x1, y1 in layout.rows:
        cuts = sorted({y0, y1} | {y for box in layout.hard_blockages for y in (box[1], box[3]) if y0 < y < y1})
        for low, high in zip(cuts, cuts[1:]):
            spans = sorted((max(box[0], x0), min(box[2], x1)) for box in layout.hard_blockages
                           if box[1] <= low and high <= box[3] and box[0] < x1 and x0 < box[2])
            covered = 0.0
            reach = x0
            for start, end in spans:
                covered += max(0.0, end - max(start, reach))
                reach = max(reach, end)
            total += (high - low) * (x1 - x0 - covered)
    return total


def sample_points(layout, grid):
    left = min(row[0] for row in layout.rows)
    bottom = min(row[1] for row in layout.rows)
    right = max(row[2] for row in layout.rows)
    top = max(row[3] for row in layout.rows)
    xs = left + (numpy.arange(int((right - left) / grid) + 1) + 0.5) * grid
    ys = bottom + (numpy.arange(int((top - bottom) / grid) + 1) + 0.5) * grid
    inside = numpy.zeros((len(ys), len(xs)), dtype=bool)
    for x0, y0, x1, y1 in layout.rows:
        inside[numpy.searchsorted(ys, y0):numpy.searchsorted(ys, y1), numpy.searchsorted(xs, x0):numpy.searchsorted(xs, x1)] = True
    for x0, y0, x1, y1 in layout.hard_blockages:
        inside[numpy.searchsorted(ys, y0):numpy.searchsorted(ys, y1), numpy.searchsorted(xs, x0):numpy.searchsorted(xs, x1)] = False
    rows, columns = numpy.nonzero(inside)
    return xs[columns], ys[rows]


def island_boxes(layout, cells, islands):
    """Each island's cells, merged into one box per run of abutting cells, and the island of each box."""
    boxes = []
    owners = []
    numbers = []
    for number in sorted(islands):
        by_row = collections.defaultdict(list)
        for name in islands[number].values():
            master, _, x, y, _ = layout.components[name]
            if x is not None:
                by_row[round(y, 3)].append((x, x + cells[master].width, y + cells[master].height))
        if not by_row:
            continue
        position = len(numbers)
        numbers.append(number)
        for y, spans in by_row.items():
            spans.sort()
            start, end, top = spans[0]
            for x0, x1, y1 in spans[1:]:
                if x0 > end + 1e-4:
                    boxes.append((start, y, end, top))
                    owners.append(position)
                    start = x0
                end = max(end, x1)
                top = max(top, y1)
            boxes.append((start, y, end, top))
            owners.append(position)
    return numpy.array(boxes, dtype=float).reshape(-1, 4), numpy.array(owners, dtype=int), numbers


def island_distances(xs, ys, boxes, owners, count, chunk=4096):
    """Yield the Manhattan distance of each sample point to each island, a chunk of points at a time."""
    order = numpy.argsort(owners, kind="stable")
    boxes = boxes[order]
    starts = numpy.searchsorted(owners[order], numpy.arange(count))
    for first in range(0, len(xs), chunk):
        px = xs[first:first + chunk, None]
        py = ys[first:first + chunk, None]
        dx = numpy.maximum(numpy.maximum(boxes[:, 0] - px, px - boxes[:, 2]), 0.0)
        dy = numpy.maximum(numpy.maximum(boxes[:, 1] - py, py - boxes[:, 3]), 0.0)
        yield first, numpy.minimum.reduceat(dx + dy, starts, axis=1)


def find_islands(layout):
    islands = collections.defaultdict(dict)
    strangers = []
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(name)
        if not found or found.group(2) not in ROLES:
            strangers.append(name)
            continue
        islands[int(found.group(1))][found.group(2)] = name
    return islands, strangers


def read_used(path):
    """The ECO's own list of the spares that it uses, by instance."""
    try:
        lines = open(path, newline="").read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    rows = list(csv.reader(lines))
    if not rows or [word.strip() for word in rows[0]] != USED_HEADER:
        raise Unreadable(f"{path} does not begin with the header {','.join(USED_HEADER)}")
    used = {}
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        found = SPARE_NAME.match(row[0].strip()) if len(row) == len(USED_HEADER) else None
        try:
            island = int(row[2])
            distance = float(row[4])
        except (IndexError, ValueError):
            found = None
        if not found or found.group(2) not in ROLES or int(found.group(1)) != island or not row[3].strip() or distance < 0:
            raise Unreadable(f"{path}:{number} cannot be read as a spare of its island: {','.join(row)[:80]}")
        if row[0].strip() in used:
            raise Unreadable(f"{path}:{number} lists {row[0].strip()} again")
        used[row[0].strip()] = (row[1].strip(), island, row[3].strip(), distance)
    return used


def unused_spares(layout, cells, spares, spare_pins):
    """Spares whose inputs are all on their own island's tie nets and whose outputs are open, and tie cells
    whose net reaches no cell outside their island."""
    unused = set()
    for name, (number, role) in spares.items():
        if role in TIES:
            pin, level = TIES[role]
            net = f"spare_{number}_{level}"
            outside = [inst for inst, _ in layout.nets.get(net, []) if spares.get(inst, (None,))[0] != number]
            if spare_pins.get((name, pin)) == [net] and not outside:
                unused.add(name)
            continue
        ties = (f"spare_{number}_high", f"spare_{number}_low")
        cell = cells[layout.components[name][0]]
        tied = all(len(spare_pins.get((name, pin), [])) == 1 and spare_pins[name, pin][0] in ties for pin in cell.inputs)
        open_outputs = all(layout.nets[net] == [(name, pin)] for pin in cell.outputs for net in spare_pins.get((name, pin), []))
        if tied and open_outputs:
            unused.add(name)
    return unused


def farthest_point(xs, ys, grid, layout, cells, islands):
    """The sample point farthest from every island, its distance and its nearest island."""
    boxes, owners, numbers = island_boxes(layout, cells, islands)
    progress(f"measuring {len(xs)} points on a {grid:g} um grid to {len(numbers)} islands")
    if len(xs) == 0 or len(boxes) == 0:
        return None
    worst = (-1.0, 0, 0)
    for first, distances in island_distances(xs, ys, boxes, owners, len(numbers)):
        nearest = distances.min(axis=1)
        point = int(numpy.argmax(nearest))
        if nearest[point] > worst[0]:
            worst = (float(nearest[point]), first + point, numbers[int(numpy.argmin(distances[point]))])
    return worst, len(numbers)


def check_layout(layout, cells, site, max_distance, grid, listing=None):
    islands, strangers = find_islands(layout)
    spares = {name: (number, role) for number, members in islands.items() for role, name in members.items()}
    check("spare names", not strangers and bool(spares),
          f"{listed(strangers)} named spare_* without an island and role" if strangers else
          f"{len(spares)} cells named spare_<island>_<role>" if spares else f"no spare_* cells in {layout.path}")
    if not spares:
        for name in ("islands", "island outlines", "tie cells", "tie nets", "spare inputs", "tie levels",
                     "spare outputs", "spare placement", "spare distance"):
            check(name, False, "no spare cells")
        return

    # Check the roles and masters
    wrong = []
    for number, members in sorted(islands.items()):
        missing = sorted(set(ROLES) - set(members))
        if missing:
            wrong.append(f"island {number} lacks {' '.join(missing)}")
        for role, name in members.items():
            master = layout.components[name][0]
            if master != ROLES[role] + MASTER_SUFFIX:
                wrong.append(f"{name} is {master}")
    kinds = collections.Counter(layout.components[name][0].replace(MASTER_SUFFIX, "") for name in spares)
    area = sum(cells[layout.components[name][0]].width * cells[layout.components[name][0]].height for name in spares)
    mix = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    check("islands", not wrong,
          f"{'; '.join(wrong[:SHOWN])} ({len(wrong)} problems in {len(islands)} islands)" if wrong else
          f"{len(islands)} islands of {len(ROLES)} cells, {len(spares)} cells in {area:.1f} um2 ({mix})")

    # Check that each island is two rows of abutting cells
    loose = []
    widest = 0.0
    for number, members in sorted(islands.items()):
        placed = [layout.components[name] for name in members.values() if layout.components[name][2] is not None]
        if len(placed) < len(members):
            loose.append(f"island {number} has unplaced cells")
            continue
        rows = collections.defaultdict(float)
        for master, _, x, y, _ in placed:
            rows[round(y, 3)] += cells[master].width
        left = min(x for _, _, x, _, _ in placed)
        right = max(x + cells[master].width for master, _, x, _, _ in placed)
        bottom = min(y for _, _, _, y, _ in placed)
        top = max(y + cells[master].height for master, _, _, y, _ in placed)
        widest = max(widest, right - left)
        if len(rows) != 2 or abs(top - bottom - 2 * site[1]) > 1e-3 or right - left > max(rows.values()) + 1e-3:
            loose.append(f"island {number} spans {right - left:.3f} x {top - bottom:.3f} um in {len(rows)} rows")
    check("island outlines", not loose,
          "; ".join(loose[:SHOWN]) if loose else f"two rows of abutting cells each, at most {widest:.3f} um wide")

    # Collect the spare pins' nets and check the tie cells
    spare_pins = collections.defaultdict(list)
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst in spares:
                spare_pins[inst, pin].append(net)

    # Tell the used spares by their connections when the ECO gives its list, and judge only the unused ones
    # below. Without a list every spare must be unused.
    used = set()
    judged = spares
    left_out = ""
    if listing is not None:
        used = set(spares) - unused_spares(layout, cells, spares, spare_pins)
        judged = {name: place for name, place in spares.items() if name not in used}
        left_out = f", {len(used)} used spares left out"

    tie_problems = []
    for number, members in sorted(islands.items()):
        for role, (pin, level) in TIES.items():
            name = members.get(role)
            net = f"spare_{number}_{level}"
            if name is None:
                continue
            if spare_pins.get((name, pin)) != [net]:
                tie_problems.append(f"{name} {pin} on {' '.join(spare_pins.get((name, pin), [])) or 'no net'}, not {net}")
            drivers = [(inst, pin_name) for inst, pin_name in layout.nets.get(net, [])
                       if inst in spares and spares[inst][1] in TIES]
            if net in layout.nets and drivers != [(name, pin)]:
                tie_problems.append(f"{net} is driven by {' '.join(f'{inst} {pin_name}' for inst, pin_name in drivers)}")
    check("tie cells", not tie_problems,
          "; ".join(tie_problems[:SHOWN]) if tie_problems else
          f"each island's TIEHI drives spare_<island>_high and its TIELO spare_<island>_low")

    reach_problems = []
    tie_nets = 0
    for number in sorted(islands):
        for level in ("high", "low"):
            net = f"spare_{number}_{level}"
            if islands[number].get(TIE_ROLES[level]) in used:
                continue
            if net not in layout.nets:
                reach_problems.append(f"no net {net}")
                continue
            tie_nets += 1
            outside = [f"{inst} {pin}" for inst, pin in layout.nets[net] if spares.get(inst, (None,))[0] != number]
            if outside:
                reach_problems.append(f"{net} reaches {listed(outside)}")
    check("tie nets", not reach_problems,
          "; ".join(reach_problems[:SHOWN]) if reach_problems else
          f"{tie_nets} tie nets, each within its own island{left_out}")

    # Check the inputs and their tie levels
    off = []
    wrong_level = []
    inputs = 0
    for name, (number, role) in sorted(judged.items()):
        if role in TIES:
            continue
        expected = f"spare_{number}_{'high' if role in HIGH_TIED else 'low'}"
        for pin in cells[layout.components[name][0]].inputs:
            inputs += 1
            nets = spare_pins.get((name, pin), [])
            if len(nets) != 1 or nets[0] not in (f"spare_{number}_high", f"spare_{number}_low"):
                off.append(f"{name} {pin} on {' '.join(nets) or 'no net'}")
            elif nets[0] != expected:
                wrong_level.append(f"{name} {pin} on {nets[0]}")
    check("spare inputs", inputs > 0 and not off,
          f"{listed(off)}, {len(off)} of {inputs} inputs off their own island's tie nets" if off else
          f"{inputs} inputs, each on a tie net of its own island{left_out}")
    check("tie levels", inputs > 0 and not wrong_level,
          f"{listed(wrong_level)}, {len(wrong_level)} of {inputs} inputs on the wrong tie level" if wrong_level else
          "NOR, OR and OAI inputs high, every other input low")

    # Check that the outputs are open
    driven = []
    outputs = 0
    for name, (number, role) in sorted(judged.items()):
        if role in TIES:
            continue
        for pin in cells[layout.components[name][0]].outputs:
            outputs += 1
            for net in spare_pins.get((name, pin), []):
                if layout.nets[net] != [(name, pin)]:
                    driven.append(f"{name} {pin} on {net}")
    check("spare outputs", outputs > 0 and not driven,
          f"{listed(driven)}, {len(driven)} of {outputs} outputs not open" if driven else
          f"{outputs} outputs, all open{left_out}")

    loose = [f"{name} {layout.components[name][1]}" for name in spares if layout.components[name][1] != "FIXED"]
    check("spare placement", not loose, f"{listed(loose)}, {len(loose)} of {len(spares)} not FIXED" if loose else
          f"all {len(spares)} FIXED")

    # Check the used spares against the ECO's list, and count the stock left
    if listing is not None:
        listed_spares, list_name = listing
        for name in sorted(used):
            master = layout.components[name][0].replace(MASTER_SUFFIX, "")
            entry = listed_spares.get(name)
            use = f"{entry[2]}, {entry[3]:g} um" if entry else "not listed"
            progress(f"used {name} {master} in island {spares[name][0]}: {use}")
        unlisted = sorted(used - set(listed_spares))
        problems = []
        for name, (master, island, _, _) in sorted(listed_spares.items()):
            if name not in spares:
                problems.append(f"{name} of {list_name} is no spare cell here")
                continue
            found = layout.components[name][0].replace(MASTER_SUFFIX, "")
            if master.replace(MASTER_SUFFIX, "") != found:
                problems.append(f"{name} is {found}, listed as {master}")
            if name not in used:
                problems.append(f"{name} is listed but unused")
        details = ([f"{listed(unlisted)} used but not listed in {list_name}"] if unlisted else []) + problems
        check("used spares", not details, "; ".join(details[:SHOWN]) if details else
              f"{len(used)} used, each listed in {list_name}")
        stock = collections.Counter(layout.components[name][0].replace(MASTER_SUFFIX, "")
                                    for name in spares if name not in used)
        progress(f"stock: {len(spares) - len(used)} unused spares "
                 f"({', '.join(f'{count} {kind}' for kind, count in sorted(stock.items()))})")

    # Measure the standard-cell area to the nearest island
    xs, ys = sample_points(layout, grid)
    farthest = farthest_point(xs, ys, grid, layout, cells, islands)
    if farthest is None:
        check("spare distance", False, "no sample points or no placed island")
        return
    distance, point, island = farthest[0]
    check("spare distance", distance <= max_distance,
          f"{distance:.2f} um from ({xs[point]:.2f}, {ys[point]:.2f}) to island {island} (at most {max_distance:g} um), "
          f"{len(xs) * grid * grid:.0f} um2 sampled on a {grid:g} um grid")

    # Measure the reach of the islands that the ECO left whole. It is no check, since a fix spends the
    # islands nearest its own cells.
    if listing is not None:
        whole = {number: members for number, members in islands.items() if not used & set(members.values())}
        farthest = farthest_point(xs, ys, grid, layout, cells, whole)
        if farthest is None:
            progress("no island is left whole")
            return
        (distance, point, island), count = farthest
        progress(f"reach of the {count} whole islands of {len(islands)}: {distance:.2f} um from "
                 f"({xs[point]:.2f}, {ys[point]:.2f}) to island {island}")

    # Report the spares' share of the placed standard cells
    standard = [(name, cells[master]) for name, (master, status, *_) in layout.components.items()
                if cells[master].kind == "CORE" and not PHYSICAL.match(master) and status != "UNPLACED"]
    standard_area = sum(cell.width * cell.height for _, cell in standard)
    rows = row_area(layout)
    progress(f"share: {len(spares)} spares of {len(standard)} placed standard cells ({100 * len(spares) / len(standard):.2f}%), "
             f"{area:.1f} of {standard_area:.1f} um2 ({100 * area / standard_area:.2f}%)")
    progress(f"utilization of the {rows:.1f} um2 of rows outside the hard blockages: "
             f"{100 * standard_area / rows:.2f}% with the spares, {100 * (standard_area - area) / rows:.2f}% without")


def main():
    parser = argparse.ArgumentParser(description="spare islands of a placed or final DEF")
    parser.add_argument("def_files", nargs="+", help="placed or final DEF")
    parser.add_argument("--max-distance", type=float, default=10.0, help="largest distance to the nearest island, um")
    parser.add_argument("--grid", type=float, default=1.0, help="sample pitch of the standard-cell area, um")
    parser.add_argument("--used", help="the ECO's list of the spares that it uses (CSV)")
    args = parser.parse_args()
    if not 0 < args.grid <= 1.0:
        parser.error("--grid must be above 0 and at most 1 um")

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL check_spares: FLOW_HOME is not set", flush=True)
        sys.exit(1)
    try:
        cells, site = read_cells(os.path.join(flow_home, "platforms", "asap7"))
    except Unreadable as error:
        print(f"FAIL check_spares: {error}", flush=True)
        sys.exit(1)
    progress(f"{len(cells)} masters read from {flow_home}/platforms/asap7/lef")
    listing = None
    if args.used:
        try:
            listing = (read_used(args.used), os.path.basename(args.used))
        except Unreadable as error:
            print(f"FAIL check_spares: {error}", flush=True)
            sys.exit(1)
        progress(f"{len(listing[0])} used spares listed in {args.used}")

    for path in args.def_files:
        try:
            layout = Layout(path, cells, site)
        except Unreadable as error:
            check("DEF read", False, str(error))
            continue
        check_layout(layout, cells, site, args.max_distance, args.grid, listing)

    failed = results.count(False)
    progress(f"{len(results) - failed} passed, {failed} failed ({', '.join(os.path.basename(path) for path in args.def_files)})")
    if failed:
        print(f"FAIL check_spares: {failed} of {len(results)} items failed", flush=True)
        sys.exit(1)
    print("PASS check_spares", flush=True)


if __name__ == "__main__":
    main()
