#!/usr/bin/env python3
"""Hold correlation of the flow and sign-off"""

import argparse
import math
import os
import re
import shlex
import statistics
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = Path(__file__).resolve().parent / "hold_correlation.tcl"
CORNERS = (("SS", "slow"), ("FF", "fast"))
CLOSE_PS = 20.0
UNMATCHED_SHARE = 0.01
EXAMPLES = 5


def fail(message):
    print(f"hold_correlation: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"hold_correlation: {message}", flush=True)


def normalize(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def kit_variable(name):
    """One variable of the flow's platform, read as the hand-off kit reads it."""
    command = ["make", "-s", "--no-print-directory", "-f", "flow/handoff/kit.mk", f"print-{name}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{' '.join(command)} ended with {result.returncode}: {result.stderr.strip()[:200]}")
    return result.stdout.split()


def slack_value(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: slack '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: slack '{text}' is not finite")
    return value


def keep_worst(ends, name, slack, start):
    if name not in ends or slack < ends[name][0]:
        ends[name] = (slack, start)


def read_signoff(path):
    """Worst hold slack in ps and startpoint of every sign-off endpoint."""
    if not path.is_file():
        fail(f"{path} is missing")
    ends = {}
    rows = 0
    worst = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if ended:
            fail(f"{where}: line after the end row")
        if line == "end":
            ended = True
            continue
        words = line.split("\t")
        if words[0] == "worst" and len(words) >= 2 and words[1] == "min":
            if len(words) != 3:
                fail(f"{where}: cannot read the worst row: {line[:100]}")
            worst = slack_value(words[2], where) * 1000
            continue
        if words[0] != "slack":
            continue
        if len(words) != 7 or words[1] not in ("min", "max") or words[3] not in ("0", "1") or not words[5]:
            fail(f"{where}: cannot read the slack row: {line[:100]}")
        if words[1] != "min":
            continue
        if "hold" not in words[2]:
            fail(f"{where}: min slack row of check '{words[2]}'")
        rows += 1
        keep_worst(ends, normalize(words[5]), slack_value(words[4], where) * 1000, normalize(words[6]))
    if not ended:
        fail(f"{path} has no end row, so it was cut short")
    if not ends:
        fail(f"{path} holds no hold slack row")
    if worst is None:
        fail(f"{path} holds no worst hold row")
    lowest = min(slack for slack, _ in ends.values())
    if abs(lowest - worst) > 1e-3:
        fail(f"{path}: worst hold row {worst:.3f} ps, worst endpoint {lowest:.3f} ps")
    say(f"read {path}: {rows} hold rows, {len(ends)} endpoints")
    return ends


def read_flow(path, corner):
    """Worst hold slack in ps and startpoint of every flow endpoint."""
    if not path.is_file():
        fail(f"{path} was not written")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "endpoint\tstartpoint\trole\tslack_ps":
        fail(f"{path} has no header")
    ends = {}
    count = None
    for number, line in enumerate(lines[1:], 2):
        where = f"{path}:{number}"
        words = line.split("\t")
        if count is not None:
            fail(f"{where}: line after the end row")
        if words[0] == "end" and len(words) == 2 and words[1].isdigit():
            count = int(words[1])
            continue
        if len(words) != 4 or not words[0] or "hold" not in words[2]:
            fail(f"{where}: cannot read the row: {line[:100]}")
        keep_worst(ends, normalize(words[0]), slack_value(words[3], where), normalize(words[1]))
    if count is None:
        fail(f"{path} has no end row, so it was cut short")
    if count != len(lines) - 2:
        fail(f"{path} declares {count} paths and holds {len(lines) - 2}")
    if not ends:
        fail(f"{path} holds no hold path at {corner}")
    return ends


def run_flow_timing(args, work, libraries):
    environment = dict(os.environ, HOLD_WORK=str(work), HOLD_ODB=str(Path(args.odb).resolve()),
                       HOLD_SDC=str((ROOT / args.sdc).resolve()), HOLD_SLOW_LIBS=" ".join(libraries["slow"]),
                       HOLD_FAST_LIBS=" ".join(libraries["fast"]), PLATFORM_DIR=args.platform_dir,
                       RCX_RULES=args.rcx_rules, HOLD_SPEF_SLOW=args.spef_slow or "",
                       HOLD_SPEF_FAST=args.spef_fast or "")
    for corner in ("slow", "fast"):
        (work / f"flow_hold_{corner}.tsv").unlink(missing_ok=True)
    log_path = work / "flow_timing.log"
    command = shlex.split(args.pnr) + ["-no_init", "-threads", str(args.threads), str(TCL)]
    say(f"flow timing started: {' '.join(command)}, log {log_path}")
    started = time.time()
    errors = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("hold_correlation:"):
                print(f"{line.rstrip()} ({time.time() - started:.0f} s)", flush=True)
            if re.match(r"\s*Error", line) or "[ERROR" in line:
                errors.append(line.strip())
        code = process.wait()
        timer.cancel()
    if time.time() - started >= args.timeout:
        fail(f"the flow timing ran past {args.timeout} s, log {log_path}")
    if errors:
        fail(f"the flow timing reported {len(errors)} errors, first: {errors[0][:200]}")
    if code != 0:
        fail(f"the flow timing ended with {code}, log {log_path}")
    say(f"flow timing done in {time.time() - started:.0f} s")


def percentile(values, share):
    """Linear interpolation between the closest ranks of sorted values."""
    position = (len(values) - 1) * share
    low = math.floor(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def spread(pairs):
    """Statistics of (difference, endpoint) pairs."""
    values = sorted(difference for difference, _ in pairs)
    lowest = min(pairs)
    highest = max(pairs)
    return {
        "count": len(values),
        "mean": statistics.fmean(values),
        "deviation": statistics.stdev(values) if len(values) > 1 else 0.0,
        "min": lowest[0], "min_end": lowest[1],
        "max": highest[0], "max_end": highest[1],
        "p0.1": percentile(values, 0.001),
        "p1": percentile(values, 0.01),
    }


def describe(stats):
    return (f"{stats['count']} endpoints, mean {stats['mean']:+.2f} ps, deviation {stats['deviation']:.2f} ps, "
            f"min {stats['min']:+.2f} ps ({stats['min_end']}), max {stats['max']:+.2f} ps ({stats['max_end']}), "
            f"0.1% {stats['p0.1']:+.2f} ps, 1% {stats['p1']:+.2f} ps")


def compare(label, signoff, flow, rows, summary):
    """Match the two sides of one corner and summarize the differences."""
    matched = sorted(set(signoff) & set(flow))
    for side, ends, other in (("sign-off", signoff, flow), ("flow", flow, signoff)):
        missing = sorted(set(ends) - set(other))
        share = len(missing) / len(ends)
        say(f"{label} {side}: {len(ends)} endpoints, {len(missing)} unmatched ({100 * share:.2f}%)"
            + (f", for example {', '.join(missing[:EXAMPLES])}" if missing else ""))
        summary.append(f"{label} {side}: {len(ends)} endpoints, {len(missing)} unmatched"
                       + (f" ({', '.join(missing[:EXAMPLES])})" if missing else ""))
        if share > UNMATCHED_SHARE:
            fail(f"{label}: {len(missing)} of {len(ends)} {side} endpoints are unmatched, over "
                 f"{100 * UNMATCHED_SHARE:.0f}%")
    if not matched:
        fail(f"{label}: no endpoint matched")

    # Subtract the flow slack from the sign-off slack, both in ps
    pairs = []
    close = []
    other_start = 0
    for name in matched:
        signoff_slack, signoff_start = signoff[name]
        flow_slack, flow_start = flow[name]
        difference = signoff_slack - flow_slack
        pairs.append((difference, name))
        if flow_slack < CLOSE_PS:
            close.append((difference, name))
        if signoff_start != flow_start:
            other_start += 1
        rows.append(f"{label}\t{name}\t{flow_slack:.4f}\t{signoff_slack:.4f}\t{difference:.4f}\t{flow_start}\t"
                    f"{signoff_start}")
    everything = spread(pairs)
    lines = [f"{label} worst hold: sign-off {min(s for s, _ in signoff.values()):+.2f} ps, "
             f"flow {min(s for s, _ in flow.values()):+.2f} ps",
             f"{label} all ends, sign-off minus flow: {describe(everything)}"]
    if close:
        near = spread(close)
        lines.append(f"{label} flow slack under {CLOSE_PS:.0f} ps, sign-off minus flow: {describe(near)}")
    else:
        lines.append(f"{label} flow slack under {CLOSE_PS:.0f} ps: no endpoint")
    lines.append(f"{label} worst paths start at another pin at {other_start} endpoints")
    for line in lines:
        say(line)
    summary.extend(lines)

    line = (f"{label}  {everything['count']} endpoints, sign-off minus flow: mean {everything['mean']:+.1f} ps, "
            f"min {everything['min']:+.1f} ps ({everything['min_end']}), 0.1% {everything['p0.1']:+.1f} ps; "
            f"under {CLOSE_PS:.0f} ps: {len(close)} endpoints"
            + (f", min {near['min']:+.1f} ps" if close else ""))
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="final layout database")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--pnr", required=True, help="place-and-route command, taking OpenROAD Tcl")
    parser.add_argument("--spef-slow", help="flow SPEF of the slow corner, extracted in the session if none")
    parser.add_argument("--spef-fast", help="flow SPEF of the fast corner, extracted in the session if none")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--work", default="build/hold_correlation")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()

    # Check the inputs
    if bool(args.spef_slow) != bool(args.spef_fast):
        fail("give both SPEFs or neither")
    reports = {label: Path(args.signoff) / "timing" / "func" / label / "sta.tsv" for label, _ in CORNERS}
    for path in [args.odb, ROOT / args.sdc, *reports.values(), *filter(None, (args.spef_slow, args.spef_fast))]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    for name in ("spef_slow", "spef_fast"):
        if getattr(args, name):
            setattr(args, name, str(Path(getattr(args, name)).resolve()))
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Take the libraries and extraction rules of the flow's platform
    additional = kit_variable("ADDITIONAL_LIBS")
    libraries = {}
    for corner in ("slow", "fast"):
        files = kit_variable(f"{corner.upper()}_LIB_FILES")
        libraries[corner] = files + [library for library in additional if library not in files]
    args.platform_dir = " ".join(kit_variable("PLATFORM_DIR"))
    args.rcx_rules = " ".join(kit_variable("RCX_RULES"))
    if len(additional) != 2:
        fail(f"ADDITIONAL_LIBS names {len(additional)} libraries, not the two SRAM views")
    for path in [*libraries["slow"], *libraries["fast"], args.rcx_rules, Path(args.platform_dir) / "setRC.tcl"]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    say(f"{len(libraries['slow'])} slow and {len(libraries['fast'])} fast libraries, rules {args.rcx_rules}")
    if args.spef_slow:
        say(f"parasitics from {args.spef_slow} and {args.spef_fast}")
    else:
        say("parasitics extracted in the session")

    # Read sign-off before the long run, so that a bad report stops it early
    signoff = {label: read_signoff(path) for label, path in reports.items()}

    run_flow_timing(args, work, libraries)

    # Compare each corner
    rows = ["corner\tendpoint\tflow_ps\tsignoff_ps\tsignoff_minus_flow_ps\tflow_startpoint\tsignoff_startpoint"]
    summary = [f"layout {Path(args.odb).resolve()}", f"sign-off {Path(args.signoff).resolve()}",
               "parasitics " + (f"{args.spef_slow} and {args.spef_fast}" if args.spef_slow else "extracted in the session")]
    lines = []
    for label, corner in CORNERS:
        flow = read_flow(work / f"flow_hold_{corner}.tsv", corner)
        lines.append(compare(label, signoff[label], flow, rows, summary))

    (work / "hold_correlation.tsv").write_text("\n".join(rows) + "\n")
    summary.extend(lines)
    summary.append(f"run time {time.time() - started:.0f} s")
    (work / "hold_correlation.txt").write_text("\n".join(summary) + "\n")
    say(f"wrote {work / 'hold_correlation.tsv'} and {work / 'hold_correlation.txt'}")
    for line in lines:
        say(line)
    print("HOLD CORRELATION DONE", flush=True)


if __name__ == "__main__":
    main()
