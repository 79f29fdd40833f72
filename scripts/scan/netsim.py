# Netlist simulation helpers

import gzip
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

LIBERTY_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
FAMILIES = ("SEQ", "AO", "OA", "INVBUF", "SIMPLE")
FLAVOURS = {"L": "LVT", "SL": "SLVT"}
REPOSITORY = Path(__file__).resolve().parents[2]
HAND_MODELS = REPOSITORY / "tb" / "models"


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def unpack_liberty(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour, vt in FLAVOURS.items():
        for family in FAMILIES:
            matches = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*"))
            if not matches:
                fail(f"no {family} {vt} TT Liberty in {LIBERTY_DIR}")
            source = matches[-1]
            plain = folder / f"{family}_{flavour}.lib"
            if not plain.exists() or plain.stat().st_mtime < source.stat().st_mtime:
                opener = gzip.open if source.suffix == ".gz" else open
                with opener(source, "rb") as packed, open(plain, "wb") as unpacked:
                    unpacked.write(packed.read())
            files.append(plain)
    return files


def write_cell_models(folder):
    folder = Path(folder)
    libraries = unpack_liberty(folder / "liberty")
    output = folder / "cells.v"

    # Read without -lib so that Yosys builds each cell's logic. The clock gates are described by a state
    # table, which Yosys skips, so their hand-written model comes from tb/models.
    commands = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    commands.append(f"write_verilog -noattr {output}")
    print(f"cell models: writing {output} from {len(libraries)} Liberty files", flush=True)
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0 or not output.exists():
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        fail("Yosys could not write the cell models")

    # Give the models the testbench's time unit, which Yosys leaves out
    output.write_text("`timescale 1ns/1ps\n" + output.read_text())
    return output, libraries


def hand_models():
    models = sorted(HAND_MODELS.glob("*.v"))
    if not models:
        fail(f"no hand-written cell models in {HAND_MODELS}")
    return models


def module_outputs(files):
    outputs = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            names = re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
            outputs[match.group(1)] = set(names)
    return outputs


def check_models(masters, outputs):
    missing = sorted(set(masters) - set(outputs))
    if missing:
        fail(f"no simulation model for {len(missing)} cells: {', '.join(missing[:8])}")


def simulate(template, build, top, files, plusargs, log, timeout=600):
    # Fill the command's {files}, {top} and {build}, and add the plusargs at its end
    if not template:
        fail("no simulator command given")
    build = Path(build)
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    command = template.format(files=file_list, top=top, build=build.resolve())
    command += "".join(f" {shlex.quote(argument)}" for argument in plusargs)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation of {top} exceeded {timeout} s, see {log}")
    return result.returncode, Path(log).read_text(), time.time() - start


def parse_netlist(path):
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist has one")
    inputs = set()
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "output", "//")):
            continue
        if statement.startswith("input"):
            match = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)", statement)
            if match.group(1) is None:
                inputs.add(match.group(3))
            else:
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                inputs.update(f"{match.group(3)}[{bit}]" for bit in range(low, high + 1))
            continue
        if statement.startswith("assign"):
            fail(f"{path} holds an assign statement, which the scan trace does not follow: {statement[:80]}")
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"cannot read this netlist statement: {statement[:120]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    return inputs, instances


def liberty_cells(libraries, masters):
    masters = set(masters)
    cells = {}
    for path in libraries:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1) if match.group(1) in masters else None
                pin = None
                if cell:
                    cells[cell] = {"functions": {}, "ff": None}
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = None
                cells[cell]["ff"] = {"state": match.group(1), "inverse": match.group(2)}
                continue
            match = re.match(r"\s*(function|next_state)\s*:\s*\"([^\"]*)\"", line)
            if match and match.group(1) == "function" and pin:
                cells[cell]["functions"][pin] = match.group(2)
            elif match and match.group(1) == "next_state" and cells[cell]["ff"]:
                cells[cell]["ff"]["next_state"] = match.group(2)
    return cells


def evaluate(function, values):
    # Take Liberty's !, * and + for Python's not, and, or, which bind in the same order
    if re.search(r"[\^']", function):
        raise ValueError(f"unsupported operator in {function!r}")
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    if names - set(values):
        raise ValueError(f"{function!r} depends on {', '.join(sorted(names - set(values)))}")
    return int(bool(eval(expression, {}, dict(values))))
