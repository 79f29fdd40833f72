#!/usr/bin/env python3
"""Netlist equivalence with the RTL"""

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import signal
import string
import subprocess
import sys
import threading
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

PROGRESS = ("search is at work", "Found difference", "diagnosis", "Verdict")

EXIT_MEANINGS = {
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "checker could not run",
}


def say(text):
    print(f"equiv: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def run(label, command, log, **options):
    say(label)
    with open(log, "w") as output:
        output.write(" ".join(shlex.quote(str(word)) for word in command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
        except OSError as error:
            fail(f"{command[0]} could not start: {error}")
    if result.returncode != 0:
        sys.stdout.write(Path(log).read_text()[-3000:])
        fail(f"{command[0]} ended with {result.returncode}, see {log}")


def libraries(kit):
    paths = []
    for vt in ("LVT", "SLVT"):
        for pattern in (f"AO_{vt}_SS_nldm_*.lib.gz", f"INVBUF_{vt}_SS_nldm_*.lib.gz",
                        f"OA_{vt}_SS_nldm_*.lib.gz", f"SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                        f"SEQ_{vt}_SS_nldm_*.lib"):
            found = sorted(glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_{pattern}"))
            if len(found) != 1:
                fail(f"expected one library for {pattern} in {kit}, found {len(found)}")
            paths += found
    for macro in ("fakeram_256x64", "fakeram7_256x32"):
        path = f"{kit}/lib/NLDM/{macro}.lib"
        if not os.path.isfile(path):
            fail(f"missing {path}")
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized Verilog, or a layout as .odb or .v")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lanes", default="2")
    parser.add_argument("--work", default="build/equiv")
    parser.add_argument("--hints", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--hints-netlist", help="netlist written beside the stages")
    parser.add_argument("--synth-netlist", help="netlist that the flow took from synthesis")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("--pnr", default="laypnr -exit")
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--register-names",
                        help="lines 'INSTANCE NAME': registers of the netlist, such as spare flops that a metal-only ECO "
                             "put to use, renamed in the proof copy to the names that the synthesis of the RTL gives "
                             "them, which the checker takes as a pairing guess and proves like any other")
    parser.add_argument("--mutate", choices=("gate", "pins"),
                        help="change one gate's function, or swap two output pins, in the copy")
    args = parser.parse_args()
    start = time.monotonic()

    # Resolve the working folder, since the checker refuses paths through links
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    source = Path(args.netlist)
    if not source.is_file():
        fail(f"no netlist at {source}")
    hints = Path(args.hints).resolve()
    if not (hints / "hints.lec").is_file():
        fail(f"no stages at {hints}")
    if work not in hints.parents:
        fail(f"stages at {hints} lie outside {work}")
    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", design["platform"])
    library_paths = libraries(kit)
    say(f"netlist {source}, {source.stat().st_size / 1e6:.1f} MB, written "
        f"{time.strftime('%H:%M:%S', time.localtime(source.stat().st_mtime))}")

    # Check that the stages came from the same netlist
    if args.hints_netlist and args.synth_netlist:
        pair = [Path(args.hints_netlist), Path(args.synth_netlist)]
        if not all(path.is_file() for path in pair) or pair[0].read_bytes() != pair[1].read_bytes():
            say(f"warning: {pair[0]} differs from {pair[1]}, so the hints may not serve")

    # Copy the netlist, through the layout tool unless it is a plain synthesized netlist
    tag = f"mutated_{args.mutate}" if args.mutate else source.name.split(".")[0]
    folder = work / tag
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir()
    netlist = folder / "netlist.v"
    is_layout = source.suffix == ".odb" or re.search(rb"\bSDF\w+_ASAP7", source.read_bytes())
    if is_layout:
        environment = dict(os.environ, NETLIST_FILE=str(netlist), DESIGN_NAME=top)
        if source.suffix == ".odb":
            environment["DB_FILE"] = str(source.resolve())
        else:
            environment["VERILOG_FILE"] = str(source.resolve())
            environment["LEF_FILES"] = " ".join(
                [f"{kit}/lef/asap7_tech_1x_201209.lef"]
                + sorted(glob.glob(f"{kit}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
                + [f"{kit}/lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_256x32")])
        command = shlex.split(args.pnr) + [str(HERE / "write_netlist.tcl")]
        run("writing the layout's netlist", command, folder / "write.log", env=environment)
    else:
        shutil.copyfile(source, netlist)
    text = netlist.read_text()
    scanned = re.search(r"^\s*SDF\w+_ASAP7\w*\s", text, re.M) is not None
    cells = len(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s", text, re.M))
    say(f"{cells} cells, scan chains {'stitched' if scanned else 'absent'}")

    # Rename registers in the copy, each to a register name of the synthesized netlist
    if args.register_names:
        synthesized = Path(args.synth_netlist).read_text() if args.synth_netlist else ""
        renamed = 0
        for line in Path(args.register_names).read_text().splitlines():
            if not line.strip():
                continue
            words = line.split()
            if len(words) != 2:
                fail(f"unreadable line '{line}' in {args.register_names}")
            instance, name = words
            if not re.search(r"^\s*\w*DFF\w*_ASAP7\w*\s+" + re.escape("\\" + name) + r"\s", synthesized, re.M):
                fail(f"{name} of {args.register_names} is no register of the synthesized netlist {args.synth_netlist}")
            if re.search(r"^\s*\w+_ASAP7\w*\s+" + re.escape("\\" + name) + r"\s", text, re.M):
                fail(f"{name} of {args.register_names} is already a cell of the netlist copy")
            text, count = re.subn(r"^(\s*SDF\w+_ASAP7\w*\s+)" + re.escape(instance) + r"(\s*\()",
                                  lambda found: f"{found.group(1)}\\{name} {found.group(2)}", text, flags=re.M)
            if count != 1:
                fail(f"register {instance} of {args.register_names} is {count} times in the netlist copy")
            say(f"renamed {instance} to {name} in the proof copy")
            renamed += 1
        if not renamed:
            fail(f"no register names in {args.register_names}")
        netlist.write_text(text)

    # Break a copy, to see the check fail
    if args.mutate == "gate":
        gate = re.search(r"^(\s*)AND2x2_ASAP7_75t_(L|SL)(\s+)(\S+)", text, re.M)
        if gate is None:
            fail("no AND2x2 gate to change")
        changed = f"{gate.group(1)}OR2x2_ASAP7_75t_{gate.group(2)}{gate.group(3)}{gate.group(4)}"
        text = text[:gate.start()] + changed + text[gate.end():]
        say(f"changed {gate.group(4)} from AND2x2 to OR2x2")
    elif args.mutate == "pins":
        text, swaps = re.subn(r"\(\s*out_tdata\[([01])\]\s*\)",
                              lambda match: f"(out_tdata[{1 - int(match.group(1))}])", text)
        if swaps == 0:
            fail("no connection of out_tdata[0] or out_tdata[1] to swap")
        say(f"swapped out_tdata[0] and out_tdata[1] at {swaps} pins")
    if args.mutate:
        netlist.write_text(text)

    # Write the reference, without the scan outputs where the chains drive them
    reference = work / ("reference_scan" if scanned else "reference")
    reference.mkdir(exist_ok=True)
    golden = reference / "reference.v"
    command = [args.synth, "ref", "--top", top, "-G", f"LANES={args.lanes}", "--threads", str(args.threads)]
    for path in library_paths:
        command += ["--lib", path]
    if scanned:
        command += ["--remove-port", "scan_out"]
    command += ["-o", str(golden), "--findings", str(reference / "findings.txt")]
    command += design["files"]
    run("writing the reference", command, reference / "reference.log")
    findings = (reference / "findings.txt").read_text().split("\n")
    if any(line.startswith("stop") for line in findings):
        fail(f"the reference was not written, see {reference / 'findings.txt'}")
    for kind in ("x", "z", "undriven", "latch", "full_case", "parallel_case"):
        count = sum(1 for line in findings if line.split(" ")[0] == kind)
        if count:
            say(f"reference: {count} '{kind}' findings, held to golden_x: free")

    # Write the job, with the keys that the hints ask for (clock gates proved as enables, say)
    clocks = [clock["port"] for clock in design["clocks"]]
    needs = []
    for line in (hints / "hints.lec").read_text().splitlines():
        asked = re.match(r"#\s*the job needs (.+)$", line)
        if asked:
            for key in asked.group(1).split(","):
                if not re.fullmatch(r"\s*\w+: \w+\s*", key):
                    fail(f"unreadable key '{key}' asked for by the hints")
                needs.append(key.strip())
    if needs:
        say(f"the hints ask for {', '.join(needs)}")
    fields = {
        "golden": golden.relative_to(work),
        "netlist": netlist.relative_to(work),
        "top": top,
        "libraries": ", ".join(f"'{path}'" for path in library_paths),
        "clocks": ", ".join(f"'{clock}'" for clock in clocks),
        "constants": "constants: {scan_en: 0}" if scanned else "",
        "needs": "\n".join(needs),
        "hints": hints.relative_to(work),
        "threads": args.threads,
        "wall": args.wall,
        "report": f"{tag}.json",
        "log": f"{tag}.log",
    }
    job = work / f"{tag}.yaml"
    job.write_text(string.Template((HERE / "job.yaml").read_text()).substitute(fields))
    report = work / f"{tag}.json"
    report.unlink(missing_ok=True)

    # Run the checker, with a hard stop a minute past its own budget
    say(f"proving against the RTL, {args.threads} threads, budget {args.wall} s")
    checker_start = time.monotonic()
    limit = args.wall + 60
    with open(work / f"{tag}.out", "w") as transcript:
        try:
            process = subprocess.Popen([args.checker, "--config", job.name], cwd=work, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, start_new_session=True)
        except OSError as error:
            fail(f"{args.checker} could not start: {error}")
        timer = threading.Timer(limit, os.killpg, (process.pid, signal.SIGKILL))
        timer.start()
        for line in process.stdout:
            transcript.write(line)
            line = line.rstrip()
            if any(word in line for word in PROGRESS):
                print(f"  {line[:400]}", flush=True)
        code = process.wait()
        timer.cancel()
    if time.monotonic() - checker_start >= limit:
        fail(f"{args.checker} ran past {limit} s and was stopped")
    checker_seconds = time.monotonic() - checker_start

    # Read the verdict
    verdict = claim = reason = "none"
    if report.is_file():
        result = json.loads(report.read_text())
        verdict = result.get("verdict", "none")
        claim = result.get("claim") or "none"
        reason = result.get("why") or "none"
        stores = result.get("counted", {}).get("stores")
        if stores:
            say(f"registers: {stores[0]} in the reference, {stores[1]} in the netlist")
    say(f"{args.checker} took {checker_seconds:.0f} s, the whole check {time.monotonic() - start:.0f} s")
    if code != 0 or verdict != "EQUIVALENT":
        meaning = EXIT_MEANINGS.get(code, "unexpected exit")
        say(f"{verdict}: {reason}")
        fail(f"{source} against the RTL, exit {code} ({meaning}); see {work / (tag + '.out')}")
    named = f", with {renamed} registers renamed as {args.register_names} gives" if args.register_names else ""
    say(f"PASS: {source} equals the RTL ({claim}){named}")


if __name__ == "__main__":
    main()
