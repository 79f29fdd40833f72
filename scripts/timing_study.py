#!/usr/bin/env python3
"""Timing study tables"""

import argparse
import configparser
import math
import re
import sys
from pathlib import Path

STAGE_MAP = Path(__file__).resolve().parent / "timing_study_stages.ini"
THRESHOLDS = (0, -25, -50, -100)
CLOCKED = ("cts", "final")
ENDPOINT_HEADER = "endpoint\tstartpoint\tslack_ps\tclock"
GROUP_HEADER = "group\tkind\tcheck\tcorner\tslack_ps\tstartpoint\tendpoint\treport"

# Port interfaces as the timing script names its groups
PORTS = (
    ("camera_inputs", "camera inputs", "in"),
    ("cam_tready", "cam_tready", "out"),
    ("rendered_inputs", "rendered inputs", "in"),
    ("rnd_tready", "rnd_tready", "out"),
    ("out_tready", "out_tready", "in"),
    ("output_stream", "output stream", "out"),
    ("axi_inputs", "AXI4-Lite inputs", "in"),
    ("axi_outputs", "AXI4-Lite outputs", "out"),
    ("rst_n", "rst_n", "in"),
    ("csr_rst_n", "csr_rst_n", "in"),
    ("scan_inputs", "scan_in", "in"),
    ("scan_outputs", "scan_out", "out"),
)
CROSSINGS = (("clk_to_csr_clk", "clk to csr_clk"), ("csr_clk_to_clk", "csr_clk to clk"))
SRAMS = (
    ("sram_line_low", "line buffer, low word"),
    ("sram_line_high", "line buffer, high word"),
    ("sram_rendered", "rendered buffer"),
)
LOGIC = (
    ("centre_to_taps", "centre colour copies to the tap distances"),
    ("window_to_taps", "window pixels to the tap distances"),
    ("weight_tree", "W adder tree"),
    ("weighted_tree", "WC adder tree"),
    ("class_sum", "class sums"),
    ("class_mean", "class means"),
    ("mask_divider", "mask divider"),
    ("alpha_divider", "alpha divider"),
    ("blend", "blend"),
)
GATES = (("rtl_gate_enables", "RTL gates"), ("synthesis_gate_enables", "synthesis gates"))

# Cycle whose registers each RTL clock gate clocks
GATED_CYCLES = (
    (re.compile(r"\.g_gate\[(\d+)\]\.u_gate\."), None),
    (re.compile(r"\.u_gate_window\."), 4),
    (re.compile(r"^u_compare_stage\.u_gate_stage2\."), 2),
    (re.compile(r"^u_column_feed\.u_gate_stage3\."), 3),
    (re.compile(r"^u_rndbuf\..*\.u_gate_hold\."), 4),
    (re.compile(r"^u_output_fifo\.g_entry\[\d+\]\.u_gate_entry\."), 21),
)
RTL_GATES = "RTL clock gates"
SYNTHESIS_GATES = "synthesis clock gates"


def fail(message):
    print(f"timing_study: FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def say(message):
    print(f"timing_study: {message}", file=sys.stderr, flush=True)


def normalize(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not finite")
    return value


def read_run(folder):
    path = folder / "run.tsv"
    if not path.is_file():
        fail(f"{path} is missing, so the timing script did not finish")
    run = {}
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) < 2 or not words[0]:
            fail(f"{path}:{number_}: cannot read '{line[:100]}'")
        run[words[0]] = words[1:]
    for key in ("stage", "odb", "sdc", "period_clk", "period_csr_clk", "setup_slow", "elapsed_s"):
        if key not in run:
            fail(f"{path} has no {key} line")
    if run["stage"][0] not in ("place", "cts", "final"):
        fail(f"{path}: stage '{run['stage'][0]}'")
    if run["stage"][0] in CLOCKED and "hold_fast" not in run:
        fail(f"{path} has no hold_fast line at stage {run['stage'][0]}")
    return run


def read_endpoints(path):
    """Slack, startpoint and clock of every endpoint, held to the timer's worst slack and total"""
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != ENDPOINT_HEADER:
        fail(f"{path} has no header")
    ends = {}
    trailer = {}
    for number_, line in enumerate(lines[1:], 2):
        where = f"{path}:{number_}"
        words = line.split("\t")
        if "end" in trailer:
            fail(f"{where}: line after the end row")
        if len(words) == 2 and words[0] in ("worst", "tns", "end"):
            trailer[words[0]] = words[1]
            continue
        if trailer:
            fail(f"{where}: endpoint row among the closing rows")
        if len(words) != 4 or not all(words):
            fail(f"{where}: cannot read the row '{line[:100]}'")
        name = normalize(words[0])
        if name in ends:
            fail(f"{where}: {name} listed twice")
        ends[name] = (number(words[2], where), normalize(words[1]), words[3])
    for key in ("worst", "tns", "end"):
        if key not in trailer:
            fail(f"{path} has no {key} row, so it was cut short")
    if not trailer["end"].isdigit() or int(trailer["end"]) != len(ends):
        fail(f"{path} declares {trailer['end']} endpoints and holds {len(ends)}")
    if not ends:
        fail(f"{path} holds no endpoint")
    worst = number(trailer["worst"], path)
    total = number(trailer["tns"], path)
    lowest = min(slack for slack, _, _ in ends.values())
    summed = sum(slack for slack, _, _ in ends.values() if slack < 0)
    if abs(lowest - worst) > 1e-3:
        fail(f"{path}: worst endpoint {lowest:.4f} ps, timer {worst:.4f} ps")
    if abs(summed - total) > max(0.05, 1e-5 * abs(total)):
        fail(f"{path}: endpoints sum to {summed:.4f} ps of negative slack, timer {total:.4f} ps")
    say(f"read {path}: {len(ends)} endpoints, worst {worst:+.2f} ps")
    return ends


def read_arrivals(folder):
    """Late clock arrival of each RTL gate's clock pin, and of the clk registers"""
    path = folder / "clock_arrivals.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "kind\tname\tarrival_ps":
        fail(f"{path} has no header")
    gates = {}
    registers = []
    count = None
    for number_, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if words[0] == "end" and len(words) == 2:
            count = int(number(words[1], f"{path}:{number_}"))
            continue
        if len(words) != 3 or words[0] not in ("gate", "register"):
            fail(f"{path}:{number_}: cannot read '{line[:100]}'")
        arrival = number(words[2], f"{path}:{number_}")
        if words[0] == "gate":
            gates[normalize(words[1]).removesuffix("/CLK")] = arrival
        else:
            registers.append(arrival)
    if count is None or count != len(gates) + len(registers):
        fail(f"{path} is cut short or its end line disagrees")
    if not gates or not registers:
        fail(f"{path} holds no gate or no register")
    return gates, registers


def read_groups(folder, stage):
    """Worst path of each named group and check"""
    path = folder / "groups.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != GROUP_HEADER:
        fail(f"{path} has no header")
    groups = {}
    for number_, line in enumerate(lines[1:], 2):
        where = f"{path}:{number_}"
        words = line.split("\t")
        if len(words) != 8 or not all(words):
            fail(f"{where}: cannot read the row '{line[:100]}'")
        name, kind, check = words[0], words[1], words[2]
        if check not in ("setup", "hold"):
            fail(f"{where}: check '{check}'")
        if not (folder / words[7]).is_file():
            fail(f"{where}: report {folder / words[7]} is missing")
        groups[name, check] = {"kind": kind, "slack": number(words[4], where), "start": normalize(words[5]),
                               "end": normalize(words[6]), "report": words[7]}
    expected = [name for name, _, _ in PORTS] + [name for name, _ in CROSSINGS] + [name for name, _ in GATES]
    expected += [f"{name}_{way}" for name, _ in SRAMS for way in ("read", "write")]
    for name in expected + [name for name, _ in LOGIC]:
        checks = ("setup", "hold") if stage in CLOCKED and name in expected else ("setup",)
        for check in checks:
            if (name, check) not in groups:
                fail(f"{path} has no {check} row of group {name}")
    say(f"read {path}: {len(groups)} worst paths")
    return groups


def glob_pattern(text):
    """A netlist pattern in which only * is a wildcard"""
    return "(?:" + re.escape(text).replace(r"\*", ".*") + ")"


class Row:
    def __init__(self, title, section):
        cycle, _, unit = title.partition(":")
        if not unit.strip():
            fail(f"stage map section [{title}] is not named 'cycle: unit'")
        if cycle.strip() == "-":
            self.cycle = None
        elif cycle.strip().isdigit() and 1 <= int(cycle) <= 21:
            self.cycle = int(cycle)
        else:
            fail(f"stage map section [{title}]: cycle '{cycle.strip()}' is not 1 to 21 or -")
        self.title = title
        self.unit = unit.strip()
        self.work = section.get("work", "").strip()
        if not self.work:
            fail(f"stage map section [{title}] has no work")
        self.cells = section.get("cells", "").split()
        self.ports = section.get("ports", "").split()
        if bool(self.cells) == bool(self.ports):
            fail(f"stage map section [{title}] must have either cells or ports")
        pins = section.get("pins", "D").split()
        self.patterns = self.cells or self.ports
        self.name_match = re.compile("|".join(glob_pattern(text) for text in self.patterns))
        self.pin_match = re.compile("|".join(glob_pattern(text) for text in pins))
        self.pattern_matches = [re.compile(glob_pattern(text)) for text in self.patterns]

    def takes_pin(self, pin):
        if pin is None:
            return bool(self.ports)
        return bool(self.cells) and self.pin_match.fullmatch(pin) is not None


def read_map(path):
    if not path.is_file():
        fail(f"stage map {path} is missing")
    parser = configparser.ConfigParser(interpolation=None)
    try:
        parser.read(path)
    except configparser.Error as error:
        fail(f"stage map {path}: {error}")
    rows = [Row(title, parser[title]) for title in parser.sections()]
    if not rows:
        fail(f"stage map {path} has no row")
    say(f"read {path}: {len(rows)} rows, {sum(len(row.patterns) for row in rows)} patterns")
    return rows


def split_endpoint(name):
    instance, slash, pin = name.rpartition("/")
    return (instance, pin) if slash else (name, None)


def map_endpoints(rows, names):
    """The row of every endpoint, and the map patterns that match none"""
    candidates = {}
    placed = {}
    used = set()
    unmapped = []
    doubled = []
    for name in sorted(names):
        instance, pin = split_endpoint(name)
        if pin not in candidates:
            candidates[pin] = [row for row in rows if row.takes_pin(pin)]
        found = [row for row in candidates[pin] if row.name_match.fullmatch(instance)]
        if not found:
            unmapped.append(name)
        elif len(found) > 1:
            doubled.append(f"{name} in " + ", ".join(f"[{row.title}]" for row in found))
        else:
            placed[name] = found[0]
            for text, match in zip(found[0].patterns, found[0].pattern_matches):
                if match.fullmatch(instance):
                    used.add((found[0].title, text))

    # An endpoint in no row or in two fails the study
    if unmapped or doubled:
        for name in unmapped:
            print(f"timing_study: unmapped endpoint {name}", file=sys.stderr)
        for text in doubled:
            print(f"timing_study: endpoint in two rows: {text}", file=sys.stderr)
        fail(f"{len(unmapped)} endpoints fall in no row of the stage map and {len(doubled)} in more than one")
    unused = [f"[{row.title}] {text}" for row in rows for text in row.patterns if (row.title, text) not in used]
    return placed, unused


def natural(name):
    """Sort key that puts g_entry[2] before g_entry[10]"""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def slack_text(value):
    return "n/a" if value is None else f"{value:+.2f}"


def print_table(title, header, rows):
    print(title)
    print()
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for line in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)
    print()


def summary_rows(ends):
    rows = []
    clocks = sorted({clock for _, _, clock in ends.values()})
    for clock in ["all"] + clocks:
        slacks = [slack for slack, _, own in ends.values() if clock in ("all", own)]
        total = sum(slack for slack in slacks if slack < 0)
        rows.append([clock, len(slacks), slack_text(min(slacks)), f"{total:.1f}"]
                    + [sum(1 for slack in slacks if slack < limit) for limit in THRESHOLDS])
    return rows


def stage_rows(rows, placed, setup, hold):
    table = []
    for row in rows:
        names = [name for name, own in placed.items() if own is row]
        if not names:
            table.append(["-" if row.cycle is None else row.cycle, row.unit, 0, "n/a", 0, "n/a", row.work])
            continue
        setups = [setup[name][0] for name in names]
        holds = [hold[name][0] for name in names if name in hold] if hold else []
        table.append(["-" if row.cycle is None else row.cycle, row.unit, len(names), slack_text(min(setups)),
                      sum(1 for slack in setups if slack < 0), slack_text(min(holds)) if holds else "n/a", row.work])
    return table


def gated_cycle(name):
    for pattern, cycle in GATED_CYCLES:
        found = pattern.search(name)
        if found:
            return int(found.group(1)) if cycle is None else cycle
    fail(f"no gated cycle known for the RTL clock gate {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("study", help="output folder of the timing script")
    parser.add_argument("--map", default=str(STAGE_MAP), help="stage map")
    args = parser.parse_args()
    folder = Path(args.study)

    # Read the timing script's files and the map
    run = read_run(folder)
    stage = run["stage"][0]
    setup = read_endpoints(folder / "setup_slow.tsv")
    hold = read_endpoints(folder / "hold_fast.tsv") if stage in CLOCKED else {}
    groups = read_groups(folder, stage)
    rows = read_map(Path(args.map))

    # Place every endpoint of both checks in one row
    if hold and set(hold) != set(setup):
        say(f"{len(set(hold) - set(setup))} hold endpoints have no setup check, "
            f"{len(set(setup) - set(hold))} setup endpoints no hold check")
    placed, unused = map_endpoints(rows, set(setup) | set(hold))
    say(f"every one of {len(placed)} endpoints falls in exactly one row of the stage map")

    # Print the summary
    period_clk = number(run["period_clk"][0], "run.tsv")
    period_csr = number(run["period_csr_clk"][0], "run.tsv")
    print(f"Layout {run['odb'][0]} at stage {stage}, constraints {run['sdc'][0]} "
          f"(clk {period_clk:g} ps, csr_clk {period_csr:g} ps), timed in {run['elapsed_s'][0]} s")
    print()
    limits = [f"< {limit}" for limit in THRESHOLDS]
    print_table("Setup at the slow corner (ps)", ["Clock", "Ends", "Worst", "TNS"] + limits, summary_rows(setup))
    if hold:
        print_table("Hold at the fast corner (ps)", ["Clock", "Ends", "Worst", "TNS"] + limits, summary_rows(hold))

    # Print the pipeline and the shared logic
    header = ["Cycle", "Unit", "Ends", "Setup", "< 0", "Hold", "Work"]
    table = stage_rows(rows, placed, setup, hold)
    pipeline = sorted((line for line in table if line[0] != "-"), key=lambda line: line[0])
    print_table("Pipeline, setup at the slow corner and hold at the fast corner (ps)", header, pipeline)
    print_table("Shared logic and other endpoints (ps)", header, [line for line in table if line[0] == "-"])

    # Print the port interfaces
    table = []
    for name, label, direction in PORTS:
        worst = groups[name, "setup"]
        own = groups.get((name, "hold"))
        table.append([label, direction, slack_text(worst["slack"]), slack_text(own["slack"] if own else None),
                      worst["start"] if direction == "in" else worst["end"]])
    print_table("Port interfaces (ps)", ["Interface", "Dir", "Setup", "Hold", "Worst setup port"], table)

    # Print the enables of the clock gates, with the clock arrival at each gate after the tree
    arrivals, registers = read_arrivals(folder) if stage in CLOCKED else ({}, [])
    table = []
    gate_rows = [row for row in rows if row.unit == RTL_GATES]
    if len(gate_rows) != 1:
        fail(f"the stage map has {len(gate_rows)} rows named '{RTL_GATES}'")
    for name in sorted((name for name, row in placed.items() if row is gate_rows[0]),
                       key=lambda name: (gated_cycle(name), natural(name))):
        slack, start, _ = setup[name]
        gate = name.removesuffix("/ENA")
        if arrivals and gate not in arrivals:
            fail(f"no clock arrival for the RTL clock gate {gate}")
        table.append([name.removesuffix(".u_cell/ENA"), gated_cycle(name), slack_text(slack),
                      slack_text(hold[name][0]) if name in hold else "n/a",
                      f"{arrivals[gate]:.1f}" if arrivals else "n/a", start])
    if not table:
        fail("no RTL clock gate enable among the endpoints")
    print_table("Enables of the RTL clock gates (ps)",
                ["Gate", "Gates cycle", "Setup", "Hold", "Clock pin", "Worst setup from"], table)
    if registers:
        mean = sum(registers) / len(registers)
        print(f"Late clock arrival at the slow corner: RTL gates {min(arrivals.values()):.1f} to "
              f"{max(arrivals.values()):.1f} ps, the {len(registers)} clk scan flops {min(registers):.1f} to "
              f"{max(registers):.1f} ps with a mean of {mean:.1f} ps.")
        print()
    synthesized = [name for name, row in placed.items() if row.unit == SYNTHESIS_GATES]
    if synthesized:
        worst = min(synthesized, key=lambda name: setup[name][0])
        text = f"The {len(synthesized)} gates that synthesis added: worst setup {slack_text(setup[worst][0])} ps at {worst}"
        if hold:
            closest = min((name for name in synthesized if name in hold), key=lambda name: hold[name][0])
            text += f", worst hold {slack_text(hold[closest][0])} ps at {closest}"
        print(text + ".")
        print()

    # Print the crossings and the SRAM paths
    table = []
    for name, label in CROSSINGS:
        worst = groups[name, "setup"]
        own = groups.get((name, "hold"))
        table.append([label, slack_text(worst["slack"]), slack_text(own["slack"] if own else None),
                      f"{worst['start']} -> {worst['end']}"])
    print_table("Clock crossings (ps)", ["Crossing", "Setup", "Hold", "Worst setup path"], table)
    table = []
    for name, label in SRAMS:
        for way in ("read", "write"):
            worst = groups[f"{name}_{way}", "setup"]
            own = groups.get((f"{name}_{way}", "hold"))
            table.append([label, way, slack_text(worst["slack"]), slack_text(own["slack"] if own else None),
                          f"{worst['start']} -> {worst['end']}"])
    print_table("SRAM paths (ps)", ["Macros", "Path", "Setup", "Hold", "Worst setup path"], table)

    # Print the named worst paths
    table = []
    for name, label in LOGIC + GATES:
        worst = groups[name, "setup"]
        table.append([label, slack_text(worst["slack"]), f"{worst['start']} -> {worst['end']}"])
    print_table("Worst setup paths of the named groups (ps), reports in paths/", ["Group", "Setup", "Path"], table)

    if unused:
        print("Map patterns that match no endpoint:")
        for text in unused:
            print(f"  {text}")
        print()
    say("tables written")


if __name__ == "__main__":
    main()
