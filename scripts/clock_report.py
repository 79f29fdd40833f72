#!/usr/bin/env python3
"""Clock tree report"""

import argparse
import collections
import os
import re
import statistics
import subprocess
import sys
import time
from pathlib import Path

CORNERS = ("slow", "fast")
CLOCKS = ("clk", "csr_clk")
PORT_SKEW_PS = 30.0
PORT_SKEW_SHARE = 0.05
CROSSING_PS = 20.0
SPARE = "spare_"
SPARE_INSTANCE = re.compile(r"^\s*(\S+)\s+(spare_(\d+)_\w+)\s*\(([^;]*)\);", re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
TCL = Path(__file__).resolve().parent / "clock" / "clock_arrivals.tcl"


running = []


def fail(message):
    for process in running:
        if process.poll() is None:
            process.kill()
    print(f"clock_report: FAIL {message}", flush=True)
    sys.exit(1)


def unused_spares(netlist, flow_home):
    """Spare cells whose inputs are all on their own island's tie nets and whose outputs drive nothing."""
    text = Path(netlist).read_text()
    uses = collections.Counter(net for _, net in CONNECTION.findall(text))

    # Count a port or an assignment as one more use of its net
    ports = set()
    for declaration in re.findall(r"^\s*(?:input|output|inout)\b([^;]*);", text, re.M):
        ports.update(re.findall(r"\\\S+|[A-Za-z_][\w$]*", re.sub(r"\[[^\]]*\]", " ", declaration)))
    for assignment in re.findall(r"^\s*assign\b([^;]*);", text, re.M):
        uses.update(re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", assignment))
    for net in list(uses):
        if net.split("[")[0] in ports:
            uses[net] += 1
    spares = SPARE_INSTANCE.findall(text)

    # Read the pin directions of the spares' masters
    lef_files = sorted((Path(flow_home) / "platforms" / "asap7" / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lef = "".join(path.read_text() for path in lef_files)
    directions = {}
    for master in {master for master, _, _, _ in spares}:
        body = re.search(r"^MACRO %s\s(.*?)^END %s\s*$" % (re.escape(master), re.escape(master)), lef, re.S | re.M)
        if not body:
            fail(f"no LEF macro {master} for the spare cells")
        directions[master] = {pin: direction for pin, direction in
                              re.findall(r"^\s*PIN (\S+)\s+DIRECTION (\w+)", body.group(1), re.M)}

    # Judge the cells with inputs, which leaves out the tie cells
    unused = set()
    judged = 0
    for master, name, island, body in spares:
        ties = (f"spare_{island}_low", f"spare_{island}_high")
        nets = dict(CONNECTION.findall(body))
        inputs = [pin for pin, direction in directions[master].items() if direction == "INPUT"]
        outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
        if not inputs:
            continue
        judged += 1
        if all(nets.get(pin) in ties for pin in inputs) and all(uses[nets[pin]] <= 1 for pin in outputs if nets.get(pin)):
            unused.add(name)
    print(f"clock_report: {len(unused)} of {judged} spare cells ({SPARE}*) unused, tie cells left out", flush=True)
    return unused


def run_corners(args, work, unused):
    library_dir = Path(args.flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    if not library_dir.is_dir():
        fail(f"no library folder {library_dir}")
    sessions = {}
    for corner in CORNERS:
        record = work / f"arrivals_{corner}.txt"
        record.unlink(missing_ok=True)
        environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_LIBRARY_DIR=str(library_dir),
                           CLOCK_RECORD=str(record), CLOCK_NETLIST=args.netlist, CLOCK_SPEF=args.spef,
                           CLOCK_SDC=args.sdc, CLOCK_TOP=args.top)
        log = open(work / f"sta_{corner}.log", "w")
        command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(TCL)]
        print(f"clock_report: {corner} corner started, log {log.name}", flush=True)
        process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
        running.append(process)
        sessions[corner] = (process, record, log)

    started = time.time()
    records = {}
    for corner, (process, record, log) in sessions.items():
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the {corner} session ran past {args.timeout} s")
        log.close()
        if code != 0:
            errors = [line for line in Path(log.name).read_text().splitlines() if line.startswith("Error")]
            fail(f"the {corner} session ended with {code}: {errors[0] if errors else 'no error line'}")
        records[corner] = read_record(corner, record, unused)
        print(f"clock_report: {corner} corner read after {time.time() - started:.0f} s", flush=True)
    return records


def number_like(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def read_record(corner, path, unused):
    if not path.exists():
        fail(f"{path} was not written")
    periods = {}
    sinks = collections.defaultdict(dict)
    unclocked = []
    ports = collections.defaultdict(set)
    crossings = []
    spares = set()
    used = set()
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "corner":
            continue
        if words[0] == "clock" and len(words) == 3 and number_like(words[2]):
            periods[words[1]] = float(words[2])
        elif words[0] == "sink" and len(words) == 5 and number_like(words[4]):
            clock, kind, name, arrival = words[1:]
            if name in unused:
                spares.add(name)
                continue
            if name.startswith(SPARE):
                used.add(name)
            sinks[clock][name] = (kind, float(arrival))
        elif words[0] == "unclocked" and len(words) >= 3:
            if words[2] in unused:
                spares.add(words[2])
                continue
            if words[2].startswith(SPARE):
                used.add(words[2])
            unclocked.append(f"{words[1]} {words[2]}")
        elif words[0] == "port" and len(words) == 3:
            ports[words[1]].add(words[2])
        elif words[0] == "cross" and len(words) == 5:
            crossings.append(tuple(words[1:]))
        elif words[0] == "end" and len(words) == 1:
            ended = True
        else:
            fail(f"{path}:{number} cannot be read: {line[:80]}")
    if not ended:
        fail(f"{path} ends early")
    print(f"clock_report: {corner} corner: left out {len(spares)} unused spare flops ({SPARE}*) and judged "
          f"{len(used)} used ones as functional registers", flush=True)
    return periods, sinks, unclocked, ports, crossings


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def judge(corner, record, rows, failures):
    periods, sinks, unclocked, ports, crossings = record
    if unclocked:
        failures.append(f"{corner}: {len(unclocked)} clock pins without a propagated rising clock, first {unclocked[0]}")
    arrival_of = {}
    for clock in CLOCKS:
        if clock not in sinks or clock not in periods:
            failures.append(f"{corner}: no clock {clock} or no register on it")
            continue
        for name, (kind, arrival) in sinks[clock].items():
            arrival_of[name] = (clock, kind, arrival)

    # Measure the insertion delay and skew per clock
    means = {}
    for clock in CLOCKS:
        for kind in ("register", "macro"):
            values = [arrival for name, (found, arrival) in sinks.get(clock, {}).items() if found == kind]
            if not values:
                continue
            low, mean, high = spread(values)
            if kind == "register":
                means[clock] = mean
            rows.append((corner, clock, f"{kind}s", len(values), low, mean, high, high - low))

    # Hold the port registers to the mean of their clock
    port_names = ports["input"] | ports["output"]
    if not port_names:
        failures.append(f"{corner}: no register found on a port path")
    worst = {}
    for name in sorted(port_names):
        if name not in arrival_of:
            failures.append(f"{corner}: {name} ends a port path but has no clock arrival")
            continue
        clock, kind, arrival = arrival_of[name]
        if clock not in means:
            failures.append(f"{corner}: {name} is on a port path of {clock}, which has no register mean")
            continue
        offset = arrival - means[clock]
        if clock not in worst or abs(offset) > abs(worst[clock][1]):
            worst[clock] = (name, offset)
        limit = min(PORT_SKEW_PS, PORT_SKEW_SHARE * periods[clock])
        if abs(offset) > limit:
            failures.append(f"{corner}: port register {name} is {offset:+.1f} ps from the {clock} mean (limit {limit:.0f})")
    for clock in CLOCKS:
        count = sum(1 for name in port_names if arrival_of.get(name, ("",))[0] == clock)
        if clock in worst:
            name, offset = worst[clock]
            print(f"clock_report: {corner} {clock}: {count} port registers, worst {offset:+.1f} ps at {name}", flush=True)

    # Compare the insertion delays of the two clocks at the registers that cross between them
    if not crossings:
        failures.append(f"{corner}: no path between clk and csr_clk")
    gaps = []
    crossing_sinks = {}
    for launch, capture, start, end in crossings:
        if start not in arrival_of or end not in arrival_of:
            failures.append(f"{corner}: crossing {start} to {end} has no clock arrival")
            continue
        gap = arrival_of[end][2] - arrival_of[start][2]
        gaps.append((abs(gap), gap, start, end))
        crossing_sinks.setdefault(launch, set()).add(start)
        crossing_sinks.setdefault(capture, set()).add(end)
    if gaps:
        means = {clock: sum(arrival_of[name][2] for name in names) / len(names)
                 for clock, names in crossing_sinks.items()}
        if set(means) != set(CLOCKS):
            failures.append(f"{corner}: crossings reach only {', '.join(sorted(means))}")
        else:
            difference = means["csr_clk"] - means["clk"]
            gaps.insert(0, difference)
            values = [signed for _, signed, _, _ in gaps[1:]]
            print(f"clock_report: {corner} crossings: insertion delay at their registers {means['clk']:.1f} ps on "
                  f"clk ({len(crossing_sinks['clk'])}) and {means['csr_clk']:.1f} ps on csr_clk "
                  f"({len(crossing_sinks['csr_clk'])}), {difference:+.1f} ps apart; register pairs "
                  f"{min(values):+.1f} to {max(values):+.1f} ps", flush=True)
            if abs(difference) > CROSSING_PS:
                failures.append(f"{corner}: csr_clk reaches the crossing registers {difference:+.1f} ps from clk "
                                f"(limit {CROSSING_PS:.0f})")
    return worst, gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--spef", required=True, help="parasitics of the routed design")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--top", default="occlusion_blender")
    parser.add_argument("--work", default="build/checks/static/clock")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for path in (args.netlist, args.spef, args.sdc):
        if not Path(path).is_file():
            fail(f"{path} is missing")
        print(f"clock_report: reading {path}", flush=True)
    if not args.flow_home:
        fail("FLOW_HOME is not set")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    unused = unused_spares(args.netlist, args.flow_home)
    records = run_corners(args, work, unused)
    rows = []
    failures = []
    summary = {}
    for corner in CORNERS:
        summary[corner] = judge(corner, records[corner], rows, failures)

    print(f"\n{'corner':6} {'clock':8} {'sinks':10} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}")
    for corner, clock, kind, count, low, mean, high, skew in rows:
        print(f"{corner:6} {clock:8} {kind:10} {count:6d} {low:7.1f} {mean:7.1f} {high:7.1f} {skew:6.1f}")
    print(f"\n{'corner':6} {'port skew clk':>14} {'port skew csr_clk':>18} {'insertion':>10} {'pairs':>16}  "
          f"(ps, limits {PORT_SKEW_PS:.0f}, {PORT_SKEW_PS:.0f} and {CROSSING_PS:.0f}; pairs for information)")
    for corner in CORNERS:
        worst, gaps = summary[corner]
        cells = [f"{worst[clock][1]:+.1f}" if clock in worst else "none" for clock in CLOCKS]
        if gaps and not isinstance(gaps[0], tuple):
            values = [signed for _, signed, _, _ in gaps[1:]]
            crossing = f"{gaps[0]:+.1f}"
            pairs = f"{min(values):+.1f} to {max(values):+.1f}"
        else:
            crossing, pairs = "none", "none"
        print(f"{corner:6} {cells[0]:>14} {cells[1]:>18} {crossing:>10} {pairs:>16}")
    print()

    for failure in failures[:20]:
        print(f"clock_report: {failure}")
    if len(failures) > 20:
        print(f"clock_report: and {len(failures) - 20} more")
    print(f"clock_report: {'FAIL' if failures else 'PASS'}", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
