#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_slacks_margin.py
# Sign-off port slacks copy with a thinner margin
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("kind", choices=("setup", "hold"))
parser.add_argument("target")
parser.add_argument("--margin", type=float, required=True)
options = parser.parse_args()

# The bad input: the port worst at sign-off for the kind is given the
# margin as its slack, as a layout closer to failing would, and every other
# figure is kept. A tolerance at or above that margin must fail the check.
lines = Path(options.source).read_text().splitlines()
column = 2 if options.kind == "setup" else 3
worst = None
for number, line in enumerate(lines):
    fields = line.split()
    if line.startswith("#") or len(fields) != 4 or fields[column] == "-":
        continue
    if worst is None or float(fields[column]) < float(lines[worst].split()[column]):
        worst = number
if worst is None:
    sys.exit(f"{options.source} holds no {options.kind} slack")
fields = lines[worst].split()
fields[column] = f"{options.margin:.3f}"
lines[worst] = f"{fields[0]:<28} {fields[1]:<6} {fields[2]} {fields[3]}"
Path(options.target).write_text("\n".join(lines) + "\n")
print(f"{options.target}: {options.kind} slack of {fields[0]} set to {options.margin:g} ps")
