#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_model_clock_output.py
# Liberty model copy with one bus's clock-to-output delays raised
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("bus")
parser.add_argument("target")
parser.add_argument("--shift", type=float, required=True)
options = parser.parse_args()

# The bad input: every cell_rise and cell_fall value of the bus's clock-to-
# output arcs is raised by the shift. In an early model this is the latest
# path left in place, and the hold slack at those outputs reads high.
pin_name = re.compile(rf'^\s*pin\("?{re.escape(options.bus)}(\[\d+\])?"?\)\s*\{{')
kept = []
group = []
depth = 0
inside = False
raised = 0
for line in Path(options.source).read_text().splitlines():
    if re.match(r"^\s*pin\(", line):
        inside = bool(pin_name.match(line))
    if inside and depth == 0 and re.match(r"^\s*timing\(\)\s*\{\s*$", line):
        group = [line]
        depth = 1
        continue
    if depth:
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth:
            continue
        if not re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", "\n".join(group)):
            kept += group
            continue
        table = ""
        for row in group:
            found = re.match(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(", row)
            if found:
                table = found.group(1)
            values = re.match(r'^(\s*values\(")([^"]*)("\);.*)$', row)
            if values and table in ("cell_rise", "cell_fall"):
                numbers = ",".join(f"{float(value) + options.shift:.5f}" for value in values.group(2).split(","))
                row = f"{values.group(1)}{numbers}{values.group(3)}"
                raised += 1
            kept.append(row)
        continue
    kept.append(line)
if not raised:
    sys.exit(f"{options.source} holds no clock-to-output table on {options.bus}")
Path(options.target).write_text("\n".join(kept) + "\n")
print(f"{options.target}: {raised} clock-to-output tables of {options.bus} raised by {options.shift:g} ps")
