#!/usr/bin/env python3
"""Write a copy of a GDS with one shape of a layer moved, as a bad input for the GDS comparison."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", required=True, help="layer/datatype, such as 1/0")
    parser.add_argument("--offset", nargs=2, type=float, required=True, help="x and y in um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    layer, datatype = (int(value) for value in arguments.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        print(f"no layer {arguments.layer} in {arguments.source}", file=sys.stderr)
        return 1

    # The first shape on the layer in the cells that the top cell places
    found = None
    for cell_index in sorted(layout.top_cell().called_cells()):
        cell = layout.cell(cell_index)
        for shape in cell.shapes(index).each():
            found = (cell, shape)
            break
        if found:
            break
    if not found:
        print(f"no shape on {arguments.layer} below the top cell", file=sys.stderr)
        return 1
    cell, shape = found
    before = shape.dbox
    shape.transform(db.DTrans(arguments.offset[0], arguments.offset[1]))
    print(f"moved a shape of {arguments.layer} in {cell.name} from {before} to {shape.dbox}")
    layout.write(arguments.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
