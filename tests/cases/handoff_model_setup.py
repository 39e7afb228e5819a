#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_model_setup.py
# Liberty model copy with one bus's setup values spoilt
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("bus")
parser.add_argument("target")
spoil = parser.add_mutually_exclusive_group(required=True)
spoil.add_argument("--shift", type=float)
spoil.add_argument("--drop", action="store_true")
options = parser.parse_args()

# The bad input: each setup value of the bus's pins is raised by the shift,
# so the model reads those ports that much too slow, or each of their setup
# groups is left out, so the model holds no path from them.
pin_name = re.compile(rf'^\s*pin\("?{re.escape(options.bus)}(\[\d+\])?"?\)\s*\{{')
kept = []
group = []
depth = 0
inside = False
spoilt = 0
for line in Path(options.source).read_text().splitlines():
    if re.match(r'^\s*pin\(', line):
        inside = bool(pin_name.match(line))
    if inside and depth == 0 and re.match(r"^\s*timing\(\)\s*\{\s*$", line):
        group = [line]
        depth = 1
        continue
    if depth:
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            if not re.search(r"timing_type\s*:\s*setup_(rising|falling)\s*;", "\n".join(group)):
                kept += group
                continue
            spoilt += 1
            if options.drop:
                continue
            for row in group:
                found = re.match(r'^(\s*values\(")([-\d.]+)("\);.*)$', row)
                kept.append(f"{found.group(1)}{float(found.group(2)) + options.shift:.5f}{found.group(3)}" if found else row)
        continue
    kept.append(line)
if not spoilt:
    sys.exit(f"{options.source} holds no setup group on {options.bus}")
Path(options.target).write_text("\n".join(kept) + "\n")
print(f"{options.target}: {spoilt} setup groups of {options.bus} {'left out' if options.drop else f'raised by {options.shift:g} ps'}")
