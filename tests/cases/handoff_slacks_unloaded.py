#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_slacks_unloaded.py
# Sign-off port slacks copy with a figure at an untimed port
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("port")
parser.add_argument("target")
parser.add_argument("--setup", type=float, required=True)
parser.add_argument("--hold", type=float, required=True)
options = parser.parse_args()

# The bad input: a port that no sign-off path starts or ends at is given
# the slack of its pin, as an unloaded input still has one. The model has
# no path there, so the check must fail rather than count the figure.
lines = Path(options.source).read_text().splitlines()
found = False
for number, line in enumerate(lines):
    fields = line.split()
    if line.startswith("#") or len(fields) != 4 or fields[0] != options.port:
        continue
    if fields[2:] != ["-", "-"]:
        sys.exit(f"{options.port} is timed in {options.source}")
    lines[number] = f"{fields[0]:<28} {fields[1]:<6} {options.setup:.3f} {options.hold:.3f}"
    found = True
if not found:
    sys.exit(f"no port {options.port} in {options.source}")
Path(options.target).write_text("\n".join(lines) + "\n")
print(f"{options.target}: {options.port} given {options.setup:g} ps setup and {options.hold:g} ps hold")
