#!/usr/bin/env python3
"""Draw a small picture of the final layout: cells, SRAMs and the pixel clock trunk."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def trunk_boxes(def_file, prefix):
    """Placed boxes of the trunk buffers, in um, read from the DEF's components."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for match in re.finditer(r"-\s+(" + re.escape(prefix) + r"\S*)\s+\S+\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)", text):
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        boxes.append((x, y))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--trunk-prefix", default="pix_clk_trunk_")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    layout = view.active_cellview().layout()
    top = layout.top_cell()

    # Trunk as a marker layer of the picture alone, from the pin to the top buffer
    trunk = trunk_boxes(arguments.def_file, arguments.trunk_prefix)
    marker = layout.layer(db.LayerInfo(1000, 0, "trunk"))
    if trunk:
        points = [db.DPoint(x + 2.0, y) for x, y in sorted(trunk, key=lambda p: p[1])]
        points.insert(0, db.DPoint(points[0].x, 0.0))
        top.shapes(marker).insert(db.DPath(points, 8.0))

    # Cells and SRAMs by their active area, the block's supply straps beneath
    view.clear_layers()
    styles = [
        ((126, 0), 0x303030),   # TopMetal1 straps
        ((1, 0), 0x3060c0),     # Activ
        ((1000, 0), 0xff2020),  # clock trunk
    ]
    for (layer, datatype), color in styles:
        node = lay.LayerProperties()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()

    height = int(arguments.width * top.dbbox().height() / top.dbbox().width())
    view.save_image(arguments.output, arguments.width, height)
    print(f"wrote {arguments.output} with {len(trunk)} trunk buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
