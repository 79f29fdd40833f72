#!/usr/bin/env python3
"""Occlusion blender floorplan generator"""

import argparse
import math
import os
import re
import sys

UTILIZATION = 0.63
ASPECT = 1.5
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TRACK_PITCH = 0.048
MACRO_GRID = 2.160
MARGIN_Y = MACRO_GRID
MARGIN_X = ASPECT * MARGIN_Y
CHANNEL = 4.0
GROUP_GAP = 0.5
MOUTH_DEPTH = 5.0
MOUTH_FLARE = 2.0
WEST_SHARE = 0.60
WIDE = "fakeram_256x64"
NARROW = "fakeram7_256x32"


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("floorplan: FLOW_HOME is not set")
    return os.path.join(flow_home, "platforms", "asap7")


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO %s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        sys.exit(f"floorplan: no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def liberty_areas(path):
    areas = {}
    cell = None
    for line in open(path):
        head = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
        if head:
            cell = head.group(1)
            continue
        value = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if value and cell and cell not in areas:
            areas[cell] = float(value.group(1))
    return areas


def read_cell_usage(path):
    usage = {}
    total = None
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("===") or line.strip().startswith(("Chip area", "of which")):
            continue
        if len(fields) == 3 and fields[2] == "cells":
            total = int(fields[0])
        elif len(fields) == 3 and re.fullmatch(r"\d+", fields[0]) and re.fullmatch(r"[\d.]+", fields[1]):
            usage[fields[2]] = (int(fields[0]), float(fields[1]))
        elif not (fields[1] == "-" and fields[2].startswith("port")):
            sys.exit(f"floorplan: cannot read the line '{line.strip()}' of {path}")
    if total is None or total != sum(count for count, _ in usage.values()):
        sys.exit(f"floorplan: the cells of {path} do not add up to its total")
    return usage


def snap_down(value, origin, step):
    return origin + math.floor((value - origin) / step + 1e-9) * step


def snap_up(value, origin, step):
    return origin + math.ceil((value - origin) / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell usage report of synthesis")
    parser.add_argument("--outline", required=True, help="make include to write")
    parser.add_argument("--macros", required=True, help="macro placement Tcl to write")
    args = parser.parse_args()

    for step in (ROW_HEIGHT, TRACK_PITCH):
        if abs(MACRO_GRID / step - round(MACRO_GRID / step)) > 1e-6:
            sys.exit(f"floorplan: the macro grid {MACRO_GRID} is no multiple of {step}")

    # Read the kit's sizes
    kit = kit_dir()
    wide_size = lef_size(os.path.join(kit, "lef", WIDE + ".lef"), WIDE)
    narrow_size = lef_size(os.path.join(kit, "lef", NARROW + ".lef"), NARROW)
    sequential = {}
    for vt, tag in (("LVT", "L"), ("SLVT", "SL")):
        for cell, area in liberty_areas(os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")).items():
            sequential[cell] = area

    # Sum the standard cells with every flop taken as its scan twin
    usage = read_cell_usage(args.cells)
    print(f"floorplan: reading {args.cells}")
    cell_area = 0.0
    macro_area = 0.0
    macro_count = {WIDE: 0, NARROW: 0}
    flops = 0
    for cell, (count, area) in usage.items():
        if cell in macro_count:
            macro_count[cell] += count
            continue
        cell_area += area
        twin = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(L|SL)", cell)
        if twin:
            scan = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
            cell_area += count * (sequential[scan] - sequential[cell])
            flops += count
        elif cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
            sys.exit(f"floorplan: {cell} has no scan twin")
    if macro_count != {WIDE: 8, NARROW: 5}:
        sys.exit(f"floorplan: expected 8 {WIDE} and 5 {NARROW}, found {macro_count}")
    macro_area = macro_count[WIDE] * wide_size[0] * wide_size[1] + macro_count[NARROW] * narrow_size[0] * narrow_size[1]
    print(f"floorplan: {flops} flops, cells {cell_area:.1f} um2 with scan, macros {macro_area:.1f} um2")

    # Size the core, with the height chosen so that the north macro row ends near the core's top edge.
    # A macro stands on a row boundary and on an M4 track, so on a grid of 2.16 um from the core's corner.
    wide_width, macro_height = wide_size
    core_area = (cell_area + macro_area) / UTILIZATION
    rows = math.ceil(math.sqrt(core_area / ASPECT) / ROW_HEIGHT - 1e-9)
    rows = min(range(rows, rows + 8), key=lambda count: (count * ROW_HEIGHT - macro_height) % MACRO_GRID)
    height = rows * ROW_HEIGHT
    width = snap_up(ASPECT * height, 0.0, SITE_WIDTH)
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + width, MARGIN_Y + height)
    die = (0.0, 0.0, width + 2 * MARGIN_X, height + 2 * MARGIN_Y)
    print(f"floorplan: core {width:.3f} x {height:.3f} um, utilization {100 * (cell_area + macro_area) / (width * height):.1f}%")

    # Lay out the macro rows from the west core edge
    narrow_width = narrow_size[0]
    north_y = snap_down(core[3] - macro_height, core[1], MACRO_GRID)
    south_y = core[1]
    slots = []
    blockages = []

    def facing_pair(x, y, west, east, west_width, east_width, row_is_north):
        east_x = snap_up(x + west_width + CHANNEL, core[0], SITE_WIDTH)
        slots.append((west, x, y, "MY"))
        slots.append((east, east_x, y, "R0"))
        channel = (x + west_width, y, east_x, y + macro_height)
        blockages.append(("hard", channel))
        if row_is_north:
            mouth = (channel[0] - MOUTH_FLARE, y - MOUTH_DEPTH, channel[2] + MOUTH_FLARE, y)
        else:
            mouth = (channel[0] - MOUTH_FLARE, y + macro_height, channel[2] + MOUTH_FLARE, y + macro_height + MOUTH_DEPTH)
        blockages.append(("soft", mouth))
        return snap_up(east_x + east_width + GROUP_GAP, core[0], SITE_WIDTH)

    x = core[0]
    for row in (0, 1, 2):
        x = facing_pair(x, north_y, ("linebuf", row, WIDE), ("linebuf", row, NARROW), wide_width, narrow_width, True)
    slots.append((("rndbuf", 0, WIDE), x, north_y, "MY"))
    north_end = x + wide_width

    x = core[0]
    for row in (3, 4):
        x = facing_pair(x, south_y, ("linebuf", row, WIDE), ("linebuf", row, NARROW), wide_width, narrow_width, False)
    south_end = facing_pair(x, south_y, ("rndbuf", 1, WIDE), ("rndbuf", 2, WIDE), wide_width, wide_width, False)

    west_limit = core[0] + WEST_SHARE * width
    if max(north_end, south_end) > west_limit + 1e-6:
        sys.exit(f"floorplan: the macro rows end at {max(north_end, south_end):.2f} um, beyond {west_limit:.2f} um")
    print(f"floorplan: north row ends at {north_end:.2f} um, south row at {south_end:.2f} um, limit {west_limit:.2f} um")

    # Write the outline
    with open(args.outline, "w") as out:
        out.write("# Outline of the occlusion blender\n")
        out.write(f"# Generated by flow/floorplan.py from the synthesized area of {flops} flops with scan,\n")
        out.write(f"# {cell_area:.1f} um2 of cells and {macro_area:.1f} um2 of macros at {100 * UTILIZATION:.0f}% utilization.\n\n")
        out.write("export DIE_AREA = %.3f %.3f %.3f %.3f\n" % die)
        out.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % core)
    print(f"floorplan: wrote {args.outline}")

    # Write the macro placement
    with open(args.macros, "w") as out:
        out.write("# Macro placement of the occlusion blender\n")
        out.write("# Generated by flow/floorplan.py. Each slot is {buffer row master x y orientation}.\n\n")
        out.write("set slots {\n")
        for (buffer, row, master), left, bottom, orient in slots:
            out.write(f"    {{{buffer} {row} {master} {left:.3f} {bottom:.3f} {orient}}}\n")
        out.write("}\n\n")
        out.write("set block [ord::get_db_block]\n")
        out.write(MACRO_QUERY)
        out.write("\n# Keep the pin channels free of logic, and their mouths of all but repair buffers\n")
        out.write("set blockages {\n")
        for kind, box in blockages:
            out.write(f"    {{{kind} " + " ".join(f"{value:.3f}" for value in box) + "}\n")
        out.write("}\n")
        out.write(BLOCKAGES)
    print(f"floorplan: wrote {args.macros} with {len(slots)} macros and {len(blockages)} blockages")


MACRO_QUERY = r"""
# Find the macros by master, and their buffer and row by instance name
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x64 fakeram7_256x32}} {
        continue
    }
    set name [$inst getName]
    if {![regexp {(linebuf|rndbuf)\D*(\d+)} $name -> buffer row]} {
        error "macros: cannot tell the buffer and row of $name"
    }
    set slot ""
    foreach candidate $slots {
        if {[lrange $candidate 0 2] eq [list $buffer $row $master]} {
            set slot $candidate
        }
    }
    if {$slot eq ""} {
        error "macros: no slot for $name ($buffer row $row, $master)"
    }
    if {[info exists taken($slot)]} {
        error "macros: $name and $taken($slot) both claim $buffer row $row $master"
    }
    set taken($slot) $name
    lassign $slot buffer row master left bottom orient
    place_macro -macro_name $name -location [list $left $bottom] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "macros: $name at $left $bottom $orient"
    incr placed
}
if {$placed != [llength $slots]} {
    error "macros: placed $placed of [llength $slots] macros"
}
"""

BLOCKAGES = r"""foreach entry $blockages {
    set box [lmap value [lrange $entry 1 end] { ord::microns_to_dbu $value }]
    set blockage [odb::dbBlockage_create $block {*}$box]
    if {[lindex $entry 0] eq "soft"} {
        $blockage setSoft
    }
}
"""


if __name__ == "__main__":
    main()
