#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_model_no_insertion.py
# Liberty model copy without its clock tree paths
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]

# The bad input: every min and max clock_tree_path timing group is left
# out, as the cluster's view script does for an ideal clock.
kept = []
group = []
depth = 0
removed = 0
for line in Path(source).read_text().splitlines():
    if depth == 0 and re.match(r"^\s*timing\(\)\s*\{\s*$", line):
        group = [line]
        depth = 1
        continue
    if depth:
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", "\n".join(group)):
                removed += 1
            else:
                kept += group
        continue
    kept.append(line)
if not removed:
    sys.exit(f"{source} holds no clock tree path")
Path(target).write_text("\n".join(kept) + "\n")
