#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_timing_port_dropped.py
# Top constraints copy with one load port unconstrained
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

source, target = sys.argv[1:3]

# The bad input: load_signed leaves the load-return group, so it keeps no
# input delay, which the port table must refuse.
text = Path(source).read_text()
group = "{load_valid load_tag load_data load_offset load_size load_signed}"
if text.count(group) != 1:
    sys.exit(f"{source}: the load-return port group was not found once")
Path(target).write_text(text.replace(group, "{load_valid load_tag load_data load_offset load_size}"))
