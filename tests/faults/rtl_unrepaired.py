#!/usr/bin/env python3
# RTL repairs of release 1.5 taken back out of the patched copy

import subprocess
import sys
from pathlib import Path

from built import write_over

# Read the repair patch and the copy that it was applied to
patch = Path(sys.argv[1] if len(sys.argv) > 1 else "eco/eco3_rtl.patch")
tree = Path(sys.argv[2] if len(sys.argv) > 2 else "build/eco3/src")
if not patch.exists() or not (tree / "rtl").is_dir():
    sys.exit(f"fault: {patch} or {tree}/rtl is missing")

# Reverse it into a scratch folder, then write each file over its copy, so no hard link is followed
files = sorted({line.split()[1][2:] for line in patch.read_text().splitlines() if line.startswith("+++ ")})
scratch = tree.parent / "unrepaired"
subprocess.run(["rm", "-rf", str(scratch)], check=True)
scratch.mkdir()
for name in files:
    (scratch / name).parent.mkdir(parents=True, exist_ok=True)
    (scratch / name).write_text((tree / name).read_text())
result = subprocess.run(["patch", "-R", "-p1", "-s", "-F", "0", "--no-backup-if-mismatch", "-d", str(scratch)],
                        stdin=patch.open(), capture_output=True, text=True)
if result.returncode != 0:
    sys.exit(f"fault: {patch} does not reverse on {tree}: {result.stdout}{result.stderr}")
print(f"fault: reversed {patch} on {len(files)} files", flush=True)
for name in files:
    write_over(tree / name, (scratch / name).read_text())
