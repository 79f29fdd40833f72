#!/usr/bin/env python3
"""Drop-in check of two LEF abstracts"""

import argparse
import re
import sys


def fail(message):
    print(f"check_dropin: FAIL: {message}")
    sys.exit(1)


def read_abstract(path):
    # Take the macro's size, and for each pin its direction, use and shapes by layer
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        fail(f"{path} has no MACRO block")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, block = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", block)
        use = re.search(r"USE (\S+) ;", block)
        if not direction or not use:
            fail(f"{path}: pin {name} has no direction or use")
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    fail(f"{path}: pin {name} has a shape before its layer")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1), use.group(1), sorted(shapes))
    if not pins:
        fail(f"{path} has no pins")
    return macro.group(1), (size.group(1), size.group(2)), pins


def main():
    parser = argparse.ArgumentParser(description="Check that a block's abstract is a drop-in for another's.")
    parser.add_argument("reference", help="the abstract that the chip holds")
    parser.add_argument("candidate", help="the abstract that replaces it")
    arguments = parser.parse_args()

    name, size, pins = read_abstract(arguments.reference)
    new_name, new_size, new_pins = read_abstract(arguments.candidate)
    print(f"check_dropin: {arguments.reference}: {name}, {size[0]} x {size[1]} um, {len(pins)} pins")
    print(f"check_dropin: {arguments.candidate}: {new_name}, {new_size[0]} x {new_size[1]} um, {len(new_pins)} pins")

    # Compare the name, the outline and every pin
    failures = []
    if new_name != name:
        failures.append(f"macro {new_name}, not {name}")
    if new_size != size:
        failures.append(f"size {new_size[0]} x {new_size[1]}, not {size[0]} x {size[1]}")
    for pin in sorted(set(pins) | set(new_pins)):
        if pin not in new_pins:
            failures.append(f"pin {pin} is missing")
        elif pin not in pins:
            failures.append(f"pin {pin} is new")
        elif new_pins[pin][:2] != pins[pin][:2]:
            failures.append(f"pin {pin} is {' '.join(new_pins[pin][:2])}, not {' '.join(pins[pin][:2])}")
        elif new_pins[pin][2] != pins[pin][2]:
            failures.append(f"pin {pin} has other shapes or layers ({len(new_pins[pin][2])} against {len(pins[pin][2])})")
    supplies = [pin for pin in pins if pins[pin][1] in ("POWER", "GROUND")]
    print(f"check_dropin: compared the outline, {len(pins) - len(supplies)} signal pins and {len(supplies)} supply pins "
          f"({', '.join(sorted(supplies))}) by direction, use, layer and shape")
    for failure in failures[:20]:
        print(f"check_dropin: FAIL: {failure}")
    if len(failures) > 20:
        print(f"check_dropin: FAIL: and {len(failures) - 20} more")
    print("check_dropin: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
