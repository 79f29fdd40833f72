#!/usr/bin/env python3
"""Copy a test case folder with one byte of one expected output beat changed."""

import argparse
import shutil
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--beat", type=int, default=0, help="output beat to change")
    parser.add_argument("--byte", type=int, default=0, help="byte of out_tdata to change, 0 to 5")
    args = parser.parse_args()

    # Copy the case and read its expected output
    if args.copy.exists():
        shutil.rmtree(args.copy)
    shutil.copytree(args.source, args.copy)
    out_file = args.copy / "out.hex"
    lines = out_file.read_text().split("\n")
    if args.beat >= len(lines) or not lines[args.beat].strip():
        raise SystemExit(f"case_byte: {out_file} has no beat {args.beat}")

    # Invert the lowest bit of the chosen byte
    word = int(lines[args.beat], 16)
    changed = word ^ (1 << (8 * args.byte))
    lines[args.beat] = f"{changed:0{len(lines[args.beat].strip())}x}"
    out_file.write_text("\n".join(lines))
    print(f"case_byte: {out_file} beat {args.beat} byte {args.byte} changed, {word:013x} to {changed:013x}")


if __name__ == "__main__":
    main()
