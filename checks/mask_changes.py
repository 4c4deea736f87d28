#!/usr/bin/env python3
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# The comparison reports single shapes and instances only in its verbose mode.
DIFF_FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
              | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextOrientation | db.LayoutDiff.NoTextDetails
              | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers)
SHAPE_KINDS = ("box", "polygon", "path", "text")
EXAMPLES = 5


class MaskError(Exception):
    pass


# LAYER NAMES
# The kit's layer properties name every layer and datatype of its cells (19/0 is "M1 drawing"). The
# technology file's DEF map adds the few that the DEF reader makes, such as the die area.
def read_layer_names(paths):
    names = {}
    for path in paths:
        if path.endswith(".lyp"):
            found = names_from_properties(path)
        elif path.endswith(".lyt"):
            found = names_from_technology(path)
        else:
            raise MaskError(f"{path} is neither a layer properties (.lyp) nor a technology (.lyt) file")
        if not found:
            raise MaskError(f"{path} names no layer")
        for key, name in found.items():
            names.setdefault(key, name)
    return names


def names_from_properties(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"can't read {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if source and name:
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(name.split())
    return names


def names_from_technology(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise MaskError(f"can't read {path}: {error}")
    return {(int(layer), int(datatype)): name.strip()
            for name, layer, datatype in re.findall(r"'([^':;]+) : (\d+)/(\d+)'", text)}


def layer_word(name):
    return re.split(r"[ .]", name, maxsplit=1)[0]


# LAYOUTS
def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"can't read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f"{path} has {len(tops)} top cells, not one")
    return layout


# A cell's shapes on a layer, its instances' shapes included, and the times that a cell is placed
# under the top.
class Counts:
    def __init__(self, layout):
        self.layout = layout
        self.shapes = {}
        self.placements = {layout.top_cell().cell_index(): 1}

    def flat_shapes(self, cell_index, layer_index):
        key = (cell_index, layer_index)
        if key not in self.shapes:
            cell = self.layout.cell(cell_index)
            total = cell.shapes(layer_index).size()
            for instance in cell.each_inst():
                total += instance.size() * self.flat_shapes(instance.cell_index, layer_index)
            self.shapes[key] = total
        return self.shapes[key]

    def placed(self, cell_index):
        if cell_index not in self.placements:
            total = 0
            for parent in self.layout.cell(cell_index).each_parent_inst():
                total += parent.child_inst().size() * self.placed(parent.parent_cell_index())
            self.placements[cell_index] = total
        return self.placements[cell_index]


# COMPARISON
# The top cell's own shapes are compared layer by layer, its instances as a list of cell and
# placement, and every other cell by name. An instance that only one file has counts every shape
# that it brings, and a cell that differs counts its difference once for each placement.
def compare(old, new):
    layer_keys = {}
    for layout in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layer_keys[(info.layer, info.datatype)] = True
    only = {side: Counter() for side in ("old", "new")}
    instances = {side: [] for side in ("old", "new")}
    cells = {"differ": set(), "old": [], "new": []}
    counts = {"old": Counts(old), "new": Counts(new)}
    top_name = old.top_cell().name
    state = {}

    def begin_cell(cell_old, cell_new):
        state["cell"] = (cell_old or cell_new).name
        state["indexes"] = (cell_old.cell_index() if cell_old else None, cell_new.cell_index() if cell_new else None)

    def begin_layer(info, index_old, index_new):
        state["layer"] = (info.layer, info.datatype)

    def shape(side):
        def record(*_):
            if state["cell"] == top_name:
                only[side][state["layer"]] += 1
            else:
                cells["differ"].add(state["cell"])
                index = state["indexes"][0 if side == "old" else 1]
                only[side][state["layer"]] += counts[side].placed(index)
        return record

    def instance(side):
        def record(array, _):
            if state["cell"] != top_name:
                cells["differ"].add(state["cell"])
                return
            instances[side].append(array.dup())
        return record

    def dbu(old_dbu, new_dbu):
        state["dbu"] = (old_dbu, new_dbu)

    diff = db.LayoutDiff()
    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    for kind in SHAPE_KINDS:
        event = getattr(diff, f"on_{kind}_in_a_only")
        event += shape("old")
        event = getattr(diff, f"on_{kind}_in_b_only")
        event += shape("new")
    diff.on_instance_in_a_only += instance("old")
    diff.on_instance_in_b_only += instance("new")
    diff.on_cell_in_a_only += lambda cell: cells["old"].append(cell.name)
    diff.on_cell_in_b_only += lambda cell: cells["new"].append(cell.name)
    diff.on_dbu_differs += dbu
    diff.compare(old, new, DIFF_FLAGS)
    if "dbu" in state:
        raise MaskError("the database units differ, {} against {} um".format(*state["dbu"]))

    # Shapes that the odd instances bring, on every layer of either file.
    for side, layout in (("old", old), ("new", new)):
        for array in instances[side]:
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                count = counts[side].flat_shapes(array.cell_index, index)
                if count:
                    only[side][(info.layer, info.datatype)] += array.size() * count
    return sorted(layer_keys), only, instances, cells


def instance_lines(side, arrays, layout):
    by_cell = Counter(layout.cell(array.cell_index).name for array in arrays)
    lines = [f"instances only in the {side} file: " + ", ".join(f"{name} {count}" for name, count in
                                                                 sorted(by_cell.items()))]
    for array in arrays[:EXAMPLES]:
        place = array.cplx_trans.disp
        lines.append(f"  {layout.cell(array.cell_index).name} at ({place.x * layout.dbu:.3f}, "
                     f"{place.y * layout.dbu:.3f}) um")
    return lines


def run(args):
    started = time.time()
    names = read_layer_names(args.layer_names)
    words = {layer_word(name) for name in names.values()}
    faults = [f"held layer {name} is no layer of {', '.join(args.layer_names)}" for name in args.held
              if name not in words]
    old = read_gds(args.old)
    new = read_gds(args.new)
    if old.top_cell().name != new.top_cell().name:
        raise MaskError(f"the top cells differ, {old.top_cell().name} against {new.top_cell().name}")
    layers, only, instances, cells = compare(old, new)
    unnamed = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in names]
    if unnamed:
        raise MaskError(f"layers {', '.join(unnamed)} have no name in {', '.join(args.layer_names)}")

    lines = [f"Mask changes from {args.old} to {args.new}", "",
             "Shapes of the top cell, of the instances that only one file has and of the cells that differ,",
             "counted once for each placement, by GDS layer.", "",
             f"{'layer':<9} {'name':<18} {'only old':>9} {'only new':>9}  {'changed':<8} held"]
    changed = []
    for key in layers:
        name = names[key]
        held = layer_word(name) in args.held
        moved = only["old"][key] or only["new"][key]
        if moved:
            changed.append(name)
        if moved and held:
            faults.append(f"held layer {layer_word(name)} changed: {name} ({key[0]}/{key[1]}) has "
                          f"{only['old'][key]} shapes only in the old file and {only['new'][key]} only in the new")
        lines.append(f"{f'{key[0]}/{key[1]}':<9} {name:<18} {only['old'][key]:>9} {only['new'][key]:>9}  "
                     f"{'yes' if moved else 'no':<8} {'yes' if held else 'no'}")

    top = old.top_cell().name
    lines += ["", f"instances of {top}: {old.top_cell().child_instances()} in the old file, "
              f"{new.top_cell().child_instances()} in the new, {len(instances['old'])} only in the old, "
              f"{len(instances['new'])} only in the new"]
    for side, layout in (("old", old), ("new", new)):
        if instances[side]:
            lines += instance_lines(side, instances[side], layout)
    shared = len({cell.name for cell in old.each_cell()} & {cell.name for cell in new.each_cell()}) - 1
    differ = sorted(cells["differ"])
    lines.append(f"cells other than {top}: {shared} in both files, "
                 + (f"{len(differ)} of them with other contents ({', '.join(differ[:EXAMPLES])})" if differ
                    else "none of them with other contents")
                 + f", {len(cells['old'])} only in the old file, {len(cells['new'])} only in the new")
    for side in ("old", "new"):
        if cells[side]:
            lines.append(f"  only in the {side} file: {', '.join(sorted(cells[side])[:EXAMPLES])}")
    lines.append(f"compared in {time.time() - started:.0f} s")

    lines += [f"FAIL {fault}" for fault in faults]
    if not faults:
        lines.append(f"PASS held layers {', '.join(args.held)} unchanged; changed layers: "
                     + (", ".join(changed) if changed else "none"))
    return lines, faults


# DAMAGED COPY
# For the check's own test: the copy gets one box on the given layer, in the middle of the top cell.
def add_shape(source, output, layer):
    match = re.fullmatch(r"(\d+)/(\d+)", layer)
    if not match:
        raise MaskError(f"layer {layer} is not given as layer/datatype")
    layout = read_gds(source)
    top = layout.top_cell()
    centre = top.bbox().center()
    box = db.Box(centre.x, centre.y, centre.x + round(1.0 / layout.dbu), centre.y + round(0.1 / layout.dbu))
    top.shapes(layout.layer(int(match.group(1)), int(match.group(2)))).insert(box)
    layout.write(output)
    print(f"{output}: {source} with a box on {layer} at {box}")


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files layer by layer.")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--old", required=True)
    check.add_argument("--new", required=True)
    check.add_argument("--held", nargs="+", default=[], help="layers that must not change, such as M6 or V4")
    check.add_argument("--layer-names", nargs="+", required=True, help="the kit's .lyp and .lyt files")
    check.add_argument("--report", required=True)
    damage = commands.add_parser("add-shape")
    damage.add_argument("--layer", required=True, help="layer/datatype, such as 60/0")
    damage.add_argument("source")
    damage.add_argument("output")
    args = parser.parse_args()
    try:
        if args.command == "add-shape":
            add_shape(args.source, args.output, args.layer)
            return 0
        lines, faults = run(args)
    except MaskError as error:
        lines, faults = [f"FAIL {error}"], [error]
    text = "\n".join(lines) + "\n"
    if args.command == "compare":
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
