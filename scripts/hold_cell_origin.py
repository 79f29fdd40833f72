#!/usr/bin/env python3
"""Origin of the hold cells of two layouts"""

import argparse
import collections
import csv
import os
import re
import shlex
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = Path(__file__).resolve().parent / "hold_cell_origin.tcl"
CLASSES = ("sram", "scan", "crossing", "port_in", "functional")
GROUPS = ("u_settings_copy", "u_csr_regfile", "u_cam_skid", "u_rnd_skid", "u_rndbuf", "u_compare_stage",
          "u_output_fifo", "g_lane")


def fail(message):
    print(f"hold_cell_origin: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"hold_cell_origin: {message}", flush=True)


def kit_libraries(corner):
    names = {"ss": "WC_NLDM_LIB_FILES", "ff": "BC_NLDM_LIB_FILES"}[corner]
    command = ["make", "-s", "--no-print-directory", "-f", "flow/handoff/kit.mk", f"print-{names}",
               "print-ADDITIONAL_LIBS"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    libraries = result.stdout.split()
    if result.returncode or not libraries:
        fail(f"no {corner} libraries from the kit: {result.stderr.strip()}")
    return " ".join(libraries)


def run_tcl(pnr, log, env):
    """Run the Tcl side once, and stop on its failure."""
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(pnr) + [str(TCL)], cwd=ROOT, env={**os.environ, **env},
                                stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    text = log.read_text()
    if result.returncode or "Error" in text:
        tail = "\n".join(text.splitlines()[-5:])
        fail(f"the timer's run failed, see {log}:\n{tail}")
    return text


def read_table(path, empty=False):
    if not path.exists():
        fail(f"{path} is missing")
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows and not empty:
        fail(f"{path} holds no row")
    return rows


def plain(name):
    return name.replace("\\", "")


def family(name, depth=3):
    """Module path of a pin or instance, without bit indices and the register's own name."""
    parts = re.sub(r"\[[0-9]+\]", "", plain(name).split("/")[0]).split(".")
    if len(parts) == 1:
        return parts[0] if "/" in name else "port " + parts[0]
    return ".".join(parts[:-1][:depth])


def mean(values):
    return statistics.mean(values) if values else float("nan")


def collect(layout, flow_dir, final_dir, work, pnr, sdc, libraries):
    """Time one layout at its stages and read the tables back."""
    out = work / layout
    platform = os.environ["PLATFORM_DIR"]
    lists = {}
    for stage, database in (("cts", "4_cts.odb"), ("grt", "5_1_grt.odb")):
        lists[stage] = out / f"{stage}_hold_buffers.txt"
        if not (flow_dir / database).exists():
            fail(f"{flow_dir / database} is missing")
        text = run_tcl(pnr, out / f"list_{stage}.log", {"ORIGIN_LIST": str(lists[stage]), "ORIGIN_ODB": str(flow_dir / database)})
        say(f"{layout}: {text.strip().splitlines()[-1].split('hold_cell_origin: ')[-1]}")
    runs = {"final": (final_dir / "6_final.odb", final_dir / "6_final.spef", "0"),
            "route": (flow_dir / "6_final.odb", flow_dir / "6_final.spef", "0"),
            "tree": (flow_dir / "4_cts.odb", "", "1")}
    tables = {}
    for run, (database, spef, unbuffered) in runs.items():
        for path in (database, spef):
            if path and not Path(path).exists():
                fail(f"{path} is missing")
        env = {"ORIGIN_ODB": str(database), "ORIGIN_SPEF": str(spef), "ORIGIN_UNBUFFERED": unbuffered,
               "ORIGIN_SDC": sdc, "ORIGIN_OUT": str(out / run), "ORIGIN_CTS_LIST": str(lists["cts"]),
               "ORIGIN_GRT_LIST": str(lists["grt"]), "ORIGIN_SLOW_LIBS": libraries["ss"],
               "ORIGIN_FAST_LIBS": libraries["ff"], "PLATFORM_DIR": platform}
        text = run_tcl(pnr, out / f"{run}.log", env)
        match = re.search(r"hold_cell_origin: (\d+) buffers on (\d+) chains", text)
        if not match:
            fail(f"no buffer count in {out / run}.log")
        tables[run] = {name: read_table(out / run / f"{name}.tsv") for name in ("chains", "registers", "srams")}
        tables[run]["ends"] = read_table(out / run / "ends.tsv", empty=True)
        if run == "tree":
            tables[run]["untapped"] = {"registers": read_table(out / run / "registers_untapped.tsv")}
        tables[run]["buffers"] = int(match.group(1))
        if sum(int(row["buffers"]) for row in tables[run]["chains"]) != tables[run]["buffers"]:
            fail(f"{layout} {run}: the chains do not add up to {tables[run]['buffers']} buffers")
        say(f"{layout}: {run} timed, {match.group(1)} hold buffers on {match.group(2)} chains")
    tables["listed"] = {stage: len(path.read_text().split()) for stage, path in lists.items()}
    return tables


def by_stage(tables):
    """Hold cells of the final layout by class and by the stage that added them."""
    counts = collections.Counter()
    for row in tables["final"]["chains"]:
        for stage in ("cts", "grt", "last"):
            counts[row["class"], stage] += int(row[stage])
    return counts


def tapped_branch(run):
    taps = collections.Counter(row["branch"] for row in run["srams"])
    return taps.most_common(1)[0][0], taps


def branch_offsets(run):
    """Mean clock arrival of each branch of clk below the root, from the clk mean, at FF and SS."""
    registers = [row for row in run["registers"] if row["clock"] == "clk"]
    centre = {corner: mean([float(row[f"arrival_{corner}"]) for row in registers]) for corner in ("ff", "ss")}
    branches = collections.defaultdict(list)
    for row in registers:
        branches[row["branch"]].append(row)
    result = {}
    for branch, rows in branches.items():
        result[branch] = (len(rows), sum(row["register"].startswith("u_settings_copy") for row in rows),
                          mean([float(row["arrival_ff"]) for row in rows]) - centre["ff"],
                          mean([float(row["arrival_ss"]) for row in rows]) - centre["ss"])
    return result, centre


def group_offsets(run, centre):
    groups = collections.defaultdict(list)
    for row in run["registers"]:
        groups[plain(row["register"]).split(".")[0].split("[")[0]].append(row)
    return {group: (len(rows), mean([float(row["arrival_ff"]) for row in rows]) - centre["ff"],
                    mean([float(row["arrival_ss"]) for row in rows]) - centre["ss"])
            for group, rows in groups.items()}


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def chain_summary(rows):
    """Buffers, chains, mean launch and capture arrival at FF, skew at FF and SS, mean slack at FF."""
    timed = [row for row in rows if number(row["launch_ff"]) is not None]
    launch = mean([float(row["launch_ff"]) for row in timed])
    capture = mean([float(row["capture_ff"]) for row in timed])
    skew_ss = mean([float(row["capture_ss"]) - float(row["launch_ss"]) for row in timed])
    slack = mean([float(row["slack_ff"]) for row in timed])
    return sum(int(row["buffers"]) for row in rows), len(rows), launch, capture, capture - launch, skew_ss, slack


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for line in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(line, widths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=3, action="append", metavar=("NAME", "FLOW_DIR", "FINAL_DIR"), required=True,
                        help="a run's name, its flow results (4_cts, 5_1_grt, 6_final) and its ECO results; the first is the reference")
    parser.add_argument("--pnr", required=True, help="layout tool command line")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if len(args.layout) != 2:
        fail("name exactly two layouts, the reference first")
    work = Path(args.work).resolve()
    if not os.environ.get("PLATFORM_DIR"):
        fail("PLATFORM_DIR names no platform folder")
    libraries = {corner: kit_libraries(corner) for corner in ("ss", "ff")}

    data = {}
    for name, flow_dir, final_dir in args.layout:
        data[name] = collect(name, ROOT / flow_dir, ROOT / final_dir, work, args.pnr, args.sdc, libraries)
        tables = data[name]
        if tables["tree"]["buffers"] != tables["listed"]["cts"]:
            fail(f"{name}: {tables['tree']['buffers']} hold buffers taken out of the tree's database, {tables['listed']['cts']} listed")
        if tables["route"]["buffers"] != tables["listed"]["grt"]:
            say(f"{name}: detailed routing changed the hold buffers, {tables['listed']['grt']} after global routing and "
                f"{tables['route']['buffers']} after detailed routing")
    names = [layout[0] for layout in args.layout]
    reference, layout = names

    # Hold cells by class and stage
    stages = {name: by_stage(data[name]) for name in names}
    rows = []
    for cls in CLASSES:
        line = [cls]
        for name in names:
            line += [stages[name][cls, stage] for stage in ("cts", "grt", "last")]
        line.append(sum(stages[layout][cls, stage] for stage in ("cts", "grt", "last"))
                    - sum(stages[reference][cls, stage] for stage in ("cts", "grt", "last")))
        rows.append(line)
    rows.append(["all"] + [sum(stages[name][cls, stage] for cls in CLASSES) for name in names
                           for stage in ("cts", "grt", "last")] + [data[layout]["final"]["buffers"] - data[reference]["final"]["buffers"]])
    print_table("Hold cells of the final layout by class and by the repair that added them (tree, global route, ECO)",
                ["class"] + [f"{name} {stage}" for name in names for stage in ("tree", "grt", "eco")] + ["change"], rows)

    # Branches of clk below the root
    for name in names:
        tapped, taps = tapped_branch(data[name]["tree"])
        tree, _ = branch_offsets(data[name]["tree"])
        untapped, _ = branch_offsets(data[name]["tree"]["untapped"])
        final, _ = branch_offsets(data[name]["final"])
        rows = []
        for branch in sorted(tree, key=lambda key: -tree[key][0]):
            count, copies, tree_ff, tree_ss = tree[branch]
            bare_ff, bare_ss = untapped[branch][2:]
            final_ff, final_ss = final[branch][2:] if branch in final else (float("nan"),) * 2
            rows.append([branch, count, copies, taps.get(branch, 0), f"{tree_ff:+.1f}", f"{tree_ss:+.1f}",
                         f"{bare_ff:+.1f}", f"{bare_ss:+.1f}", f"{final_ff:+.1f}", f"{final_ss:+.1f}"])
        print_table(f"{name}: branches of clk below the root, clock arrival from the clk mean in ps (tree estimate, "
                    "the same without the SRAM clock buffers, final)",
                    ["branch", "registers", "copy", "SRAM taps", "tree FF", "tree SS", "bare FF", "bare SS", "final FF",
                     "final SS"], rows)

    # Register groups
    rows = []
    offsets = {}
    for name in names:
        for run in ("tree", "final"):
            _, centre = branch_offsets(data[name][run])
            offsets[name, run] = group_offsets(data[name][run], centre)
    for group in GROUPS:
        line = [group, offsets[reference, "final"][group][0]]
        for name in names:
            for run in ("tree", "final"):
                line += [f"{offsets[name, run][group][1]:+.1f}", f"{offsets[name, run][group][2]:+.1f}"]
        rows.append(line)
    print_table("Register groups, clock arrival from the clk mean in ps (FF, SS)",
                ["group", "registers"] + [f"{name} {run} {corner}" for name in names for run in ("tree", "final")
                                          for corner in ("FF", "SS")], rows)

    # Functional and crossing cells by the capture branch
    rows = []
    for cls in ("functional", "crossing"):
        for name in names:
            tapped, _ = tapped_branch(data[name]["tree"])
            final = [row for row in data[name]["final"]["chains"] if row["class"] == cls and "/" in row["start"]]
            tree = [row for row in data[name]["tree"]["chains"] if row["class"] == cls and "/" in row["start"]]
            for label, test in (("tapped branch", lambda row: row["capture_branch"] == tapped),
                                ("other branches", lambda row: row["capture_branch"] != tapped)):
                buffers, chains, launch, capture, skew_ff, skew_ss, _ = chain_summary([row for row in final if test(row)])
                *_, slack = chain_summary([row for row in tree if test(row)])
                rows.append([cls, name, label, buffers, chains, f"{launch:.1f}", f"{capture:.1f}", f"{skew_ff:+.1f}",
                             f"{skew_ss:+.1f}", f"{slack:+.1f}"])
    print_table("Functional and crossing hold cells from registers by the branch that clocks their end (arrivals and "
                "skew of the final layout, slack at FF before the tree's repair)",
                ["class", "run", "capture", "cells", "ends", "launch FF", "capture FF", "skew FF", "skew SS", "slack FF"], rows)

    # Families of start and end
    for cls in ("functional", "crossing"):
        groups = {name: collections.defaultdict(list) for name in names}
        for name in names:
            for row in data[name]["final"]["chains"]:
                if row["class"] == cls:
                    groups[name][family(row["start"]) + " -> " + family(row["end"])].append(row)
        keys = sorted(set(groups[reference]) | set(groups[layout]),
                      key=lambda key: -abs(sum(int(row["buffers"]) for row in groups[layout].get(key, []))
                                           - sum(int(row["buffers"]) for row in groups[reference].get(key, []))))
        rows = []
        for key in keys[:14]:
            line = [key]
            cells = []
            for name in names:
                members = groups[name].get(key, [])
                buffers, chains, launch, capture, skew_ff, *_ = chain_summary(members) if members else (0, 0, 0, 0, float("nan"))
                cells.append(buffers)
                line += [buffers, f"{skew_ff:+.1f}" if members else "-"]
            line.append(f"{cells[1] - cells[0]:+d}")
            rows.append(line)
        print_table(f"{cls.capitalize()} hold cells by the groups of start and end, with the skew at FF in ps",
                    ["start -> end"] + [f"{name} {field}" for name in names for field in ("cells", "skew")] + ["change"], rows)

    # Input-port paths that hold_buffers.tcl counts as functional
    rows = []
    for name in names:
        ported = [row for row in data[name]["final"]["chains"]
                  if row["class"] == "functional" and row["start"] not in ("none", "") and "/" not in row["start"]]
        rows.append([name, sum(int(row["buffers"]) for row in ported), len(ported)])
    print_table("Functional hold cells inside the logic of an input port's path (start at a port)",
                ["run", "cells", "chains"], rows)

    # The ECO stage's margin
    rows = []
    for name in names:
        before = {plain(row["end"]): float(row["slack_ff"]) for row in data[name]["route"]["ends"]}
        under = [sum(slack < margin for slack in before.values()) for margin in (4, 5)]
        eco = collections.Counter()
        for row in data[name]["final"]["chains"]:
            if int(row["last"]):
                slack = before.get(plain(row["end"]))
                side = "unknown" if slack is None else "under 4" if slack < 4 else "4 or more"
                eco[side] += int(row["last"])
        rows.append([name, under[0], under[1], sum(eco.values()), eco["under 4"], eco["4 or more"], eco["unknown"]])
    print_table("ECO stage: hold ends under 4 and 5 ps at FF before it, and its cells by their end's slack before it",
                ["run", "under 4", "under 5", "ECO cells", "end under 4", "end 4 or more", "end not found"], rows)
    say(f"tables of {reference} and {layout} from {work}")


if __name__ == "__main__":
    main()
