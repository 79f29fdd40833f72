# Built files for planted faults

import os
import re
import subprocess
import sys
from pathlib import Path


def checked_file(target, pattern):
    # Take the path from the check's own command line, so that a damage follows the Makefile's results folder
    result = subprocess.run(["make", "-n", "--no-print-directory", target], capture_output=True, text=True)
    found = re.search(pattern, result.stdout)
    if result.returncode != 0 or not found:
        sys.exit(f"fault: no match for {pattern!r} in the command of make {target}")
    return Path(found.group(1))


def chosen_file(arguments, target, pattern):
    path = Path(arguments[1]) if len(arguments) > 1 else checked_file(target, pattern)
    if not path.exists():
        sys.exit(f"fault: {path} is missing")
    print(f"fault: damaging {path}", flush=True)
    return path


def write_over(path, text):
    # Write a new file and move it over the old one. An edit in place would reach through a hard link
    # into the build that the copy was taken from.
    path = Path(path)
    fresh = path.with_name(path.name + ".fault")
    fresh.write_text(text)
    os.replace(fresh, path)
    print(f"fault: wrote {path}", flush=True)
