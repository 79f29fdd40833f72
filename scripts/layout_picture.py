# Layout picture from a DEF, cells coloured by unit
#
# Run with: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd out=FILE.png [-rd width=800] [-rd mark=REGEX]
#   [-rd used=SPARES.csv -rd nets=NETS.txt]: the spare cells that a metal-only fix put to use (the first column of
#   the list) and the wires of the nets that it changed, in a colour of their own

import re

import pya

UNITS = [
    ("spare islands", r"^spare_", 0x000000),
    ("ECO 1 cells", r"^eco1_", 0xe377c2),
    ("lane 0", r"^g_lane\\?\[0\\?\]", 0x1f77b4),
    ("lane 1", r"^g_lane\\?\[1\\?\]", 0x2ca02c),
    ("line and rendered buffers", r"^u_(linebuf|rndbuf)", 0x9467bd),
    ("register file", r"^u_csr", 0xd62728),
    ("output FIFO", r"^u_output_fifo", 0xff7f0e),
    ("stream input and settings", r"^u_(cam_skid|rnd_skid|compare_stage|settings_copy|column_feed|stripe_control)", 0x17becf),
    ("clock tree", r"^clkbuf|^clkload|^clknet|^clk_", 0xbcbd22),
    ("other logic", r".", 0x7f7f7f),
]
SKIP = re.compile(r"^(TAPCELL|FILLER|PHY_|fill|decap)", re.IGNORECASE)
kit = "/opt/orfs/flow/platforms/asap7/lef/"
lefs = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef",
        "fakeram7_256x32.lef"]

# Read cell sizes from the LEF views
sizes = {}
for lef in lefs:
    name = None
    for line in open(kit + lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))

# Read the outline and the placed components
def_file = globals().get("def")
out_file = globals().get("out")
width = int(globals().get("width", "800"))
mark = globals().get("mark")
if not def_file or not out_file:
    raise SystemExit("layout_picture: give -rd def=FILE -rd out=FILE.png")

units_per_um = 1000.0
die = None
components = []
in_components = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units_per_um = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
        die = (numbers[0] / units_per_um, numbers[1] / units_per_um, numbers[2] / units_per_um,
               numbers[3] / units_per_um)
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components and line.lstrip().startswith("-"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         line)
        if match:
            components.append((match.group(1), match.group(2), float(match.group(3)) / units_per_um,
                               float(match.group(4)) / units_per_um, match.group(5)))
if die is None or not components:
    raise SystemExit(f"layout_picture: no outline or no placed component in {def_file}")

# Draw each cell as a box on the layer of its unit
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
counts = [0] * len(UNITS)
for name, master, x, y, orient in components:
    if SKIP.match(master) or master not in sizes:
        continue
    width_um, height_um = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width_um, height_um = height_um, width_um
    box = pya.DBox(x, y, x + width_um, y + height_um)
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
        continue
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.search(pattern, name):
            top.shapes(layers[index]).insert(box)
            counts[index] += 1
            break
top.shapes(outline_layer).insert(pya.DBox(*die))

# Draw the spares that a metal-only fix used, a little enlarged, and the wires of the nets that it changed
used_file = globals().get("used")
nets_file = globals().get("nets")
fix_layer = layout.layer(103, 0)
if bool(used_file) != bool(nets_file):
    raise SystemExit("layout_picture: give used and nets together")
if used_file:
    used_names = {line.split(",")[0] for line in open(used_file).read().splitlines()[1:] if line.strip()}
    drawn = 0
    for name, master, x, y, orient in components:
        if name in used_names and master in sizes:
            top.shapes(fix_layer).insert(pya.DBox(x, y, x + sizes[master][0], y + sizes[master][1]).enlarged(0.8, 0.8))
            drawn += 1
    if drawn != len(used_names):
        raise SystemExit(f"layout_picture: {drawn} of the {len(used_names)} cells of {used_file} are placed in {def_file}")
    wanted = {line.strip() for line in open(nets_file) if line.strip()}
    segments = 0
    found = set()
    in_nets = False
    current = None
    for line in open(def_file):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            current = start.group(1).replace("\\", "") if start.group(1).replace("\\", "") in wanted else None
            if current:
                found.add(current)
        if not current:
            continue
        wire = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\S+)\s+(\S+)[^)]*\)", line)
        if wire:
            x1, y1 = float(wire.group(2)), float(wire.group(3))
            x2 = x1 if wire.group(4) == "*" else float(wire.group(4))
            y2 = y1 if wire.group(5) == "*" else float(wire.group(5))
            box = pya.DBox(min(x1, x2) / units_per_um, min(y1, y2) / units_per_um, max(x1, x2) / units_per_um,
                           max(y1, y2) / units_per_um)
            top.shapes(fix_layer).insert(box.enlarged(0.25, 0.25))
            segments += 1
    if found != wanted:
        raise SystemExit(f"layout_picture: nets of {nets_file} missing in {def_file}: {sorted(wanted - found)[:5]}")
    print(f"layout_picture: the fix's {drawn} used spares and {segments} wire segments of {len(found)} nets")

# Frame the cells that the mark names, which are too few to see at this scale
mark_layer = layout.layer(102, 0)
if mark:
    marked = pya.DBox()
    for name, master, x, y, orient in components:
        if re.search(mark, name) and master in sizes:
            marked += pya.DBox(x, y, x + sizes[master][0], y + sizes[master][1])
    if marked.empty():
        raise SystemExit(f"layout_picture: no cell matches the mark {mark}")
    top.shapes(mark_layer).insert(marked.enlarged(3, 3))
    print(f"layout_picture: marked {marked.left:.1f} to {marked.right:.1f} um by {marked.bottom:.1f} to {marked.top:.1f} um")

# Render with one colour a unit
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.clear_layers()
for index, (label, _, colour) in enumerate(UNITS):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = label
    view.insert_layer(view.end_layers(), properties)
for source, colour, pattern in (("100/0", 0x303030, 5), ("101/0", 0x000000, 1), ("102/0", 0xe377c2, 1),
                                ("103/0", 0xff00ff, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour if source in ("102/0", "103/0") else 0x000000
    properties.width = 3 if source == "102/0" else 1
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(*die).enlarged(2, 2))
view.save_image(out_file, width, int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4)))

for (label, _, _), count in zip(UNITS, counts):
    print(f"layout_picture: {label}: {count} cells")
print(f"layout_picture: wrote {out_file}")
