#!/usr/bin/env python3
"""Compare two GDS files layer by layer and list the masks that differ."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(table):
    """Names of the kit's layers by (layer, datatype), from its KLayout layer table."""
    names = {}
    for properties in ElementTree.parse(table).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    return names


def subtree_layers(layout):
    """For each cell, the layers that it or any cell below it draws on."""
    layers = {}
    for cell in layout.each_cell_bottom_up():
        found = set()
        for index in layout.layer_indexes():
            if not layout.cell(cell).shapes(index).is_empty():
                found.add(index)
        for child in layout.cell(cell).each_child_cell():
            found |= layers[child]
        layers[cell] = found
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS before the change")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--layer-table", required=True, help="the kit's .lyp file")
    parser.add_argument("--allow", default="", help="mask names that may change, parted by spaces")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    names = layer_names(arguments.layer_table)
    start = db.Layout()
    start.read(arguments.start)
    changed = db.Layout()
    changed.read(arguments.changed)
    if start.top_cell().name != changed.top_cell().name:
        print(f"top cells differ: {start.top_cell().name} and {changed.top_cell().name}")
        return 1

    # Cells are matched by name. A shape that only one side has counts against its layer; an
    # instance that only one side has counts against every layer of its cell's subtree.
    differences = {}
    current = {"layer": None}
    layers = {"a": subtree_layers(start), "b": subtree_layers(changed)}

    def count(key, number=1):
        differences[key] = differences.get(key, 0) + number

    def shape_difference(shape, property_id):
        count((current["layer"].layer, current["layer"].datatype))

    def instance_difference(side, layout):
        def record(instance, property_id):
            for index in layers[side][instance.cell_index]:
                info = layout.get_info(index)
                count((info.layer, info.datatype))
        return record

    diff = db.LayoutDiff()
    diff.on_begin_layer = lambda info, index_a, index_b: current.update(layer=info)
    for event in ("polygon", "path", "box", "edge", "text"):
        for side in ("a", "b"):
            setattr(diff, f"on_{event}_in_{side}_only", shape_difference)
    diff.on_layer_in_a_only = lambda info: count((info.layer, info.datatype))
    diff.on_layer_in_b_only = lambda info: count((info.layer, info.datatype))
    diff.on_instance_in_a_only = instance_difference("a", start)
    diff.on_instance_in_b_only = instance_difference("b", changed)
    # Verbose is needed for the events of single shapes and instances; nothing is printed.
    diff.compare(start, changed, db.LayoutDiff.Verbose)

    # A mask is the merged geometry of its layer, so shapes that differ only in how they are
    # cut up change nothing. Each layer with a difference is checked by XOR of the two
    # merged layers, in deep mode across the hierarchy. Texts are no part of a mask.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    masks = {}
    for key in sorted(differences):
        regions = []
        for layout in (start, changed):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        masks[key] = (xor.count(), xor.area() * start.dbu * start.dbu)

    allowed = set(arguments.allow.split())
    outside = []
    changed_masks = 0
    print(f"{'mask':24s} {'layer':>9s} {'shapes':>8s} {'xor polygons':>13s} {'xor um2':>10s}")
    for key in sorted(differences):
        name = names.get(key, "unnamed")
        polygons, area = masks[key]
        mark = ""
        if polygons == 0:
            mark = "  same mask"
        elif name not in allowed:
            mark = "  not allowed"
            outside.append(name)
        if polygons > 0:
            changed_masks += 1
        print(f"{name:24s} {key[0]:>5d}/{key[1]:<3d} {differences[key]:8d} {polygons:13d} {area:10.3f}{mark}")
    if outside:
        print(f"FAIL: masks outside the allowed list changed: {', '.join(outside)}")
        return 1
    print(f"PASS: {changed_masks} masks changed, all allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
