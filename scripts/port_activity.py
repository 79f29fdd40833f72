#!/usr/bin/env python3
# Port activity of the workload run on the RTL, which synthesis reads to weigh power

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan"))
import netsim  # noqa: E402

HERE = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description="Dump the block's ports over the workload run of the RTL.")
    parser.add_argument("--design", default=Path("design.json"), type=Path, help="design description with the bench")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {build}, plusargs follow")
    parser.add_argument("--models", nargs="*", default=[], type=Path, help="simulation models of cells and macros")
    parser.add_argument("--out", required=True, type=Path, help="VCD file to write")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    bench = design["bench"]
    workload = [run.split() for run in bench["plusargs"] if "+test=workload" in run.split()]
    if len(workload) != 1:
        netsim.fail(f"{arguments.design} has {len(workload)} workload runs, expected one")
    files = [*arguments.models, *design["files"], *bench["files"], HERE / "power" / "port_tb.sv"]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.unlink(missing_ok=True)
    log = arguments.out.with_suffix(".log")
    plusargs = [*workload[0], "+period_ns=0.709", f"+dump={arguments.out.resolve()}"]
    code, text, seconds = netsim.simulate(arguments.simulator, arguments.out.parent / "sim", "port_tb", files, plusargs, log)

    # The dump counts only if the workload passed and the file holds the clock's edges
    if code != 0 or "BENCH PASS" not in text.splitlines() or "BENCH FAIL" in text:
        netsim.fail(f"the workload run does not pass on the RTL, see {log}")
    if not arguments.out.exists():
        netsim.fail(f"the workload run wrote no {arguments.out}")
    header = arguments.out.read_text(errors="replace")[:200000]
    if not re.search(r"\$var wire 1 \S+ clk \$end", header):
        netsim.fail(f"{arguments.out} holds no clk port")
    figures = dict(re.findall(r"^FIGURE (\w+) ([-0-9.]+)$", text, re.M))
    print(f"port_activity: workload passes in {seconds:.0f} s, {arguments.out.stat().st_size / 1e6:.1f} MB of port "
          f"activity, busy window {figures.get('busy_start_ns', '?')} to {figures.get('busy_end_ns', '?')} ns")


if __name__ == "__main__":
    main()
