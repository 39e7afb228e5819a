#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_layout.py
# Hand-off GDS and LEF read back by KLayout
# ----------------------------------------------------------------------------

import argparse
import sys
from collections import Counter
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None

# Sizes are compared to the database's 1 nm grid.
SIZE_TOLERANCE_UM = 0.001


class Failure(Exception):
    pass


def read_facts(path):
    """The database's cell, size, pin counts and blocks, from handoff_views.tcl."""
    facts = {"children": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "child" and len(words) == 5:
            facts["children"][words[1]] = (int(words[2]), float(words[3]), float(words[4]))
        elif words[0] == "cell" and len(words) == 2:
            facts["cell"] = words[1]
        elif words[0] in ("width_um", "height_um") and len(words) == 2:
            facts[words[0]] = float(words[1])
        elif words[0] in ("signals", "supplies") and len(words) == 2:
            facts[words[0]] = int(words[1])
        else:
            raise Failure(f"{path}: unparsed line '{line}'")
    for key in ("cell", "width_um", "height_um", "signals", "supplies"):
        if key not in facts:
            raise Failure(f"{path} has no {key}")
    return facts


def read_layout(path):
    if db is None:
        raise Failure("the klayout module is missing; run with $PYTHON_EXE")
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def compare_size(what, box, width, height):
    if abs(box.width() - width) > SIZE_TOLERANCE_UM or abs(box.height() - height) > SIZE_TOLERANCE_UM:
        raise Failure(f"{what} is {box.width():.3f} x {box.height():.3f} um, the database {width:.3f} x {height:.3f} um")


def labels(layout, cell, layer_names=None):
    """Distinct text strings in the cell itself, on every layer or the named ones."""
    found = set()
    for index in layout.layer_indexes():
        if layer_names is not None and layout.get_info(index).name not in layer_names:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            found.add(shape.text_string)
    return found


def compare_cells(layout, source, name):
    """Each cell under name in source against the cell of that name in layout,
    by merged geometry per layer and by instances. Returns the cell count and
    the shapes that layout holds beyond source (duplicates)."""
    if abs(layout.dbu - source.dbu) > 1e-12:
        raise Failure(f"database units {layout.dbu} and {source.dbu} differ")
    seen = set()
    pending = [name]
    extra = 0
    while pending:
        cell_name = pending.pop()
        if cell_name in seen:
            continue
        seen.add(cell_name)
        mine = layout.cell(cell_name)
        theirs = source.cell(cell_name)
        if mine is None:
            raise Failure(f"{cell_name} is not in the merged layout")
        layers = {}
        for index in source.layer_indexes():
            info = source.get_info(index)
            layers[(info.layer, info.datatype)] = [index, None]
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[1] = index
        for (layer, datatype), (theirs_index, mine_index) in layers.items():
            expected = db.Region(theirs.shapes(theirs_index)) if theirs_index is not None else db.Region()
            found = db.Region(mine.shapes(mine_index)) if mine_index is not None else db.Region()
            if not (expected ^ found).is_empty():
                raise Failure(f"{cell_name} differs on layer {layer}/{datatype} from its own GDS")
            extra += (mine.shapes(mine_index).size() if mine_index is not None else 0) - \
                     (theirs.shapes(theirs_index).size() if theirs_index is not None else 0)
        children = Counter(instance.cell.name for instance in theirs.each_inst())
        if Counter(instance.cell.name for instance in mine.each_inst()) != children:
            raise Failure(f"{cell_name} places other cells than in its own GDS")
        pending.extend(children)
    return len(seen), extra


# ---------------------------------------------------------------- GDS
def check_gds(path, facts, merged, empty):
    layout = read_layout(path)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [facts["cell"]]:
        raise Failure(f"top cells {[cell.name for cell in tops]}, the database's is {facts['cell']}")
    top = tops[0]
    compare_size(f"{top.name} in the GDS", top.dbbox(), facts["width_um"], facts["height_um"])

    pins = labels(layout, top)
    expected = facts["signals"] + facts["supplies"]
    if len(pins) != expected:
        raise Failure(f"{len(pins)} pin labels on {top.name}, the database has {expected} pins")

    blank = []
    for name, (count, width, height) in facts["children"].items():
        child = layout.cell(name)
        if child is None:
            raise Failure(f"{name} is not in the GDS")
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        if placed != count:
            raise Failure(f"{placed} instances of {name}, the database has {count}")
        if child.is_empty():
            if name not in empty:
                raise Failure(f"{name} is an empty cell in the GDS: its layout was not merged")
            blank.append(name)
            continue
        compare_size(name, child.dbbox(), width, height)

    report = f"{top.name} {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um, {len(pins)} pins"
    for name in facts["children"]:
        report += f", {facts['children'][name][0]} x {name}" + (" (an empty cell)" if name in blank else "")
    if merged:
        name = facts_child(facts)
        source = read_layout(merged)
        if [cell.name for cell in source.top_cells()] != [name]:
            raise Failure(f"{merged} is not a layout of {name}")
        cells, extra = compare_cells(layout, source, name)
        report += f", {name} merged ({cells} cells with the geometry of its own GDS"
        report += f", {extra} shapes duplicated)" if extra else ")"
    return report


def facts_child(facts):
    if len(facts["children"]) != 1:
        raise Failure(f"the merge check needs one block in the database, found {len(facts['children'])}")
    return next(iter(facts["children"]))


# ---------------------------------------------------------------- LEF
def check_lef(path, facts):
    layout = read_layout(path)
    cell = layout.cell(facts["cell"])
    if cell is None:
        raise Failure(f"no macro {facts['cell']} in {path}, only {[one.name for one in layout.each_cell()]}")
    outline = [index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"]
    if not outline:
        raise Failure(f"{path} gives {facts['cell']} no SIZE")
    compare_size(f"{facts['cell']} in the LEF", cell.dbbox_per_layer(outline[0]), facts["width_um"], facts["height_um"])
    names = [layout.get_info(index).name for index in layout.layer_indexes()]
    pins = labels(layout, cell, [name for name in names if name.endswith(".LABEL")])
    expected = facts["signals"] + facts["supplies"]
    if len(pins) != expected:
        raise Failure(f"{len(pins)} pins in the LEF, the database has {expected}")
    return f"{cell.name} {facts['width_um']:.2f} x {facts['height_um']:.2f} um, {len(pins)} pins"


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", required=True)
    kind = parser.add_mutually_exclusive_group(required=True)
    kind.add_argument("--gds")
    kind.add_argument("--lef")
    parser.add_argument("--merged", help="the block's own GDS, to compare with its cell in --gds")
    parser.add_argument("--empty", action="append", default=[], help="a block whose GDS cell may be empty")
    arguments = parser.parse_args()
    path = arguments.gds or arguments.lef
    label = f"{'gds' if arguments.gds else 'lef'} {Path(path).name}"
    try:
        facts = read_facts(arguments.facts)
        if arguments.gds:
            report = check_gds(arguments.gds, facts, arguments.merged, arguments.empty)
        else:
            report = check_lef(arguments.lef, facts)
    except (Failure, OSError, RuntimeError) as error:
        print(f"FAIL handoff {label}: {error}")
        return 1
    print(f"PASS handoff {label}: {report}, as in the database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
