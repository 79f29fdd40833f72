#!/usr/bin/env python3
"""Four-state reset check runner"""

import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_256x32.v", "tb/models/ICGx2_ASAP7_75t_L.v"]
BENCH = "tests/xcheck/xcheck_tb.sv"


def fail(message):
    print(f"xcheck: {message}", flush=True)
    print("XCHECK FAIL", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", required=True, help="simulator command line, with {files} for the file list")
    parser.add_argument("--work", default="build/checks/xcheck")
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/, for a changed copy")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    # List the RTL of the design, the memory and clock gate models and the testbench
    try:
        rtl = json.load(open("design.json"))["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the RTL list from design.json: {error}")
    files = [str(Path(args.rtl) / Path(name).relative_to("rtl")) for name in rtl] + MODELS + [BENCH]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        fail(f"missing {len(missing)} files, first {missing[0]}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    print(f"xcheck: {len(files)} files listed in {file_list}, RTL from {args.rtl}/", flush=True)

    # Run the simulation and keep its log
    command = shlex.split(args.command.replace("{files}", str(file_list)))
    log_path = work / "sim.log"
    print(f"xcheck: running {' '.join(command)}", flush=True)
    started = time.time()
    lines = []
    errors = 0
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"cannot start the simulator: {error}")
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip())
                if line.startswith(("xcheck:", "XCHECK")):
                    print(line.rstrip(), flush=True)
                elif "error" in line.lower():
                    errors += 1
                    if errors <= 5:
                        print(f"xcheck: simulator: {line.rstrip()}", flush=True)
                if time.time() - started > args.timeout:
                    process.kill()
                    fail(f"the simulation ran past {args.timeout} s")
            code = process.wait(timeout=max(1, args.timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the simulation ran past {args.timeout} s")
    seconds = time.time() - started

    # Pass only on a clean exit whose testbench verdict is PASS
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    if code != 0 or verdicts != ["XCHECK PASS"]:
        fail(f"simulator exit {code}, verdict {verdicts[-1] if verdicts else 'missing'}, {errors} error lines "
             f"after {seconds:.1f} s, see {log_path}")
    print(f"xcheck: simulation passed in {seconds:.1f} s, log {log_path}", flush=True)
    print("XCHECK PASS", flush=True)


if __name__ == "__main__":
    main()
