#!/usr/bin/env python3
# Pin cut-outs of the block abstract

import argparse
import re
import sys

UNITS = 1000


def to_units(text):
    return round(float(text) * UNITS)


def to_microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def layer_pitches(tech_lef):
    """Give the first PITCH of each routing layer of the technology LEF."""
    pitches = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "PITCH" and layer and layer not in pitches:
                pitches[layer] = to_units(words[1])
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return pitches


def subtract(box, holes):
    """Cut holes out of a box and return the rest as rectangles, in slabs along y."""
    x0, y0, x1, y1 = box
    cuts = [(max(x0, a), max(y0, b), min(x1, c), min(y1, d)) for a, b, c, d in holes]
    cuts = [hole for hole in cuts if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({y0, y1} | {hole[1] for hole in cuts} | {hole[3] for hole in cuts})
    pieces = []
    open_pieces = {}
    for low, high in zip(edges, edges[1:]):
        active = sorted((hole[0], hole[2]) for hole in cuts if hole[1] <= low and hole[3] >= high)
        spans = []
        left = x0
        for start, end in active:
            if start > left:
                spans.append((left, start))
            left = max(left, end)
        if left < x1:
            spans.append((left, x1))
        for span in list(open_pieces):
            if span not in spans:
                pieces.append((span[0], open_pieces.pop(span), span[1], low))
        for span in spans:
            open_pieces.setdefault(span, low)
    for span, start in open_pieces.items():
        pieces.append((span[0], start, span[1], y1))
    return sorted(pieces, key=lambda piece: (piece[1], piece[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--stamp", required=True, help="comment line that replaces the writer's stamp")
    parser.add_argument("abstract")
    parser.add_argument("out")
    args = parser.parse_args()

    pitches = layer_pitches(args.tech_lef)
    with open(args.abstract) as handle:
        lines = handle.read().splitlines()

    # Collect the pin shapes by layer
    holes = {}
    layer = None
    in_pin = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            in_pin = True
        elif words[:1] == ["END"] and in_pin and len(words) == 2 and words[1] != "LIBRARY":
            in_pin = False
        elif in_pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_pin and words[:1] == ["RECT"]:
            if layer not in pitches:
                sys.exit(f"pin_cutouts: no pitch for pin layer {layer}")
            bloat = pitches[layer]
            x0, y0, x1, y1 = (to_units(word) for word in words[1:5])
            holes.setdefault(layer, []).append((x0 - bloat, y0 - bloat, x1 + bloat, y1 + bloat))

    # Rewrite the obstructions of the pin layers, keeping the others
    out = []
    in_obs = False
    layer = None
    cut = set()
    for line in lines:
        words = line.split()
        if line.startswith("# generated-by:"):
            out.append(f"# {args.stamp}")
            continue
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"] and layer in holes:
            box = tuple(to_units(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            for piece in subtract(box, holes[layer]):
                out.append(f"{indent}RECT  {' '.join(to_microns(value) for value in piece)} ;")
            cut.add(layer)
            continue
        out.append(line)
    if cut != set(holes):
        sys.exit(f"pin_cutouts: pins on {sorted(holes)} but obstructions only on {sorted(cut)}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    counts = ", ".join(f"{layer} {len(shapes)}" for layer, shapes in sorted(holes.items()))
    print(f"pin_cutouts: cut pins out of the obstructions ({counts})")


if __name__ == "__main__":
    main()
