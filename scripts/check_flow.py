#!/usr/bin/env python3
"""Flow gate"""

import argparse
import json
import re
import sys
from pathlib import Path

STAGES = [
    ("place", "3_5_place_dp.json", "detailedplace"),
    ("cts", "4_1_cts.json", "cts"),
    ("global route", "5_1_grt.json", "globalroute"),
    ("finish", "6_report.json", "finish"),
    ("eco", "6_report.json", "finish"),
    ("eco1", "6_report.json", "finish"),
    ("eco2", "6_report.json", "finish"),
]


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="the flow's log folder")
    parser.add_argument("--stage", required=True, choices=[name for name, _, _ in STAGES],
                        help="the last stage that this run must reach")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--slack-later", action="store_true",
                        help="print the slack and leave it to the timing ECO stage, which its own run of this check holds")
    args = parser.parse_args()

    logs = Path(args.logs)
    listed = pending_keys(Path(args.pending))
    failures = []

    # Find the metrics of the last stage
    names = [name for name, _, _ in STAGES]
    stage, file_name, prefix = STAGES[names.index(args.stage)]
    metrics_file = logs / file_name
    if not metrics_file.exists():
        print(f"check_flow: FAIL {metrics_file} is missing, so the flow did not reach {stage}")
        return 1
    metrics = json.loads(metrics_file.read_text())

    # Hold setup and hold slack to zero unless listed
    for kind in ("setup", "hold"):
        key = f"{prefix}__timing__{kind}__ws"
        if key not in metrics:
            failures.append(f"{key} is missing from {metrics_file.name}")
            continue
        slack = float(metrics[key])
        row = f"flow_{kind}_slack"
        if args.slack_later:
            print(f"check_flow: {stage} {kind} worst slack {slack:.2f} ps: held at the ECO stage")
            continue
        verdict = "ok" if slack >= 0 else ("listed" if row in listed else "FAIL")
        print(f"check_flow: {stage} {kind} worst slack {slack:.2f} ps: {verdict}")
        if verdict == "FAIL":
            failures.append(f"{stage} {kind} slack {slack:.2f} ps is negative and {row} is not pending")

    # Hold the router to no violation
    if args.stage in ("finish",):
        route = logs / "5_2_route.json"
        if not route.exists():
            failures.append("5_2_route.json is missing")
        else:
            errors = json.loads(route.read_text()).get("detailedroute__route__drc_errors")
            if errors is None:
                failures.append("the router's violation count is missing from 5_2_route.json")
            else:
                verdict = "ok" if errors == 0 else ("listed" if "flow_router_drc" in listed else "FAIL")
                print(f"check_flow: router violations {errors}: {verdict}")
                if verdict == "FAIL":
                    failures.append(f"{errors} router violations and flow_router_drc is not pending")

    # Hold the ECO's routing to no violation, or to no change
    if args.stage in ("eco", "eco1"):
        log = logs / f"6_0_{args.stage}.log"
        if not log.exists():
            failures.append(f"{log.name} is missing")
        else:
            text = log.read_text(errors="replace")
            rounds = [int(count) for count in
                      re.findall(rf"^{args.stage}: .*detailed routing ended with (\d+) violations", text, re.M)]
            unchanged = args.stage == "eco" and "eco: nothing missed the margins" in text
            if not rounds and not unchanged:
                failures.append(f"{log.name} shows neither a routed round nor an unchanged block")
            elif rounds:
                verdict = "ok" if rounds[-1] == 0 else "FAIL"
                print(f"check_flow: ECO router violations {rounds[-1]} after {len(rounds)} rounds: {verdict}")
                if verdict == "FAIL":
                    failures.append(f"{rounds[-1]} router violations after the ECO")
            else:
                print("check_flow: ECO changed nothing: ok")

    # Hold the routing of a metal-only ECO, checked on the spliced layout, to no fault
    if args.stage == "eco2":
        log = logs / "6_0_eco2.log"
        found = re.findall(r"^eco2_final: route check of the spliced layout: (\d+) wiring faults, (\d+) DRC violations, "
                           r"(\d+) antenna violations on changed nets$", log.read_text(errors="replace"), re.M) \
            if log.exists() else []
        if not found:
            failures.append(f"{log.name} is missing or has no route check line")
        else:
            wiring, drc, antenna = (int(count) for count in found[-1])
            verdict = "ok" if wiring == drc == antenna == 0 else "FAIL"
            print(f"check_flow: ECO wiring faults {wiring}, router violations {drc}, antenna violations {antenna}: {verdict}")
            if verdict == "FAIL":
                failures.append(f"{wiring} wiring faults, {drc} router violations and {antenna} antenna violations after the ECO")

    # Hold global routing to no overflow
    if args.stage in ("global route", "finish"):
        log = logs / "5_1_grt.log"
        if not log.exists():
            failures.append("5_1_grt.log is missing")
        else:
            text = log.read_text(errors="replace")
            totals = [line for line in text.splitlines() if line.strip().startswith("Total")]
            if not totals:
                failures.append("no overflow table in 5_1_grt.log")
            else:
                overflow = int(totals[-1].split()[-1])
                verdict = "ok" if overflow == 0 else ("listed" if "flow_overflow" in listed else "FAIL")
                print(f"check_flow: global route overflow {overflow}: {verdict}")
                if verdict == "FAIL":
                    failures.append(f"global route overflow {overflow} and flow_overflow is not pending")

    for failure in failures:
        print(f"check_flow: FAIL {failure}")
    print("check_flow: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
