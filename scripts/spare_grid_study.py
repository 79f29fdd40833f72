#!/usr/bin/env python3
"""Spare grid study"""

import argparse
import os
import sys
import time

import numpy

import check_spares

ISLAND_ROWS = (
    ("SDFHx1", "NAND2x1", "NOR2x1", "AND2x2", "NAND3x1", "AO22x1", "AOI22x1", "XNOR2x2", "INVx1", "INVx1", "TIELOx1"),
    ("SDFHx1", "NAND2x1", "NOR2x1", "OR2x2", "NOR3x1", "OAI22x1", "XOR2x2", "INVx1", "BUFx2", "TIEHIx1"),
)
EPSILON = 1e-6


def progress(message):
    print(f"spare_grid_study: {message}", flush=True)


class Floorplan:
    """Rows, placement blockages and fixed cells of a floorplan DEF, before any island is placed."""

    def __init__(self, layout, cells, site):
        self.layout = layout
        self.row_height = site[1]
        self.site_width = site[0]
        self.left = min(row[0] for row in layout.rows)
        self.bottom = min(row[1] for row in layout.rows)
        self.right = max(row[2] for row in layout.rows)
        self.top = max(row[3] for row in layout.rows)
        self.row_count = round((self.top - self.bottom) / self.row_height)
        self.segments = {index: [] for index in range(self.row_count)}
        for x0, y0, x1, _ in layout.rows:
            self.segments[round((y0 - self.bottom) / self.row_height)].append((x0, x1))
        self.obstacles = list(layout.all_blockages)
        for name, (master, status, x, y, orient) in layout.components.items():
            if status != "FIXED" or name.startswith("spare_"):
                continue
            width, height = cells[master].width, cells[master].height
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.obstacles.append((x, y, x + width, y + height))
        self.island_width = max(sum(cells[kind + check_spares.MASTER_SUFFIX].width for kind in row) for row in ISLAND_ROWS)


class Grid:
    """The flow's island placement: grid points at the nearest free place, then islands at far points."""

    def __init__(self, plan, row_pitch, island_pitch, offset, edge_margin, search_reach):
        self.plan = plan
        self.row_pitch = row_pitch
        self.island_pitch = island_pitch
        self.offset = offset
        self.edge_margin = edge_margin
        self.search_reach = search_reach
        self.by_row = {index: [] for index in range(plan.row_count)}
        for box in plan.obstacles:
            self.file(box)
        self.islands = []

    def file(self, box):
        plan = self.plan
        first = max(int((box[1] - plan.bottom + EPSILON) // plan.row_height), 0)
        last = min(int((box[3] - plan.bottom - EPSILON) // plan.row_height), plan.row_count - 1)
        for index in range(first, last + 1):
            self.by_row[index].append(box)

    def fits(self, index, x):
        plan = self.plan
        if index < 0 or index + 1 >= plan.row_count:
            return False
        y = plan.bottom + index * plan.row_height
        box = (x, y, x + plan.island_width, y + 2 * plan.row_height)
        margin = self.edge_margin - EPSILON
        if (box[0] < plan.left + margin or box[2] > plan.right - margin or
                box[1] < plan.bottom + margin or box[3] > plan.top - margin):
            return False
        for row in (index, index + 1):
            if not any(start <= box[0] + EPSILON and box[2] <= end + EPSILON for start, end in plan.segments[row]):
                return False
            for other in self.by_row[row]:
                if (box[0] < other[2] - EPSILON and other[0] < box[2] - EPSILON and
                        box[1] < other[3] - EPSILON and other[1] < box[3] - EPSILON):
                    return False
        return True

    def nearest_place(self, x, y):
        plan = self.plan
        best = None
        best_distance = 2 * self.search_reach + 1
        centre_index = round((y - plan.bottom) / plan.row_height) - 1
        centre_site = round((x - plan.island_width / 2 - plan.left) / plan.site_width)
        for row_step in range(-int(self.search_reach / plan.row_height) - 1, int(self.search_reach / plan.row_height) + 2):
            rise = abs(row_step) * plan.row_height
            if rise >= best_distance:
                continue
            for site_step in range(int(self.search_reach / plan.site_width) + 2):
                distance = rise + site_step * plan.site_width
                if distance >= best_distance:
                    break
                found = False
                for sign in (1, -1):
                    x_place = plan.left + (centre_site + sign * site_step) * plan.site_width
                    if self.fits(centre_index + row_step, x_place):
                        best = (centre_index + row_step, x_place)
                        best_distance = distance
                        found = True
                        break
                if found:
                    break
        return best

    def claim(self, place):
        plan = self.plan
        index, x = place
        y = plan.bottom + index * plan.row_height
        self.file((x, y, x + plan.island_width, y + 2 * plan.row_height))
        self.islands.append(place)

    def place_grid(self):
        plan = self.plan
        width = plan.right - plan.left
        height = plan.top - plan.bottom
        dropped = 0
        grid_row = 0
        while grid_row * self.row_pitch <= height + self.row_pitch / 2:
            shift = (grid_row % 2) * self.island_pitch / 2
            column = 0
            while shift + column * self.island_pitch <= width + self.island_pitch / 2:
                place = self.nearest_place(plan.left + shift + column * self.island_pitch + self.offset[0],
                                           plan.bottom + grid_row * self.row_pitch + self.offset[1])
                if place is None:
                    dropped += 1
                else:
                    self.claim(place)
                column += 1
            grid_row += 1
        return dropped


def distances(plan, place, xs, ys):
    index, x = place
    y = plan.bottom + index * plan.row_height
    dx = numpy.maximum(numpy.maximum(x - xs, xs - x - plan.island_width), 0.0)
    dy = numpy.maximum(numpy.maximum(y - ys, ys - y - 2 * plan.row_height), 0.0)
    return dx + dy


def study(plan, xs, ys, offset, prune, args):
    grid = Grid(plan, args.row_pitch, args.island_pitch, offset, args.edge_margin, args.search_reach)
    grid.place_grid()
    on_grid = len(grid.islands)

    # Add islands at the farthest samples, as the flow does
    table = [distances(plan, place, xs, ys) for place in grid.islands]
    reach = numpy.min(table, axis=0)
    while reach.max() > args.reach_limit:
        far = int(numpy.argmax(reach))
        place = grid.nearest_place(xs[far], ys[far])
        if place is None:
            return None
        grid.claim(place)
        table.append(distances(plan, place, xs, ys))
        reach = numpy.minimum(reach, table[-1])
    added = len(grid.islands) - on_grid

    # Drop islands whose samples all lie within the limit of another, the least covering first
    kept = list(range(len(grid.islands)))
    if prune:
        within = numpy.array(table) <= args.reach_limit
        while True:
            cover = within[kept].sum(axis=0)
            removable = [(int(within[number].sum()), number) for number in kept
                         if (cover[within[number]] >= 2).all()]
            if not removable:
                break
            kept.remove(min(removable)[1])
    worst = numpy.array(table)[kept].min(axis=0).max()
    return on_grid, added, len(grid.islands) - len(kept), len(kept), float(worst)


def main():
    parser = argparse.ArgumentParser(description="island counts of the spare grid over a floorplan")
    parser.add_argument("floorplan", help="floorplan DEF of the block, before the islands")
    parser.add_argument("placed", help="placed DEF of the same block, with the flow's islands")
    parser.add_argument("--row-pitch", type=float, default=10.0)
    parser.add_argument("--island-pitch", type=float, default=20.0)
    parser.add_argument("--reach-limit", type=float, default=9.5)
    parser.add_argument("--edge-margin", type=float, default=2.0)
    parser.add_argument("--search-reach", type=float, default=7.0)
    parser.add_argument("--offsets", default="0,0 5,5 0,5 5,0 10,5 2.5,2.5",
                        help="grid offsets from the core's corner, x,y in um")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL spare_grid_study: FLOW_HOME is not set", flush=True)
        sys.exit(1)
    try:
        cells, site = check_spares.read_cells(os.path.join(flow_home, "platforms", "asap7"))
        floorplan = check_spares.Layout(args.floorplan, cells, site)
        placed = check_spares.Layout(args.placed, cells, site)
    except check_spares.Unreadable as error:
        print(f"FAIL spare_grid_study: {error}", flush=True)
        sys.exit(1)
    plan = Floorplan(floorplan, cells, site)
    xs, ys = check_spares.sample_points(floorplan, 1.0)
    area = check_spares.row_area(floorplan)
    flow_islands = len(check_spares.find_islands(placed)[0])
    progress(f"{len(plan.obstacles)} obstacles, {len(xs)} samples, {area:.0f} um2 of rows outside the pin channels, "
             f"{area / (args.row_pitch * args.island_pitch):.1f} islands at one per "
             f"{args.row_pitch * args.island_pitch:.0f} um2; the flow placed {flow_islands}")

    # Run the flow's grid, then each offset with pruning
    offsets = [tuple(float(value) for value in item.split(",")) for item in args.offsets.split()]
    rows = []
    for offset in offsets:
        for prune in ((False, True) if offset == (0.0, 0.0) else (True,)):
            started = time.time()
            found = study(plan, xs, ys, offset, prune, args)
            if found is None:
                print(f"FAIL spare_grid_study: no room for an island at offset {offset}", flush=True)
                sys.exit(1)
            rows.append((offset, prune, *found))
            progress(f"offset {offset[0]:g},{offset[1]:g} {'pruned' if prune else 'as the flow'}: "
                     f"{found[3]} islands in {time.time() - started:.1f} s")

    print(f"{'Offset (um)':<12} {'Pruned':<7} {'Grid':>5} {'Added':>6} {'Dropped':>8} {'Islands':>8} {'Worst (um)':>11}")
    for offset, prune, on_grid, added, dropped, count, worst in rows:
        print(f"{offset[0]:g},{offset[1]:g}".ljust(12) + f" {'yes' if prune else 'no':<7} {on_grid:>5} {added:>6} "
              f"{dropped:>8} {count:>8} {worst:>11.2f}")

    # Check that the model of the flow gives the flow's own count
    model = rows[0][5]
    if model != flow_islands:
        print(f"FAIL spare_grid_study: the model places {model} islands and the flow placed {flow_islands} "
              f"in {args.placed}", flush=True)
        sys.exit(1)
    print(f"PASS spare_grid_study: the model places the flow's {flow_islands} islands", flush=True)


if __name__ == "__main__":
    main()
