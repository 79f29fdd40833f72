#!/usr/bin/env python3
"""Splice of an ECO's routed nets into the patched DEF"""

import argparse
import re
import sys
from collections import Counter

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
WIRING = re.compile(r"(?m)^      \+ (ROUTED|FIXED|COVER|NOSHIELD) ")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class SpliceError(Exception):
    pass


def read_def(path):
    """Text before the nets, the nets in order by name, and the text after them"""
    with open(path, encoding="latin-1", newline="") as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS\n", start)
    if start < 0 or end < 0:
        raise SpliceError(f"{path}: no NETS section")
    body_start = text.index("\n", start + 1) + 1
    names, entries = [], {}
    for chunk in re.split(r"(?m)^(?=    - )", text[body_start:end + 1]):
        if not chunk:
            continue
        if not chunk.startswith("    - ") or not chunk.endswith(";\n"):
            raise SpliceError(f"{path}: cannot parse the net entry {chunk[:80]!r}")
        name = chunk.split(None, 2)[1]
        if name in entries:
            raise SpliceError(f"{path}: net {name} is listed twice")
        names.append(name)
        entries[name] = chunk
    return text[:body_start], names, entries, text[end + 1:]


def split_entry(entry):
    """Header of a net entry without its closing semicolon, and its wiring"""
    match = WIRING.search(entry)
    if not match:
        return entry[:entry.rstrip().rindex(";")].rstrip(), ""
    return entry[:match.start()].rstrip("\n"), entry[match.start():]


def connections(entry):
    header, _ = split_entry(entry)
    return sorted(CONNECTION.findall(header))


def read_nets(path):
    with open(path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        raise SpliceError(f"{path}: no changed nets")
    if len(set(names)) != len(names):
        raise SpliceError(f"{path}: a net is listed twice")
    return names


def read_summary(path):
    summary = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                raise SpliceError(f"{path}: cannot parse {line.strip()!r}")
            summary[fields[0]] = float(fields[1])
    return summary


def read_via_layers(tech_lef, def_head):
    """Routing and cut layers of every via, from the technology LEF and the DEF's VIAS"""
    cut_layers, vias = set(), {}
    with open(tech_lef) as stream:
        text = stream.read()
    for match in re.finditer(r"(?ms)^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text):
        if re.search(r"\bTYPE CUT\b", match.group(2)):
            cut_layers.add(match.group(1))
    for match in re.finditer(r"(?ms)^\s*VIA (\S+)[^\n]*$(.*?)^\s*END \1\s*$", text):
        vias[match.group(1)] = re.findall(r"(?m)^\s*LAYER (\S+)\s*;", match.group(2))
    section = re.search(r"(?ms)^VIAS \d+ ;$(.*?)^END VIAS$", def_head)
    if section:
        for entry in re.split(r"(?m)^\s*- ", section.group(1))[1:]:
            name = entry.split()[0]
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if layers:
                vias[name] = list(layers.groups())
            else:
                vias[name] = list(dict.fromkeys(re.findall(r"\+ RECT (\S+)", entry)))
    if not cut_layers or not vias:
        raise SpliceError(f"{tech_lef}: no cut layers or vias found")
    result = {}
    for name, layers in vias.items():
        cuts = [layer for layer in layers if layer in cut_layers]
        metals = [layer for layer in layers if layer not in cut_layers]
        if len(cuts) != 1 or len(metals) != 2:
            continue
        result[name] = (cuts[0], metals)
    return result


def count_wiring(wiring, via_layers, net):
    """Segments and patches by metal, vias by cut layer, and the length of the segments"""
    counts = Counter()
    length = 0
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    statements, current = [], None
    for token in tokens:
        if token in ("+", "NEW") or token == ";":
            current = None
            continue
        if current is None:
            if token in ("ROUTED",):
                continue
            current = [token]
            statements.append(current)
        else:
            current.append(token)
    for statement in statements:
        layer = statement[0]
        point = None
        index = 1
        while index < len(statement):
            token = statement[index]
            if token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                close = statement.index(")", index)
                values = statement[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    counts[(layer, "segments")] += 1
                    length += abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                counts[(layer, "patches")] += 1
                index = statement.index(")", index) + 1
            elif token == "VIRTUAL":
                close = statement.index(")", index)
                point = (int(statement[index + 2]), int(statement[index + 3]))
                index = close + 1
            elif token in via_layers:
                cut, metals = via_layers[token]
                if layer not in metals:
                    raise SpliceError(f"net {net}: via {token} does not touch {layer}")
                counts[(cut, "vias")] += 1
                layer = metals[1] if layer == metals[0] else metals[0]
                index += 2 if index + 1 < len(statement) and statement[index + 1] in ORIENTS else 1
            else:
                raise SpliceError(f"net {net}: cannot parse {token!r} in its wiring")
    return counts, length


def splice(patched, routed, changed):
    head, names, entries, tail = patched
    _, _, routed_entries, _ = routed
    spliced = dict(entries)
    for name in changed:
        if name not in entries:
            raise SpliceError(f"changed net {name} is not in the patched DEF")
        header, wiring = split_entry(entries[name])
        if wiring:
            raise SpliceError(f"changed net {name} still has wiring in the patched DEF")
        if name not in routed_entries:
            raise SpliceError(f"changed net {name} is not among the routed DEF's nets")
        _, routed_wiring = split_entry(routed_entries[name])
        if connections(routed_entries[name]) != connections(entries[name]):
            raise SpliceError(f"changed net {name} has other pins in the routed DEF")
        if len(connections(entries[name])) > 1 and not routed_wiring:
            raise SpliceError(f"changed net {name} is not routed")
        if WIRING.findall(routed_wiring) not in ([], ["ROUTED"]):
            raise SpliceError(f"changed net {name} has wiring of another type than ROUTED")
        spliced[name] = header + "\n" + routed_wiring if routed_wiring else entries[name]
    return head + "".join(spliced[name] for name in names) + tail


def verify(patched, result, changed, original=None):
    """Check that only the changed nets' entries differ, and list what differs from the original"""
    head, names, entries, tail = patched
    out_head, out_names, out_entries, out_tail = result
    if out_head != head:
        raise SpliceError("the text before NETS differs from the patched DEF")
    if out_tail != tail:
        raise SpliceError("the text after NETS differs from the patched DEF")
    if out_names != names:
        raise SpliceError("the nets or their order differ from the patched DEF")
    differing = [name for name in names if out_entries[name] != entries[name]]
    unexpected = sorted(set(differing) - set(changed))
    if unexpected:
        raise SpliceError(f"{len(unexpected)} held nets differ from the patched DEF: {unexpected[:10]}")
    for name in changed:
        header, _ = split_entry(entries[name])
        if not out_entries[name].startswith(header):
            raise SpliceError(f"the header of changed net {name} differs from the patched DEF")
    notes = [f"{len(names) - len(differing)} net entries identical to the patched DEF, "
             f"{len(differing)} changed nets spliced; the text outside NETS is identical"]
    if original is not None:
        original_head, original_names, original_entries, original_tail = original
        held = [name for name in names if name not in changed]
        moved = [name for name in held if original_entries.get(name) != out_entries[name]]
        if moved:
            raise SpliceError(f"{len(moved)} held nets differ from the original DEF: {moved[:10]}")
        gone = sorted(set(original_names) - set(names) - set(changed))
        if gone:
            raise SpliceError(f"{len(gone)} nets of the original DEF are missing: {gone[:10]}")
        outside = sum(1 for a, b in zip(original_head.splitlines(), out_head.splitlines()) if a != b)
        outside += abs(len(original_head.splitlines()) - len(out_head.splitlines()))
        outside += int(original_tail != out_tail)
        notes.append(f"{len(held)} held net entries byte-identical to the original DEF; "
                     f"{outside} line{'' if outside == 1 else 's'} outside NETS {'differs' if outside == 1 else 'differ'} from it")
    return notes


def layer_key(layer):
    match = re.match(r"([A-Za-z]+)(\d+)$", layer)
    return (match.group(1), int(match.group(2))) if match else (layer, 0)


def report(changed, original, result, via_layers, summary, notes):
    _, _, original_entries, _ = original if original else (None, None, {}, None)
    _, _, out_entries, _ = result
    before, after = Counter(), Counter()
    lines = []
    net_rows = []
    for name in changed:
        old = Counter()
        old_length = 0
        if name in original_entries:
            old, old_length = count_wiring(split_entry(original_entries[name])[1], via_layers, name)
        new, new_length = count_wiring(split_entry(out_entries[name])[1], via_layers, name)
        before.update(old)
        after.update(new)
        pins = len(connections(out_entries[name]))
        old_text = f"{old_length / 1000:.2f}" if name in original_entries else "new"
        net_rows.append(f"| {name} | {pins} | {old_text} | {new_length / 1000:.2f} |")

    lines.append("Changed nets")
    lines.append("")
    lines.append("| Net | Pins | Length before (um) | Length after (um) |")
    lines.append("|---|---:|---:|---:|")
    lines.extend(net_rows)
    lines.append("")
    lines.append("Wiring of the changed nets by layer")
    lines.append("")
    lines.append("| Layer | Segments before | Segments after | Patches before | Patches after | Vias before | Vias after |")
    lines.append("|---|---:|---:|---:|---:|---:|---:|")
    layers = sorted({layer for layer, _ in before} | {layer for layer, _ in after}, key=layer_key)
    for layer in layers:
        cells = []
        for kind in ("segments", "patches", "vias"):
            cut = any(key == (layer, "vias") for key in list(before) + list(after))
            for counts in (before, after):
                cells.append(str(counts[(layer, kind)]) if cut == (kind == "vias") else "")
        lines.append(f"| {layer} | " + " | ".join(cells) + " |")
    def total(counts, kind):
        return sum(value for (_, name), value in counts.items() if name == kind)

    lines.append(f"| all | {total(before, 'segments')} | {total(after, 'segments')} | {total(before, 'patches')} | "
                 f"{total(after, 'patches')} | {total(before, 'vias')} | {total(after, 'vias')} |")
    lines.append("")
    lines.append("Router")
    lines.append("")
    lines.append("| Item | Value |")
    lines.append("|---|---:|")
    for key, label in (("changed_nets", "Changed nets"), ("held_nets", "Held nets"),
                       ("held_shapes", "Held shapes"), ("unrouted_nets", "Nets left unrouted"),
                       ("drc_violations", "DRC violations"), ("antenna_violations", "Antenna violations"),
                       ("route_seconds", "Routing time (s)")):
        value = summary[key]
        lines.append(f"| {label} | {int(value) if value.is_integer() else value} |")
    lines.append("")
    lines.extend(notes)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="patched DEF, the changed nets without wiring")
    parser.add_argument("--routed", required=True, help="DEF written by the routing session")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--summary", required=True, help="route_summary.txt of the routing session")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the vias' layers")
    parser.add_argument("--original", help="DEF before the change, for the counts before and the held nets")
    parser.add_argument("--out", required=True, help="spliced DEF")
    parser.add_argument("--report", required=True, help="report of the counts and checks")
    parser.add_argument("--verify-only", action="store_true", help="check and count an existing spliced DEF")
    args = parser.parse_args()

    try:
        changed = read_nets(args.nets)
        summary = read_summary(args.summary)
        for key in ("changed_nets", "unrouted_nets", "drc_violations", "antenna_violations"):
            if key not in summary:
                raise SpliceError(f"{args.summary}: no {key}")
        if summary["changed_nets"] != len(changed):
            raise SpliceError(f"{args.summary}: the router had {summary['changed_nets']:g} changed nets, "
                              f"{args.nets} lists {len(changed)}")

        print(f"eco_route_splice: reading {args.patched}")
        patched = read_def(args.patched)
        print(f"eco_route_splice: reading {args.routed}")
        routed = read_def(args.routed)
        original = None
        if args.original:
            print(f"eco_route_splice: reading {args.original}")
            original = read_def(args.original)

        if not args.verify_only:
            print(f"eco_route_splice: splicing {len(changed)} nets")
            text = splice(patched, routed, changed)
            with open(args.out, "w", encoding="latin-1", newline="") as stream:
                stream.write(text)

        print(f"eco_route_splice: checking {args.out}")
        result = read_def(args.out)
        notes = verify(patched, result, changed, original)
        for note in notes:
            print(f"eco_route_splice: {note}")

        via_layers = read_via_layers(args.tech_lef, patched[0])
        text = report(changed, original, result, via_layers, summary, notes)
        with open(args.report, "w") as stream:
            stream.write(text)
        print(text, end="")

        problems = []
        if summary["unrouted_nets"]:
            problems.append(f"{summary['unrouted_nets']:g} nets unrouted")
        if summary["drc_violations"]:
            problems.append(f"{summary['drc_violations']:g} DRC violations")
        if summary["antenna_violations"]:
            problems.append(f"{summary['antenna_violations']:g} antenna violations, which need other layers "
                            "or another route, since no diode can be added")
        if problems:
            raise SpliceError("; ".join(problems))
    except (SpliceError, OSError) as error:
        sys.exit(f"eco_route_splice: FAIL: {error}")
    print(f"eco_route_splice: PASS, {args.out} checked, report in {args.report}")


if __name__ == "__main__":
    main()
