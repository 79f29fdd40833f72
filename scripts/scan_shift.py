#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan"))
import netsim  # noqa: E402

RESULTS = Path("build/flow/results/asap7/occlusion_blender/base")
TESTBENCH = Path(__file__).resolve().parent / "scan" / "scan_shift_tb.sv"


class TraceError(Exception):
    pass


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit():
            netsim.fail(f"{path}:{number}: expected a chain number and a flop name, found {line!r}")
        chains.setdefault(int(words[0]), []).append(words[1].replace("\\", ""))
    return chains


def hop_rule(master, pin, cells):
    # Give the input to follow back from an output pin, whether the hop inverts, and whether it is a flop
    cell = cells.get(master)
    if cell is None:
        raise TraceError(f"scan path leaves through {master}, which has no Liberty function")
    function = cell["functions"].get(pin, "").strip()
    flop = cell["ff"]
    if flop:
        if function not in (flop["state"], flop["inverse"]):
            raise TraceError(f"{master}/{pin} is not the output of its flop ({function!r})")

        # Take the shift polarity from the next state with the scan enable high
        inverts = set()
        for data in (0, 1):
            for scan_input in (0, 1):
                state = netsim.evaluate(flop["next_state"], {"D": data, "SE": 1, "SI": scan_input})
                if state not in (scan_input, 1 - scan_input):
                    raise TraceError(f"{master} does not load SI in shift mode")
                inverts.add(state != scan_input)
        if len(inverts) != 1:
            raise TraceError(f"{master} shifts SI with a polarity that depends on D")
        return "SI", inverts.pop() != (function == flop["inverse"]), True

    # Follow a single-input cell and take its polarity from its function
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    if len(names) != 1:
        raise TraceError(f"scan path passes through {master}/{pin} ({function or 'no function'})")
    low = netsim.evaluate(function, {names[0]: 0})
    high = netsim.evaluate(function, {names[0]: 1})
    if low == high:
        raise TraceError(f"scan path passes through {master}/{pin}, which is constant")
    return names[0], low == 1, False


def trace_chain(chain, instances, drivers, inputs, cells):
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    parity = 0
    seen = set()
    while net not in inputs:
        if net in seen:
            raise TraceError(f"scan path of chain {chain} loops at net {net}")
        seen.add(net)
        if net not in drivers:
            raise TraceError(f"net {net} on chain {chain} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        follow, inverts, is_flop = hop_rule(master, pin, cells)
        parity ^= inverts
        if is_flop:
            flops.append(name)
        elif inverts:
            inverters += 1
        if follow not in pins or not pins[follow]:
            raise TraceError(f"{name}/{follow} on chain {chain} is unconnected")
        net = pins[follow]
    flops.reverse()
    return flops, inverters, parity, net


def measured_lag(bits_in, bits_out, cycles):
    for lag in range(1, cycles - 128):
        for parity in (0, 1):
            if all(bits_out[cycle] == bits_in[cycle - lag] ^ parity for cycle in range(lag, cycles)):
                return lag, parity
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the routed netlist.")
    parser.add_argument("--netlist", default=RESULTS / "6_final.v", type=Path)
    parser.add_argument("--chains", default=RESULTS / "scan_chains.txt", type=Path)
    parser.add_argument("--build", default=Path("build/checks/scan"), type=Path)
    parser.add_argument("--chain-count", default=16, type=int)
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("--simulator", default="", help="command with {files}, {top} and {build}, plusargs follow")
    arguments = parser.parse_args()
    start = time.time()
    failures = []

    # Read the chain order that the layout recorded
    for path in (arguments.netlist, arguments.chains):
        if not path.exists():
            netsim.fail(f"{path} is missing")
    chains = read_chains(arguments.chains)
    print(f"scan: {len(chains)} chains, {sum(map(len, chains.values()))} flops in {arguments.chains}", flush=True)
    if sorted(chains) != list(range(arguments.chain_count)):
        failures.append(f"chains {sorted(chains)} in {arguments.chains}, expected 0 to {arguments.chain_count - 1}")

    # Make the cell models and read the netlist
    cells_file, libraries = netsim.write_cell_models(arguments.build)
    models = [cells_file, *netsim.hand_models()]
    outputs = netsim.module_outputs(models)
    print(f"scan: reading {arguments.netlist}", flush=True)
    inputs, instances = netsim.parse_netlist(arguments.netlist)
    masters = {master for master, _ in instances.values()}
    netsim.check_models(masters, outputs)
    cells = netsim.liberty_cells(libraries, masters)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in outputs[master]:
            net = pins.get(pin)
            if not net or net.startswith("{"):
                continue
            if net in drivers:
                netsim.fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
            drivers[net] = (name, pin)
    print(f"scan: {len(instances)} instances, {len(drivers)} driven nets", flush=True)

    # Trace each chain in the netlist and hold it to the recorded order
    expected = {}
    for chain in range(arguments.chain_count):
        recorded = chains.get(chain, [])
        try:
            flops, inverters, parity, source = trace_chain(chain, instances, drivers, inputs, cells)
        except (TraceError, ValueError) as error:
            failures.append(f"chain {chain}: {error}")
            print(f"scan: chain {chain} trace failed: {error}", flush=True)
            expected[chain] = (len(recorded), None, None)
            continue
        if source != f"scan_in[{chain}]":
            failures.append(f"chain {chain} starts at {source}")
        if flops != recorded:
            first = next((index for index, pair in enumerate(zip(flops, recorded)) if pair[0] != pair[1]),
                         min(len(flops), len(recorded)))
            failures.append(f"chain {chain}: netlist order leaves the recorded order at flop {first} "
                            f"({len(flops)} flops in the netlist, {len(recorded)} recorded)")
        expected[chain] = (len(recorded), inverters, parity)
        print(f"scan: chain {chain} traced, {len(flops)} flops and {inverters} inverters from {source}", flush=True)

    # Write a pseudo-random pattern that outlasts the longest chain twice
    longest = max([length for length, _, _ in expected.values()] + [1])
    cycles = 2 * longest + 256
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(16) for _ in range(cycles)]
    pattern_file = arguments.build / "pattern.hex"
    pattern_file.write_text("".join(f"{word:04x}\n" for word in pattern))

    # Run the shift simulation
    print(f"scan: shifting {cycles} cycles with both clocks running", flush=True)
    log = arguments.build / "shift.log"
    code, text, seconds = netsim.simulate(arguments.simulator, arguments.build / "sim", "scan_shift_tb",
                                          [*models, arguments.netlist, TESTBENCH],
                                          [f"+pattern={pattern_file.resolve()}", f"+cycles={cycles}"], log)
    samples = {}
    for line in text.splitlines():
        if line.startswith("SCAN PROGRESS"):
            print(f"scan: {line[14:]}", flush=True)
        elif line.startswith("SHIFT "):
            _, cycle, word = line.split()
            if len(word) != 16:
                netsim.fail(f"unreadable sample in {log}: {line}")
            samples[int(cycle)] = word
    if code != 0 or "SCAN DONE" not in text or len(samples) != cycles - 1:
        netsim.fail(f"the shift simulation stopped after {len(samples)} of {cycles - 1} samples, see {log}")
    print(f"scan: simulation took {seconds:.0f} s", flush=True)

    # Check each output against its input, delayed by the chain length
    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'parity':>6} {'measured':>8}  result")
    passed = 0
    for chain in range(arguments.chain_count):
        length, inverters, parity = expected[chain]
        bits_in = [(word >> chain) & 1 for word in pattern]
        # Keep unknown and floating values apart, so that they never match
        bits_out = [None] + [{"0": 0, "1": 1}.get(samples[cycle][15 - chain]) for cycle in range(1, cycles)]
        lag, lag_parity = measured_lag(bits_in, bits_out, cycles)
        good = (parity is not None and length > 0 and lag == length and lag_parity == parity)
        measured = "none" if lag is None else f"{lag}/{'odd' if lag_parity else 'even'}"
        parity_text = "?" if parity is None else ("odd" if parity else "even")
        inverter_text = "?" if inverters is None else str(inverters)
        print(f"{chain:>5} {length:>6} {inverter_text:>9} {parity_text:>6} {measured:>8}  {'PASS' if good else 'FAIL'}")
        if good:
            passed += 1
        else:
            failures.append(f"chain {chain}: expected {length} cycles with {parity_text} parity, measured {measured}")

    # Report the outcome
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"scan: {passed} of {arguments.chain_count} chains shift correctly, {time.time() - start:.0f} s")
    print("SCAN PASS" if not failures else "SCAN FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
