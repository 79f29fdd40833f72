#!/usr/bin/env python3
"""Design description of the 1.6 GHz speed grade"""

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description="write the design description of the speed grade from that of the patched copy")
parser.add_argument("--base", required=True, type=Path, help="design description of the patched copy of release 1.1")
parser.add_argument("--clk-ns", required=True, type=float, help="core clock period")
parser.add_argument("--config", required=True, help="layout settings of the speed grade")
parser.add_argument("--sdc", required=True, help="functional constraints of the speed grade")
parser.add_argument("--out", required=True, type=Path)
arguments = parser.parse_args()

design = json.loads(arguments.base.read_text())

# Set both clocks, csr_clk at twice the core period
periods = {"clk": arguments.clk_ns, "csr_clk": 2 * arguments.clk_ns}
ports = [clock["port"] for clock in design["clocks"]]
if sorted(ports) != sorted(periods):
    raise SystemExit(f"g1600_design: clocks {ports} in {arguments.base}, expected clk and csr_clk")
for clock in design["clocks"]:
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]

# Run every bench test at the core period, the workload too, whose activity gives the power
bench = design["bench"]
if any("+period_ns=" in run for run in bench["plusargs"]):
    raise SystemExit("g1600_design: a bench run sets its own period")
bench["plusargs"] = [f"{run} +period_ns={arguments.clk_ns:g}" for run in bench["plusargs"]]

# Point the flow at the settings and constraints of the speed grade
design["flow"] = {"config": arguments.config, "sdc": [arguments.sdc]}

arguments.out.parent.mkdir(parents=True, exist_ok=True)
arguments.out.write_text(json.dumps(design, indent=2) + "\n")
print(f"g1600_design: wrote {arguments.out}, clk {periods['clk']:g} ns, csr_clk {periods['csr_clk']:g} ns, "
      f"{len(bench['plusargs'])} bench runs")
