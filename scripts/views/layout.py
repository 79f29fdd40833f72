# Layout and document readers for the view checks

import re

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []  # (layer, x0, y0, x1, y1) in um


def read_lef(path):
    """Give the macro's size, pins and obstructions (layer to rectangles) of an abstract LEF."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], Pin(words[1]))
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "END" and pin and len(words) == 2 and words[1] == pin.name:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pin.direction = words[1]
            elif pin and words[0] == "USE":
                pin.use = words[1]
            elif words[0] == "LAYER" and (pin or in_obs):
                layer = words[1]
            elif words[0] == "RECT" and pin:
                pin.shapes.append((layer, *map(float, words[1:5])))
            elif words[0] == "RECT" and in_obs:
                obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    return size, pins, obstructions


def read_def(path):
    """Give the die, the pins and the layers that carry routed metal in a DEF."""
    units = 1000
    die = None
    pins = {}
    layers = set()
    section = None
    pin = None
    pending = []
    route = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\S+)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            elif words[0] in ("PINS", "NETS", "SPECIALNETS") and len(words) >= 2:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = pins.setdefault(words[1], Pin(words[1]))
                    pending = []
                for index, word in enumerate(words):
                    if word == "DIRECTION":
                        pin.direction = words[index + 1]
                    elif word == "USE":
                        pin.use = words[index + 1]
                    elif word == "LAYER":
                        numbers = [int(value) for value in words[index + 2:] if re.fullmatch(r"-?\d+", value)]
                        pending.append((words[index + 1], numbers[:4]))
                    elif word in ("PLACED", "FIXED", "COVER"):
                        x, y = int(words[index + 2]), int(words[index + 3])
                        turn = ORIENTATIONS[words[index + 5]]
                        for layer, (x0, y0, x1, y1) in pending:
                            corners = [turn(x0, y0), turn(x1, y1)]
                            pin.shapes.append((layer,
                                               (x + min(c[0] for c in corners)) / units,
                                               (y + min(c[1] for c in corners)) / units,
                                               (x + max(c[0] for c in corners)) / units,
                                               (y + max(c[1] for c in corners)) / units))
                        pending = []
            elif section in ("NETS", "SPECIALNETS"):
                layers.update(route.findall(line))
    return die, pins, layers


def layer_pitches(tech_lef):
    """Give the first PITCH of each layer of a technology LEF, in um."""
    pitches = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "PITCH" and layer and layer not in pitches:
                pitches[layer] = float(words[1])
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return pitches


def rst_table(path, section):
    """Give the rows of the first simple table of an RST section as dictionaries by header."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for index, line in enumerate(lines[:-1]):
        if line.strip() == section and set(lines[index + 1].strip()) <= set("=-~") and lines[index + 1].strip():
            start = index + 2
            break
    if start is None:
        raise ValueError(f"{path}: no section {section}")
    borders = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index].strip())]
    if len(borders) < 3:
        raise ValueError(f"{path}: no table in section {section}")
    border = lines[borders[0]]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]

    def cells(line):
        parts = []
        for number, (begin, end) in enumerate(spans):
            stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
            parts.append(line[begin:stop].strip())
        return parts

    header = cells(lines[borders[0] + 1])
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if line.strip():
            rows.append(dict(zip(header, cells(line))))
    return rows


def rtl_ports(path, module):
    """Give the bits of a SystemVerilog module's ANSI ports, with their directions."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    match = re.search(r"\bmodule\s+" + module + r"\b.*?\)\s*\((.*?)\);", text, re.S)
    if not match:
        raise ValueError(f"{path}: no port list of {module}")
    ports = {}
    for declaration in match.group(1).split(","):
        found = re.match(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", declaration)
        if not found:
            raise ValueError(f"{path}: can't read port {declaration.strip()!r}")
        direction, high, low, name = found.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports
