#!/usr/bin/env python3
# Idle power ratio

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan"))
import netsim  # noqa: E402

RESULTS = Path("build/flow/results/asap7/occlusion_blender/base")
POWER_FOLDER = Path(__file__).resolve().parent / "power"
WINDOWS = {"busy": ("busy_start_ns", "busy_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
MACROS = ("fakeram_256x64", "fakeram7_256x32")
ANNOTATION_LIMIT = 0.95


def escape_scopes(source, target):
    # Escape the brackets of instance names in the VCD scopes, as the timing tool writes them. Left bare,
    # the tool reads them as bus subscripts and finds none of the flops' pins.
    stack = []
    scope = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words[:2] == ["$scope", "module"]:
                name = words[2].replace("\\", "\\\\").replace("[", "\\[").replace("]", "\\]")
                stack.append(words[2])
                if stack[-2:] == ["bench", "dut"]:
                    scope = "/".join(stack)
                line = line.replace(words[2], name, 1)
            elif words[:1] == ["$upscope"]:
                stack.pop()
            writer.write(line)
            if words[:1] == ["$enddefinitions"]:
                break
        shutil.copyfileobj(reader, writer, 1 << 24)
    if scope is None:
        netsim.fail(f"{source} has no bench/dut scope")
    return scope


def parse_power(text, window):
    match = re.search(rf"POWER WINDOW {window}\n(.*?)POWER WINDOW END {window}", text, re.S)
    if not match:
        netsim.fail(f"no power report for the {window} window")
    section = match.group(1)
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        row = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", section, re.M)
        if not row:
            netsim.fail(f"no {name} row in the {window} power report")
        groups[name] = float(row.group(4))

    # Count the pins that this window's own VCD annotated, since the tool keeps those of the window before
    annotated = re.search(r"^Annotated (\d+) pin activities", section, re.M)
    counts = re.findall(r"^(vcd|saif|input|unannotated)\s+(\d+)$", section, re.M)
    if not annotated or "unannotated" not in dict(counts):
        netsim.fail(f"no activity annotation counts for the {window} window")
    for warning in ("has no vcd transitions", "differs from SDC clock period", "VCD max time is zero"):
        if warning in section:
            netsim.fail(f"the {window} VCD is not usable: {warning}")
    share = int(annotated.group(1)) / sum(int(count) for _, count in counts)
    return groups, share


def main():
    parser = argparse.ArgumentParser(description="Compare standard-cell power of the idle and busy workload windows.")
    parser.add_argument("--netlist", default=RESULTS / "6_final.v", type=Path)
    parser.add_argument("--sdc", default=RESULTS / "6_final.sdc", type=Path)
    parser.add_argument("--spef", default=RESULTS / "6_final.spef", type=Path)
    parser.add_argument("--build", default=Path("build/checks/power"), type=Path)
    parser.add_argument("--limit", default=14.0, type=float, help="largest idle share of busy power, in percent")
    parser.add_argument("--simulator", default="", help="command with {files}, {top} and {build}, plusargs follow")
    parser.add_argument("--threads", default=3, type=int)
    parser.add_argument("--design", default=Path("design.json"), type=Path, help="design description with the bench")
    parser.add_argument("--period-ns", default=0.709, type=float, help="core clock period of the workload run")
    arguments = parser.parse_args()
    start = time.time()
    for path in (arguments.netlist, arguments.sdc, arguments.spef):
        if not path.exists():
            netsim.fail(f"{path} is missing")
    arguments.build.mkdir(parents=True, exist_ok=True)

    # Gather the workload run on the routed netlist
    cells_file, libraries = netsim.write_cell_models(arguments.build)
    models = [cells_file, *netsim.hand_models()]
    _, instances = netsim.parse_netlist(arguments.netlist)
    netsim.check_models({master for master, _ in instances.values()}, netsim.module_outputs(models))
    bench = json.loads(arguments.design.read_text())["bench"]
    files = [*models, arguments.netlist, *bench["files"], POWER_FOLDER / "power_tb.sv"]
    workload = [run.split() for run in bench["plusargs"] if "+test=workload" in run.split()]
    if len(workload) != 1:
        netsim.fail(f"{arguments.design} has {len(workload)} workload runs, expected one")
    plusargs = [*workload[0], f"+period_ns={arguments.period_ns:g}"]

    # Run the whole workload once for its verdict and its window figures
    print("power: running the workload on the netlist", flush=True)
    log = arguments.build / "workload.log"
    code, text, seconds = netsim.simulate(arguments.simulator, arguments.build / "sim", "power_tb", files, plusargs, log)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("FIGURE ")]
    if code != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in text:
        print("\n".join([line for line in lines if "FAIL" in line or "rror" in line][:5]))
        netsim.fail(f"the workload run does not pass on the netlist, see {log}")
    figures = dict(re.findall(r"^FIGURE (\w+) ([-0-9.]+)$", text, re.M))
    print(f"power: workload passes in {seconds:.0f} s, " + ", ".join(f"{key} {value}" for key, value in figures.items()),
          flush=True)
    windows = {}
    for window, (first, last) in WINDOWS.items():
        if first not in figures or last not in figures:
            netsim.fail(f"the workload run printed no {first} or {last}")
        windows[window] = (float(figures[first]), float(figures[last]))
        if windows[window][1] <= windows[window][0]:
            netsim.fail(f"the {window} window {windows[window]} is empty")

    # Dump each window from a run of its own
    vcds = []
    scope = None
    for window, (first, last) in windows.items():
        print(f"power: dumping the {window} window, {first:.3f} to {last:.3f} ns", flush=True)
        raw = arguments.build / f"{window}.raw.vcd"
        raw.unlink(missing_ok=True)
        log = arguments.build / f"{window}.log"
        dump = [f"+dump={raw.resolve()}", f"+dump_start_ns={first}", f"+dump_end_ns={last}"]
        code, text, seconds = netsim.simulate(arguments.simulator, arguments.build / "sim", "power_tb", files,
                                              plusargs + dump, log)
        if "POWER DUMP END" not in text or not raw.exists() or "BENCH FAIL" in text:
            netsim.fail(f"the {window} run did not dump its whole window, see {log}")
        vcd = arguments.build / f"{window}.vcd"
        scope = escape_scopes(raw, vcd)
        raw.unlink()
        vcds += [window, str(vcd)]
        print(f"power: {window} window dumped in {seconds:.0f} s, {vcd.stat().st_size / 1e6:.0f} MB", flush=True)

    # Report both windows with the routed parasitics at the typical corner
    liberty = [str(path) for path in libraries]
    liberty += [str(netsim.LIBERTY_DIR / f"{macro}.lib") for macro in MACROS]

    # Drop the slow library's name from the driving cells, so that they resolve in the typical one
    sdc = arguments.build / "typical.sdc"
    sdc.write_text(re.sub(r"(set_driving_cell.*?)-library \S+ ", r"\1", arguments.sdc.read_text()))
    environment = dict(os.environ, POWER_LIBERTY=" ".join(liberty), POWER_NETLIST=str(arguments.netlist),
                       POWER_SDC=str(sdc), POWER_SPEF=str(arguments.spef), POWER_SCOPE=scope,
                       POWER_WINDOWS=" ".join(vcds))
    log = arguments.build / "power.log"
    print(f"power: reading the design into the timing tool (about 5 minutes), see {log}", flush=True)
    command = ["sta", "-no_splash", "-threads", str(arguments.threads), "-exit", str(POWER_FOLDER / "window_power.tcl")]
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=environment, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("POWER ") and "WINDOW" not in line:
                print(f"power: {line[6:].strip()}", flush=True)
            if time.time() - start > 1800:
                process.kill()
                netsim.fail("the power check exceeded 30 minutes")
        process.wait()
    text = log.read_text()
    errors = re.findall(r"^Error.*$", text, re.M)
    if process.returncode != 0 or errors:
        print("\n".join(errors[:5]))
        netsim.fail(f"the power report failed, see {log}")

    # Compare the standard-cell power of the windows
    results = {}
    for window in WINDOWS:
        groups, share = parse_power(text, window)
        results[window] = groups, share
    print(f"{'window':<6} {'start ns':>9} {'end ns':>9} {'total mW':>9} {'macro mW':>9} {'cells mW':>9} {'annotated':>9}")
    for window, (groups, share) in results.items():
        cells = groups["Total"] - groups["Macro"]
        print(f"{window:<6} {windows[window][0]:>9.3f} {windows[window][1]:>9.3f} {groups['Total'] * 1e3:>9.3f} "
              f"{groups['Macro'] * 1e3:>9.3f} {cells * 1e3:>9.3f} {share * 100:>8.1f}%")
    busy = results["busy"][0]["Total"] - results["busy"][0]["Macro"]
    idle = results["idle"][0]["Total"] - results["idle"][0]["Macro"]
    failures = []
    for window, (_, share) in results.items():
        if share < ANNOTATION_LIMIT:
            failures.append(f"activity annotated on {share * 100:.1f}% of the pins in the {window} window, "
                            f"under {ANNOTATION_LIMIT * 100:.0f}%")
    if busy <= 0:
        failures.append("busy standard-cell power is not positive")
        ratio = float("inf")
    else:
        ratio = idle / busy * 100
    print(f"FIGURE idle_power_ratio_percent {ratio:.2f}")
    if ratio > arguments.limit:
        failures.append(f"idle standard-cell power is {ratio:.2f}% of busy, above {arguments.limit:g}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"power: {time.time() - start:.0f} s")
    print("POWER PASS" if not failures else "POWER FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
