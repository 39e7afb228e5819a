#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_gds_unmerged.py
# Top GDS copy with one block cell emptied
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

source, block, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(block)
if cell is None:
    sys.exit(f"{source} holds no cell {block}")

# The bad input: the block keeps its name and placements but holds nothing,
# as when the flow streams the top without the block's layout. Cells used
# by the block alone go with it.
cell.prune_subcells()
cell.clear()
layout.write(target)
