#!/usr/bin/env python3
"""Design description of the ECO 1 copy"""

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description="write the design description of a patched copy of the sources")
parser.add_argument("--src", required=True, type=Path, help="patched copy, laid out as the project root")
parser.add_argument("--out", required=True, type=Path)
arguments = parser.parse_args()

design = json.loads((arguments.src / "design.json").read_text())
root = arguments.src.as_posix()

# Point the sources, the bench and its cases at the copy
design["files"] = [f"{root}/{path}" for path in design["files"]]
design["inc"] = [f"{root}/{path}" for path in design["inc"]]
design["model"] = f"{root}/{design['model']}"
bench = design["bench"]
bench["files"] = [f"{root}/{path}" for path in bench["files"]]
bench["inc"] = [f"{root}/{path}" for path in bench["inc"]]
bench["data"] = [f"{root}/{path}" for path in bench["data"]]
if any("+cases=" in run for run in bench["plusargs"]):
    raise SystemExit("eco1_design: a bench run names its own case folder")
bench["plusargs"] = [f"{run} +cases={root}/tests/cases" for run in bench["plusargs"]]

# Check that every named file exists in the copy
missing = [path for path in design["files"] + bench["files"] + [design["model"]] if not Path(path).exists()]
if missing:
    raise SystemExit(f"eco1_design: missing in the copy: {' '.join(missing)}")

arguments.out.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco1_design: wrote {arguments.out} for {len(design['files'])} sources and {len(bench['plusargs'])} bench runs")
