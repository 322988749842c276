#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

from spare_count import compare as compare_spares

# TARGETS
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 1.0
FIXED_DIE_UTILIZATION_MAX_PCT = 57.0
FIXED_DIE_UTILIZATION_TOLERANCE_PCT = 0.5   # with DIE_UTILIZATION set beside DIE_SIZE
OUTLINE_RATIO = 1.5
OUTLINE_TOLERANCE = 0.005
CHANNEL_DENSITY_PCT = 60.0
CHANNEL_DENSITY_TOLERANCE_PCT = 10.0
OPEN_AREA_MAX_DENSITY_PCT = 65.0   # gap column and north-east corridor
CHAINS_PER_CLOCK = {"pix_clk": 7, "apb_clk": 1}
CHAIN_BALANCE = 0.02
MANUFACTURING_GRID = 5             # database units
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"

# Orientation of each SRAM by lane and role; lane 1 mirrors lane 0.
ORIENTATION = {
    (0, "coef_a"): "N", (0, "coef_b"): "FS",
    (0, "interp_r"): "N", (0, "interp_g"): "FS", (0, "interp_b"): "N",
    (1, "coef_a"): "FS", (1, "coef_b"): "N",
    (1, "interp_r"): "FS", (1, "interp_g"): "N", (1, "interp_b"): "FS",
}

BUFFER_MASTERS = re.compile(r"^sg13g2_(buf|dlygate|dlymux)")
INVERTER_MASTERS = re.compile(r"^sg13g2_inv")
CLOCK_GATE_MASTERS = re.compile(r"^sg13g2_s?lgcp")
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

failures = []


def report(name, value, passed, target=""):
    status = "PASS" if passed else "FAIL"
    print(f"{status}  {name:<44} {value:<28} {target}")
    if not passed:
        failures.append(name)


# LEF
def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


# DEF
class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) for value in die.groups())
        self.core = self._core(text)
        self.components = {}
        for statement in self._section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
            self.components[name] = (master, location)
        self.pins = {}
        for statement in self._section(text, "PINS"):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                continue
            layers = re.findall(r"LAYER\s+(\S+)", statement)
            place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"USE\s+(\S+)", statement)
            location = (int(place.group(2)), int(place.group(3))) if place else None
            self.pins[match.group(1)] = (layers, location, use.group(1) if use else "SIGNAL")
        self.nets = {}
        for statement in self._section(text, "NETS"):
            match = re.match(r"-\s+(\S+)", statement)
            if match:
                self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        self.special_layers = set()
        for statement in self._section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        self.net_layers = set()
        for statement in self._section(text, "NETS"):
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [statement.strip() for statement in match.group(1).split(";")] if match else []

    @staticmethod
    def _core(text):
        boxes = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            boxes.append((x, y, x + count_x * step_x, y + max(count_y * step_y, 3780)))
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def bbox(design, name, sizes):
    master, (x, y, orient) = design.components[name]
    width, height = sizes[master]
    width, height = round(width * design.dbu), round(height * design.dbu)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


# An included file is read where its include line stands, so a later assignment overrides it.
def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as handle:
        for line in handle:
            include = re.match(r"\s*include\s+(.+)", line)
            if include:
                for name in include.group(1).split("#", 1)[0].split():
                    name = name.replace("$(CURDIR)", REPOSITORY)
                    read_settings(name if os.path.isabs(name) else os.path.join(REPOSITORY, name), settings)
                continue
            match = re.match(r"\s*export\s+(\w+)\s*([:?]?)=\s*(.*)", line)
            if match and not (match.group(2) == "?" and match.group(1) in settings):
                settings[match.group(1)] = match.group(3).strip()
    return settings


def macro_role(name, master, coef_master, interp_master):
    plain = name.replace("\\", "")
    lane = re.search(r"lane\D{0,3}(\d)", plain)
    if not lane:
        return None
    if master == coef_master:
        bank = re.search(r"(?:coef|bank)_?(?:bank_?)?([ab])(?![a-z0-9])", plain, re.I)
        return (int(lane.group(1)), f"coef_{bank.group(1).lower()}") if bank else None
    color = re.search(r"(?:color|interp)\w*?[_\[](r|g|b|red|green|blue|0|1|2)(?![a-z0-9])", plain, re.I)
    if not color:
        return None
    letter = {"red": "r", "green": "g", "blue": "b", "0": "r", "1": "g", "2": "b"}.get(color.group(1).lower(), color.group(1).lower())
    return int(lane.group(1)), f"interp_{letter}"


# CHECKS
def check_outline(floorplan, sizes, classes, settings):
    dbu = floorplan.dbu
    die_width = (floorplan.die[2] - floorplan.die[0]) / dbu
    die_height = (floorplan.die[3] - floorplan.die[1]) / dbu
    core = floorplan.core
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    cell_area = 0.0
    macro_area = 0.0
    for master, _ in floorplan.components.values():
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"      die {die_width:.2f} x {die_height:.2f} um, core {(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um")
    print(f"      cells {cell_area:.0f} um2 + macros {macro_area:.0f} um2 over core {core_area:.0f} um2")
    die_size = settings.get("DIE_SIZE", "").split()
    target = settings.get("DIE_UTILIZATION", "")
    if die_size and target:
        check_die(floorplan, die_size)
        try:
            target = float(target)
        except ValueError:
            report("starting utilization", f"{utilization:.2f} %", False, f"DIE_UTILIZATION {target} unreadable")
        else:
            report("starting utilization", f"{utilization:.2f} %",
                   abs(utilization - target) <= FIXED_DIE_UTILIZATION_TOLERANCE_PCT,
                   f"{target} +- {FIXED_DIE_UTILIZATION_TOLERANCE_PCT} %")
    elif die_size:
        check_die(floorplan, die_size)
        report("starting utilization", f"{utilization:.2f} %", utilization <= FIXED_DIE_UTILIZATION_MAX_PCT,
               f"<= {FIXED_DIE_UTILIZATION_MAX_PCT} %")
    else:
        report("starting utilization", f"{utilization:.2f} %",
               abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
               f"{UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE_PCT} %")
    ratio = die_width / die_height
    report("outline width over height", f"{ratio:.4f}", abs(ratio - OUTLINE_RATIO) <= OUTLINE_RATIO * OUTLINE_TOLERANCE,
           f"{OUTLINE_RATIO} +- {100 * OUTLINE_TOLERANCE:.1f} %")


# The placed layout's utilization, with the spares and every tie cell counted beside the
# starting figure, which counts the scan-inserted cells before any of them are made.
def report_placed_utilization(floorplan, placed, sizes, classes):
    dbu = floorplan.dbu
    core = floorplan.core
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    start = sum(sizes[master][0] * sizes[master][1] for master, _ in floorplan.components.values())
    spares = ties = placed_total = 0.0
    for name, (master, _) in placed.components.items():
        area = sizes[master][0] * sizes[master][1]
        placed_total += area
        if name.startswith("spare_"):
            spares += area
        elif master in TIE_MASTERS:
            ties += area
    rows = [("starting", start), ("starting with spares and their ties", start + spares),
            ("starting with spares and all ties", start + spares + ties), ("placed, all cells", placed_total)]
    for label, area in rows:
        report(f"utilization {label}", f"{100.0 * area / core_area:.2f} %", True,
               f"{area:.0f} um2, reported")


def check_die(floorplan, die_size):
    dbu = floorplan.dbu
    value = f"{(floorplan.die[2] - floorplan.die[0]) / dbu:.3f} x {(floorplan.die[3] - floorplan.die[1]) / dbu:.3f} um"
    try:
        width, height = (float(word) for word in die_size)
    except ValueError:
        report("die size", value, False, f"DIE_SIZE {' '.join(die_size)} unreadable")
        return
    expected = (0, 0, round(width * dbu), round(height * dbu))
    on_grid = abs(width * dbu - expected[2]) < 1e-6 and abs(height * dbu - expected[3]) < 1e-6
    report("die size", value, on_grid and floorplan.die == expected, f"DIE_SIZE {width:.3f} x {height:.3f} um")


def check_macros(placed, sizes, classes, settings):
    dbu = placed.dbu
    core = placed.core
    coef_master = settings["COEF_SRAM"]
    interp_master = settings["INTERP_SRAM"]
    macros = {name: bbox(placed, name, sizes) for name, (master, _) in placed.components.items()
              if classes.get(master) == "BLOCK"}
    roles = {}
    for name in macros:
        master, (x, y, orient) = placed.components[name]
        role = macro_role(name, master, coef_master, interp_master)
        report(f"macro role {name}", str(role), role is not None and role not in roles.values())
        if role is None:
            continue
        roles[name] = role
        expected = ORIENTATION[role]
        report(f"orientation {role[1]} lane {role[0]}", orient, orient == expected, expected)
        box = macros[name]
        on_grid = all(value % MANUFACTURING_GRID == 0 for value in box)
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        report(f"placement {role[1]} lane {role[0]}", f"({x / dbu:.2f}, {y / dbu:.2f})", on_grid and inside,
               "in core, on grid")
        north = box[1] >= (core[1] + core[3]) / 2
        report(f"half {role[1]} lane {role[0]}", "north" if north else "south", north == (role[0] == 0),
               "north" if role[0] == 0 else "south")
    report("macro count", str(len(roles)), len(roles) == 10, "10")

    names = list(macros)
    overlaps = sum(1 for i, a in enumerate(names) for b in names[i + 1:] if overlap(macros[a], macros[b]) > 0)
    report("macro overlaps", str(overlaps), overlaps == 0, "0")

    coef_right = max(macros[n][2] for n in macros if placed.components[n][0] == coef_master)
    interp_left = min(macros[n][0] for n in macros if placed.components[n][0] == interp_master)
    interp_right = max(macros[n][2] for n in macros if placed.components[n][0] == interp_master)
    gap = (coef_right, core[1], interp_left, core[3])
    gap_width = (interp_left - coef_right) / dbu
    in_gap = [n for n in macros if overlap(macros[n], gap) > 0]
    report("gap column width", f"{gap_width:.2f} um", gap_width >= float(settings["GAP_COLUMN_WIDTH"]),
           f">= {settings['GAP_COLUMN_WIDTH']} um")
    report("macros in gap column", str(len(in_gap)), not in_gap, "0")
    corridor = (interp_right, core[1], core[2], core[3])
    in_corridor = [n for n in macros if overlap(macros[n], corridor) > 0]
    corridor_width = (core[2] - interp_right) / dbu
    if "EAST_CORRIDOR_WIDTH" in settings:
        report("east corridor width", f"{corridor_width:.2f} um", corridor_width >= float(settings["EAST_CORRIDOR_WIDTH"]),
               f">= {settings['EAST_CORRIDOR_WIDTH']} um")
    else:
        report("east corridor width", f"{corridor_width:.2f} um", core[2] > interp_right)
    report("macros in east corridor", str(len(in_corridor)), not in_corridor, "0")

    halo = round(float(settings["MACRO_HALO"]) * dbu)
    intruders = 0
    for name, (master, location) in placed.components.items():
        if classes.get(master) == "BLOCK" or location is None:
            continue
        box = bbox(placed, name, sizes)
        for macro_box in macros.values():
            grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlap(box, grown) > 0:
                intruders += 1
                break
    report("cells inside macro halos", str(intruders), intruders == 0, f"0 within {settings['MACRO_HALO']} um")
    return macros, roles, gap, corridor


# Lane channels and open regions
def region_boxes(core, macros, roles, gap, corridor):
    by_role = {role: macros[name] for name, role in roles.items()}
    middle = (core[1] + core[3]) // 2
    channels = {}
    if len(by_role) == 10:
        channels = {
            "lane 0 coefficient channel": (by_role[0, "coef_b"][0], by_role[0, "coef_b"][3], by_role[0, "coef_a"][2], by_role[0, "coef_a"][1]),
            "lane 1 coefficient channel": (by_role[1, "coef_a"][0], by_role[1, "coef_a"][3], by_role[1, "coef_b"][2], by_role[1, "coef_b"][1]),
            "lane 0 interpolation channel": (by_role[0, "interp_g"][0], by_role[0, "interp_g"][3], by_role[0, "interp_r"][2], by_role[0, "interp_r"][1]),
            "lane 1 interpolation channel": (by_role[1, "interp_r"][0], by_role[1, "interp_r"][3], by_role[1, "interp_g"][2], by_role[1, "interp_g"][1]),
        }
    others = {
        "coefficient center band": None,
        "interpolation B channel": None,
        "gap column": gap,
        "north-east corridor": (corridor[0], middle, corridor[2], corridor[3]),
        "south-east corridor": (corridor[0], corridor[1], corridor[2], middle),
    }
    if len(by_role) == 10:
        others["coefficient center band"] = (by_role[1, "coef_b"][0], by_role[1, "coef_b"][3], by_role[0, "coef_b"][2], by_role[0, "coef_b"][1])
        others["interpolation B channel"] = (by_role[1, "interp_b"][0], by_role[1, "interp_b"][3], by_role[0, "interp_b"][2], by_role[0, "interp_b"][1])
    return channels, others


def check_density(placed, sizes, classes, macros, roles, gap, corridor):
    dbu = placed.dbu
    regions, others = region_boxes(placed.core, macros, roles, gap, corridor)
    cells = [bbox(placed, name, sizes) for name, (master, location) in placed.components.items()
             if location is not None and classes.get(master) != "BLOCK"]

    # Each row gives the cell area in the region and the free area beside the macros.
    def density(region):
        free = (region[2] - region[0]) * (region[3] - region[1]) - sum(overlap(region, box) for box in macros.values())
        used = sum(overlap(region, box) for box in cells)
        value = 100.0 * used / free if free > 0 else 0.0
        return value, f"{value:.1f} % ({used / dbu / dbu:.0f} of {free / dbu / dbu:.0f} um2)"

    for name, region in regions.items():
        value, text = density(region)
        report(f"density {name}", text, abs(value - CHANNEL_DENSITY_PCT) <= CHANNEL_DENSITY_TOLERANCE_PCT,
               f"{CHANNEL_DENSITY_PCT} +- {CHANNEL_DENSITY_TOLERANCE_PCT} %")
    for name, region in others.items():
        if region is None:
            continue
        value, text = density(region)
        limited = name in ("gap column", "north-east corridor")
        report(f"density {name}", text, not limited or value <= OPEN_AREA_MAX_DENSITY_PCT,
               f"<= {OPEN_AREA_MAX_DENSITY_PCT} %" if limited else "reported")


def edge_distances(die, x, y):
    return {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}


def check_pins(placed, pin_orders, settings):
    expected = {}
    for pin_order in pin_orders:
        with open(pin_order) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    expected[words[2]] = words[0]
    die = placed.die
    wrong_side = []
    wrong_layer = []
    missing = []
    for port, side in expected.items():
        if port not in placed.pins or placed.pins[port][1] is None:
            missing.append(port)
            continue
        layers, (x, y), _ = placed.pins[port]
        distance = edge_distances(die, x, y)
        if min(distance, key=distance.get) != side or distance[side] > 1000:
            wrong_side.append(port)
        if any(layer not in SIGNAL_LAYERS for layer in layers):
            wrong_layer.append(port)
    signal_ports = [name for name, (_, _, use) in placed.pins.items() if use not in ("POWER", "GROUND")]
    unlisted = [name for name in signal_ports if name not in expected]
    report("ports in pin order", f"{len(expected)} of {len(signal_ports)}", not missing and not unlisted,
           ", ".join((missing + unlisted)[:4]))
    report("ports off their edge", str(len(wrong_side)), not wrong_side, ", ".join(wrong_side[:4]))
    report("signal pins off Metal2..Metal5", str(len(wrong_layer)), not wrong_layer, ", ".join(wrong_layer[:4]))
    supply_layers = {layer for name, (layers, _, use) in placed.pins.items() if use in ("POWER", "GROUND") for layer in layers}
    report("supply pin layers", " ".join(sorted(supply_layers)) or "none", supply_layers == {SUPPLY_LAYER}, SUPPLY_LAYER)


def read_pin_positions(path, dbu):
    def to_dbu(word):
        value = float(word) * dbu
        if abs(value - round(value)) > 1e-6:
            raise ValueError(f"{word} um is off the {1 / dbu} um grid")
        return round(value)

    die = None
    positions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "die" and len(words) == 5 and die is None:
                    die = tuple(to_dbu(word) for word in words[1:])
                elif len(words) == 5 and words[0] in ("west", "east", "south", "north") and words[4] not in positions:
                    positions[words[4]] = (words[0], to_dbu(words[1]), to_dbu(words[2]), words[3])
                else:
                    raise ValueError("not a die or port line, or a repeated one")
            except ValueError as error:
                raise ValueError(f"line {number}: {error}") from None
    if die is None or not positions:
        raise ValueError("no die line" if die is None else "no ports")
    return die, positions


# The reference comes from revision B's routed layout and is kept in the repository, so that
# the check runs where only the placement is built.
def check_pin_positions(placed, path):
    dbu = placed.dbu
    try:
        die, positions = read_pin_positions(path, dbu)
    except (OSError, ValueError) as error:
        report("pin position reference", path, False, f"unreadable: {error}")
        return
    report("pin position reference", f"{len(positions)} ports", True, path)

    def size(box):
        return f"{(box[2] - box[0]) / dbu:.3f} x {(box[3] - box[1]) / dbu:.3f} um"

    report("reference die", size(die), die == placed.die, f"placed {size(placed.die)}")
    off = []
    for port, (side, x, y, layer) in positions.items():
        layers, location, _ = placed.pins.get(port, ([], None, None))
        if location != (x, y) or layers != [layer]:
            off.append(port)
            continue
        distance = edge_distances(placed.die, x, y)
        if min(distance, key=distance.get) != side:
            off.append(port)
    signal_ports = [name for name, (_, _, use) in placed.pins.items() if use not in ("POWER", "GROUND")]
    off += [name for name in signal_ports if name not in positions]
    report("ports off the reference positions", f"{len(off)} of {len(signal_ports)}", not off, ", ".join(off[:4]))


def check_layers(placed, settings, flow_dir):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report("signal routing layers", f"{low}-{high}", low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1], "Metal2-Metal5")
    pin_layers = {settings.get("IO_PLACER_H"), settings.get("IO_PLACER_V")}
    report("pin layers", " ".join(sorted(str(layer) for layer in pin_layers)), pin_layers <= set(SIGNAL_LAYERS))
    used = sorted(placed.special_layers | placed.net_layers)
    report(f"wires on {FORBIDDEN_LAYER}", " ".join(used) or "none", FORBIDDEN_LAYER not in used, "none")
    mentions = []
    for path in sorted(glob.glob(f"{flow_dir}/**/*.tcl", recursive=True)):
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                code = line.split("#", 1)[0]
                if FORBIDDEN_LAYER in code:
                    mentions.append(f"{path}:{number}")
    report(f"flow commands naming {FORBIDDEN_LAYER}", str(len(mentions)), not mentions, ", ".join(mentions[:3]))


def check_scan(placed):
    connections = defaultdict(list)
    net_of = {}
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            connections[net].append((inst, pin))
            net_of[inst, pin] = net
    masters = {name: master for name, (master, _) in placed.components.items()}
    flops = {name for name, master in masters.items() if re.match(r"^sg13g2_(s?dfrbp|sdfbbp)", master)}
    plain = sorted(name for name in flops if not masters[name].startswith("sg13g2_s"))
    report("flops without scan", str(len(plain)), not plain, "0")

    def root_clock(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            drivers = [(i, p) for i, p in connections[net] if i == "PIN" or p in ("X", "Y", "GCLK", "Q")]
            ports = [p for i, p in connections[net] if i == "PIN"]
            if ports:
                return ports[0]
            if not drivers:
                return None
            cell, pin = drivers[0]
            master = masters.get(cell, "")
            if CLOCK_GATE_MASTERS.match(master):
                net = net_of.get((cell, "CLK"))
            elif BUFFER_MASTERS.match(master) or INVERTER_MASTERS.match(master):
                net = net_of.get((cell, "A"))
            else:
                return None
        return None

    def prefix(name):
        return name.rsplit(".", 1)[0] if "." in name else ""

    per_prefix = defaultdict(list)
    for name in flops:
        per_prefix[prefix(name)].append(name)

    def first_stage(inst):
        group = per_prefix[prefix(inst)]
        if prefix(inst) == "" or len(group) != 2:
            return False
        other = group[0] if group[1] == inst else group[1]
        net = net_of.get((inst, "Q"))
        loads = [(i, p) for i, p in connections.get(net, []) if i != inst and i != "PIN" and p != "SCD"]
        return loads == [(other, "D")]

    # Repair may put buffers or inverter pairs between a Q pin and the next SCD.
    def next_hop(net):
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            terms = connections.get(net, [])
            scans = [i for i, p in terms if p == "SCD"]
            if scans:
                return "flop", scans[0]
            ports = [p for i, p in terms if i == "PIN" and p.startswith("scan_out")]
            if ports:
                return "port", ports[0]
            for cell, pin in terms:
                master = masters.get(cell, "")
                if pin == "A" and BUFFER_MASTERS.match(master):
                    queue.append(net_of.get((cell, "X")))
                elif pin == "A" and INVERTER_MASTERS.match(master):
                    queue.append(net_of.get((cell, "Y")))
        return None, None

    chained = set()
    chains = []
    for port in sorted((name for name in placed.pins if name.startswith("scan_in")), key=lambda n: int(re.search(r"\d+", n).group())):
        index = int(re.search(r"\d+", port).group())
        members = []
        kind, item = next_hop(net_of.get(("PIN", port)))
        while kind == "flop" and item not in chained and len(members) <= len(flops):
            members.append(item)
            chained.add(item)
            kind, item = next_hop(net_of.get((item, "Q")))
        end = item if kind == "port" else None
        clocks = {root_clock(member) for member in members}
        chains.append((index, members, clocks, end))

    counts = defaultdict(int)
    for index, members, clocks, end in chains:
        clock = next(iter(clocks)) if len(clocks) == 1 else "mixed"
        counts[clock] += 1
        last = members[-1] if members else ""
        ends_on_first = bool(members) and first_stage(last)
        report(f"scan chain {index}", f"{len(members)} flops on {clock}",
               len(clocks) == 1 and None not in clocks and end == f"scan_out[{index}]" and not ends_on_first,
               f"to {end}, ends on {'a first stage' if ends_on_first else 'no first stage'}")
    report("scan chains per clock", ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items())),
           dict(counts) == CHAINS_PER_CLOCK, ", ".join(f"{clock} {count}" for clock, count in CHAINS_PER_CLOCK.items()))
    pixel = [len(members) for index, members, clocks, end in chains if clocks == {"pix_clk"}]
    if pixel:
        spread = (max(pixel) - min(pixel)) / max(pixel)
        report("pix_clk chain balance", f"{min(pixel)} to {max(pixel)} flops", spread <= CHAIN_BALANCE,
               f"within {100 * CHAIN_BALANCE:.0f} %")
    unchained = len(flops) - len(chained)
    report("scan flops outside chains", str(unchained), unchained == 0, "0")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed block to its floorplan and scan targets.")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-order", nargs="+", required=True)
    parser.add_argument("--pin-positions")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--flow-dir", required=True)
    arguments = parser.parse_args()

    sizes, classes = read_lef(arguments.lef)
    try:
        settings = read_settings(arguments.settings)
    except OSError as error:
        print(f"FAIL  settings unreadable: {error}")
        return 1
    floorplan = Def(arguments.floorplan_def)
    placed = Def(arguments.placed_def)
    placed.core = floorplan.core

    print("UTILIZATION AND OUTLINE")
    check_outline(floorplan, sizes, classes, settings)
    report_placed_utilization(floorplan, placed, sizes, classes)
    print("MACROS AND KEEP-OUTS")
    macros, roles, gap, corridor = check_macros(placed, sizes, classes, settings)
    print("REGION DENSITY")
    check_density(placed, sizes, classes, macros, roles, gap, corridor)
    print("PINS")
    check_pins(placed, arguments.pin_order, settings)
    if arguments.pin_positions:
        check_pin_positions(placed, arguments.pin_positions)
    print("LAYERS")
    check_layers(placed, settings, arguments.flow_dir)
    print("SCAN")
    check_scan(placed)
    print("SPARE CELLS")
    try:
        compare_spares(placed.components, settings, report)
    except (KeyError, ValueError) as error:
        report("spare plan", "unreadable", False, str(error))

    print(f"\n{len(failures)} failed" if failures else "\nfloorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
