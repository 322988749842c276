#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts merged in."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Cell and SRAM layouts that the DEF's instances are resolved against
    macro_layouts = []
    for path in arguments.gds:
        layout = db.Layout()
        layout.read(path)
        macro_layouts.append(layout)

    # The LEF files are named with full paths, so vias and pins do not depend on
    # the folder that the DEF is read from. Macros take their GDS and never the LEF
    # outline, and pins and their labels go to the layers of the kit's map.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.layer_map
    config.lef_files = [arguments.tech_lef] + arguments.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = macro_layouts
    config.produce_pins = True
    config.produce_labels = True

    layout = db.Layout()
    layout.read(arguments.def_file, options)

    # CHECKS
    top = layout.top_cell()
    empty = sorted(
        layout.cell(index).name
        for index in top.each_child_cell()
        if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("sg13g2_fill")
    )
    via_cells = [layout.cell(index).name for index in top.called_cells() if "via" in layout.cell(index).name.lower()]
    print(f"top cell {top.name}, {len(list(top.called_cells()))} cells below it, {len(via_cells)} via cells")
    if empty:
        print(f"cells without a layout: {', '.join(empty[:10])}", file=sys.stderr)
        return 1
    if not via_cells:
        print("no via cells: the technology LEF was not applied", file=sys.stderr)
        return 1

    layout.write(arguments.output)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
