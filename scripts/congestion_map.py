#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import Def, bbox, macro_role, read_lef, read_settings, region_boxes

GCELL_SIZE = 7.2    # um, the router's gcell on this kit
BINS = [(0.5, "50-80 %", 0xfff0a0), (0.8, "80-95 %", 0xffa040), (0.95, "95-100 %", 0xe83020), (1.0, "over 100 %", 0x700060)]
BIN_NAMES = "pale yellow 50-80 %, orange 80-95 %, red 95-100 %, purple over 100 %"
IMAGE_WIDTH = 1000


def fail(message):
    sys.exit(f"congestion_map: {message}")


# LEF
def read_tech(path):
    with open(path) as lef:
        blocks = re.findall(r"^LAYER (\S+)(.*?)^END \1", lef.read(), re.M | re.S)
    return {name: (re.search(r"DIRECTION\s+(\w+)", body).group(1), float(re.search(r"PITCH\s+([\d.]+)", body).group(1)))
            for name, body in blocks if re.search(r"TYPE\s+ROUTING", body)}


def rects(text):
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if "RECT" in words:
            yield layer, [float(value) for value in words[-4:]]
        elif "LAYER" in words:
            layer = words[words.index("LAYER") + 1]


# The router blocks the bounding box of a layer's obstructions over a macro, so the stripes
# on Metal2 and Metal4 close those layers over the whole SRAM.
def read_macros(paths):
    obstructions, pins = {}, {}
    for path in paths:
        with open(path) as lef:
            for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", lef.read(), re.M | re.S):
                obstructions[macro] = {}
                for layer, box in rects("".join(re.findall(r"^\s*OBS\s(.*?)^\s*END\s*$", body, re.M | re.S))):
                    old = obstructions[macro].get(layer, box)
                    obstructions[macro][layer] = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
                pins[macro] = [shape for name, pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S)
                               if not re.search(r"USE\s+(POWER|GROUND)", pin) for shape in rects(pin)]
    return obstructions, pins


def place(design, box, size, x, y, orient):
    left, bottom, right, top = (round(value * design.dbu) for value in box)
    width, height = (round(value * design.dbu) for value in size)
    if orient in ("S", "FN"):
        left, right = width - right, width - left
    if orient in ("S", "FS"):
        bottom, top = height - top, height - bottom
    return (x + left, y + bottom, x + right, y + top)


# GUIDES
def read_guides(path, lines, layers, known, grid, die):
    usage = {name: [[0] * len(grid[along]) for _ in grid[1 - along]] for name, (along, _) in layers.items()}
    wires = skipped = 0
    inside = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words == ["("] and not inside or words == [")"] and inside:
            inside = not inside
            continue
        if not words or len(words) == 1 and not inside and words[0] not in ("(", ")"):
            continue
        box = [int(value) for value in words[:4] if re.fullmatch(r"-?\d+", value)]
        if not inside or len(words) != 5 or len(box) != 4 or not (die[0] <= box[0] < box[2] <= die[2] and die[1] <= box[1] < box[3] <= die[3]):
            fail(f"{path} line {number}: not a guide box inside the die: {line.strip()}")
        if words[4] not in layers:
            if words[4] not in known:
                fail(f"{path} line {number}: unknown layer {words[4]}")
            skipped += 1
            continue
        along = layers[words[4]][0]
        first, last = cell(grid, along, box[along]), cell(grid, along, box[along + 2] - 1)
        wires += last > first
        for row in range(cell(grid, 1 - along, box[1 - along]), cell(grid, 1 - along, box[3 - along] - 1) + 1):
            for index in range(first, last):
                usage[words[4]][row][index] += 1
    if inside or not wires:
        fail(f"{path} {'ends inside a net' if inside else 'holds no wire across a gcell edge'}")
    return usage, skipped


# The last gcell of a row takes the remainder of the die.
def cell(grid, axis, value):
    return min((value - grid[axis][0]) // (grid[axis][1] - grid[axis][0]), len(grid[axis]) - 2)


def tracks(track, low, high):
    start, count, step = track
    return max(min(count, -((start - high) // step)) - max(0, -((start - low) // step)), 0)


def main():
    parser = argparse.ArgumentParser(description="Draws the congestion map of a trial global route.")
    for option in ("--def", "--guides", "--tech-lef", "--settings", "--output"):
        parser.add_argument(option, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    # INPUTS
    try:
        settings = read_settings(arguments.settings)
        tech = read_tech(arguments.tech_lef)
        sizes, classes = read_lef(arguments.lef)
        obstructions, pins = read_macros(arguments.lef)
        design = Def(getattr(arguments, "def"))
        with open(getattr(arguments, "def")) as handle:
            track_lines = re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", handle.read(), re.M)
        with open(arguments.guides) as handle:
            guide_lines = handle.readlines()
        names = list(tech)
        routing = names[names.index(settings["MIN_ROUTING_LAYER"]):names.index(settings["MAX_ROUTING_LAYER"]) + 1]
        adjustments = {name: float(settings["GRT_ADJUST_UPPER"]) for name in routing}
        adjustments.update(Metal2=float(settings["GRT_ADJUST_METAL2_OPEN"]), Metal3=float(settings["GRT_ADJUST_METAL3"]))
        field_adjustment = float(settings["GRT_ADJUST_METAL2"])
        coef_master, interp_master = settings["COEF_SRAM"], settings["INTERP_SRAM"]
        track_sets = {(layer, axis): (int(start), int(count), int(step)) for axis, start, count, step, layer in track_lines}
        layers = {name: (0, track_sets[name, "Y"]) if tech[name][0] == "HORIZONTAL" else (1, track_sets[name, "X"]) for name in routing}
    except (OSError, KeyError, ValueError, AttributeError) as error:
        fail(f"unreadable input ({type(error).__name__}: {error})")

    # FLOORPLAN
    macros = {name: bbox(design, name, sizes) for name, (master, _) in design.components.items() if classes.get(master) == "BLOCK"}
    roles = {name: macro_role(name, design.components[name][0], coef_master, interp_master) for name in macros}
    roles = {name: role for name, role in roles.items() if role}
    if len(roles) != 10:
        fail(f"{len(roles)} SRAMs with a lane and role in the DEF, not 10")
    coef = [macros[name] for name in macros if design.components[name][0] == coef_master]
    interp = [macros[name] for name in macros if design.components[name][0] == interp_master]
    core, die = design.core, design.die
    gap = (max(box[2] for box in coef), core[1], min(box[0] for box in interp), core[3])
    corridor = (max(box[2] for box in interp), core[1], core[2], core[3])
    channels, others = region_boxes(core, macros, roles, gap, corridor)
    regions = {**channels, **others, "whole core": core}
    field = [(min(box[0] for box in coef), max(box[2] for box in coef)), (min(box[0] for box in interp), die[2])]

    # GRID AND USAGE
    size = round(GCELL_SIZE * design.dbu)
    grid = [[low + k * size for k in range(max((high - low) // size, 1))] + [high] for low, high in ((die[0], die[2]), (die[1], die[3]))]
    usage, skipped = read_guides(arguments.guides, guide_lines, layers, tech, grid, die)
    blockages, pin_cells = {name: [] for name in routing}, set()
    for name, (master, (x, y, orient)) in design.components.items():
        for layer, box in obstructions.get(master, {}).items():
            blockages.get(layer, []).append(place(design, box, sizes[master], x, y, orient))
        for layer, box in pins.get(master, []):
            left, bottom, right, top = place(design, box, sizes[master], x, y, orient)
            pin_cells.add((layer, cell(grid, 0, (left + right) // 2), cell(grid, 1, (bottom + top) // 2)))

    # RATIOS
    # The router reported no overflow on the edges into SRAM pins, where the reserve would leave
    # Metal2 five tracks for up to eleven wires, so those edges keep every track.
    worst = {}
    summary = {(region, name): [] for region in regions for name in routing}
    for name, (along, track) in layers.items():
        across = 1 - along
        for row in range(len(grid[across]) - 1):
            low, high = grid[across][row], grid[across][row + 1]
            for index in range(len(grid[along]) - 2):
                point = [0, 0]
                point[along], point[across] = grid[along][index + 1], (low + high) // 2
                first, second = (index, row) if along == 0 else (row, index), (index + 1, row) if along == 0 else (row, index + 1)
                capacity = tracks(track, low, high)
                if (name, *first) not in pin_cells and (name, *second) not in pin_cells:
                    capacity -= sum(tracks(track, max(low, box[across]), min(high, box[across + 2]))
                                    for box in blockages[name] if box[along] < point[along] < box[along + 2])
                    metal2_field = name == "Metal2" and any(left <= point[0] <= right for left, right in field)
                    capacity = int(capacity * (1 - (field_adjustment if metal2_field else adjustments[name])))
                used = usage[name][row][index]
                if not capacity and not used:
                    continue
                ratio = used / capacity if capacity else float("inf")
                if ratio > worst.get(first, (0,))[0]:
                    worst[first] = (ratio, name, used, capacity)
                for region, box in regions.items():
                    if box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]:
                        summary[region, name].append(ratio)

    # SUMMARY
    print(f"generated by scripts/congestion_map.py from {arguments.guides}")
    print(f"congestion map {arguments.output}: worst layer usage over capacity in each {GCELL_SIZE} um gcell")
    print(f"colours: {BIN_NAMES}, grey outlines SRAMs, blank under 50 %")
    print(f"{'region':<30} {'layer':<7} {'edges':>6} {'mean %':>7} {'max %':>7} {'over 100 %':>10}")
    for (region, name), ratios in summary.items():
        finite = [ratio for ratio in ratios if ratio != float("inf")]
        peak = "closed" if len(finite) < len(ratios) else f"{100 * max(ratios, default=0):.0f}"
        print(f"{region:<30} {name:<7} {len(ratios):>6} {100 * sum(finite) / max(len(finite), 1):>7.1f} {peak:>7} "
              f"{sum(ratio > 1 for ratio in ratios):>10}")
    (column, row), (ratio, name, used, capacity) = max(worst.items(), key=lambda item: item[1][0])
    print(f"worst edge: {name} from the gcell at ({grid[0][column] / design.dbu:.1f}, {grid[1][row] / design.dbu:.1f}) um, "
          f"{used} wires on {capacity} tracks; {skipped} guide boxes off the routing layers left out")

    # PICTURE
    layout = db.Layout()
    layout.dbu = 1 / design.dbu
    top = layout.create_cell("congestion")
    shapes = {name: layout.layer(number + 1, 0) for number, name in enumerate(["die"] + [label for _, label, _ in BINS] + ["sram", "legend"])}
    top.shapes(shapes["die"]).insert(db.Box(*die))
    # Overflowing gcells are drawn three gcells wide, or they would not show.
    for (column, row), (ratio, *_) in worst.items():
        labels = [label for low, label, _ in BINS if ratio >= low and (low < 1 or ratio > 1)]
        box = db.Box(grid[0][column], grid[1][row], grid[0][column + 1], grid[1][row + 1])
        if labels:
            top.shapes(shapes[labels[-1]]).insert(box.enlarged(size, size) if ratio > 1 else box)
    for box in macros.values():
        top.shapes(shapes["sram"]).insert(db.Box(*box))

    # LEGEND
    micron_per_pixel = (die[2] - die[0]) * 1.04 / IMAGE_WIDTH
    swatch = round(10 * micron_per_pixel)
    x, y = die[0], die[1] - round(24 * micron_per_pixel)
    for label in [label for _, label, _ in BINS] + ["SRAM"]:
        top.shapes(shapes["sram" if label == "SRAM" else label]).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        text = db.Text(f" {label}", db.Trans(x + swatch, y))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(shapes["legend"]).insert(text)
        x += swatch + round((9 * len(label) + 30) * micron_per_pixel)

    # RENDERING
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-font", "0"), ("default-font-size", "0")):
        view.set_config(key, value)
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, fill, frame in [("die", 0xf4f4f0, 0x808080)] + [(label, color, color) for _, label, color in BINS] + [
            ("sram", 0xffffff, 0x404850), ("legend", 0x202020, 0x202020)]:
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(shapes[name]).layer}/0@{index + 1}"
        node.fill_color, node.frame_color = fill, frame
        node.dither_pattern = 1 if name == "sram" else 0
        node.width = 2 if name in ("sram", "die") else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = 0.02 * (die[2] - die[0]) / design.dbu
    bounds = top.dbbox().enlarged(margin, margin)
    height = int(round(IMAGE_WIDTH * bounds.height() / bounds.width()))
    view.save_image_with_options(arguments.output, IMAGE_WIDTH, height, 0, 1, 0, bounds, False)
    print(f"wrote {arguments.output} ({IMAGE_WIDTH} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
