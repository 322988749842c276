#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

LAYER_NAME = "TopMetal2"
WIDE_UM = 5.0           # TM2.bR: a line wider than this
SPACE_UM = 5.0          # needs this much space to a neighbour
PARALLEL_RUN_UM = 50.0  # where they run side by side for more than this


def fail(message):
    print(f"topmetal2: FAIL: {message}")
    sys.exit(1)


def read_layer_map(path, name):
    layer = None
    datatypes = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and (words[0] == name or words[1] == f"{name}/PIN"):
            number = int(words[-2])
            if layer is not None and number != layer:
                fail(f"{name} has two layer numbers in {path}: {layer} and {number}")
            layer = number
            datatypes.add(int(words[-1]))
    if layer is None:
        fail(f"{name} is not in {path}")
    return layer, sorted(datatypes)


def spacing_violations(layout, top, layer_index):
    dbu = layout.dbu
    lines = db.Region(top.begin_shapes_rec(layer_index)).merged()
    half = round(WIDE_UM / 2 / dbu)
    wide = lines.sized(-half).sized(half)
    return lines.separation_check(wide, round(SPACE_UM / dbu), False, db.Metrics.Projection, None,
                                  round(PARALLEL_RUN_UM / dbu) + 1, None)


def main():
    default_map = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    parser = argparse.ArgumentParser(description="Count TopMetal2 shapes in a GDS.")
    parser.add_argument("gds", nargs="?", default="build/lgc/final.gds")
    parser.add_argument("--layer-map", default=str(default_map))
    parser.add_argument("--top", help="top cell, by default the only one")
    parser.add_argument("--allow-drawn", action="store_true",
                        help="accept TopMetal2 shapes that keep the wide-line spacing")
    args = parser.parse_args()

    gds = Path(args.gds)
    layer_map = Path(args.layer_map)
    for path in (gds, layer_map):
        if not path.is_file():
            fail(f"missing file {path}")
    layer, mapped_datatypes = read_layer_map(layer_map, LAYER_NAME)

    layout = db.Layout()
    layout.read(str(gds))
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {gds}, name one with --top")
        top = tops[0]

    # Every datatype counts, mapped or not, so labels, pins and fill are found too.
    counts = {}
    drawn_index = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        counts[info.datatype] = shapes
        if info.datatype == 0:
            drawn_index = index
    total = sum(counts.values())

    print(f"topmetal2: {gds}, top cell {top.name}, {LAYER_NAME} is layer {layer} "
          f"(datatypes {', '.join(map(str, mapped_datatypes))} in {layer_map.name})")
    for datatype, shapes in sorted(counts.items()):
        print(f"topmetal2: {layer}/{datatype}: {shapes} shapes")
    print(f"topmetal2: {total} shapes on {LAYER_NAME}")

    if total == 0:
        print(f"topmetal2: PASS, nothing drawn on {LAYER_NAME}")
        return

    violations = spacing_violations(layout, top, drawn_index) if drawn_index is not None else db.EdgePairs()
    print(f"topmetal2: TM2.bR: {violations.count()} places under {SPACE_UM:g} um beside a line wider than "
          f"{WIDE_UM:g} um over more than {PARALLEL_RUN_UM:g} um")
    for pair in list(violations.each())[:20]:
        box = pair.bbox().to_dtype(layout.dbu)
        print(f"topmetal2:   at ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}), "
              f"space {pair.distance() * layout.dbu:.2f} um")
    if not args.allow_drawn:
        fail(f"{total} shapes on {LAYER_NAME}, which the block must leave to the top level")
    if violations.count():
        fail(f"{violations.count()} TM2.bR spacing violations")
    print(f"topmetal2: PASS, {LAYER_NAME} keeps the wide-line spacing")


if __name__ == "__main__":
    main()
