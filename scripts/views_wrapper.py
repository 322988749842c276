#!/usr/bin/env python3
"""Write a wrapper with one instance of the block, and the block's SPEF seen from that wrapper.

The wrapper has the block's ports under the same names, so constraints on the block's ports
apply unchanged to the wrapper. Each input is driven through one driver cell, as the top level
would drive it, and each output goes straight to its port. Read with read_spef -path, the
block's port nets lose their parasitics, because their driver lies outside the instance. The
SPEF is therefore rewritten for the wrapper: every instance and inner net gets the instance
path, an input's port net becomes the net from its driver, and an output's port net the
wrapper's net of the same name.
"""

import argparse
import re
import sys


def read_ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"views_wrapper: no module {module} in {netlist}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][\w$]*)\s*;", body, re.M)
    if not ports:
        sys.exit(f"views_wrapper: no port declarations in module {module}")
    return ports


def bits(width, name):
    if not width:
        return [(name, name.replace("[", "_").replace("]", ""))]
    high, low = (int(value) for value in width[1:-1].split(":"))
    step = 1 if high >= low else -1
    return [(f"{name}[{index}]", f"{name}_{index}") for index in range(low, high + step, step)]


def driver_name(port):
    return "drive_" + port.replace("[", "_").replace("]", "")


def write_wrapper(ports, module, wrapper, instance, output, driver=None):
    """driver is (cell, input pin, output pin) or None for straight wires."""
    names = [name for _, _, name in ports]
    lines = [f"module {wrapper} ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    connections = []
    for direction, width, name in ports:
        if driver and direction == "input":
            lines.append(f"  wire {width + ' ' if width else ''}{name}_driven;")
            for bit, _ in bits(width, name):
                cell, input_pin, output_pin = driver
                driven = bit.replace(name, f"{name}_driven", 1)
                lines.append(f"  {cell} {driver_name(bit)} (.{input_pin}({bit}), .{output_pin}({driven}));")
            connections.append(f"    .{name}({name}_driven)")
        else:
            connections.append(f"    .{name}({name})")
    lines.append("")
    lines.append(f"  {module} {instance} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def rewrite_spef(source, output, wrapper, instance, driven=None, driver_pin="X", driven_only=False):
    """driven is the set of input ports that the wrapper drives through a driver cell. With
    driven_only, only the nets of those ports are written, for a run that has read the
    block's own SPEF under the instance path."""
    driven = driven or set()
    with open(source) as handle:
        lines = handle.read().split("\n")
    divider = "/"
    ports = set()
    section = None
    for line in lines:
        if line.startswith("*DIVIDER"):
            divider = line.split()[1]
        if line.startswith("*"):
            section = line.split()[0] if line.split() else None
            continue
        if section == "*PORTS" and line.strip():
            ports.add(line.split()[0])
    if not ports:
        sys.exit(f"views_wrapper: no *PORTS section in {source}")

    prefix = instance + divider
    nodes = {port: f"{driver_name(port)}:{driver_pin}" for port in driven}
    names = {}
    for line in lines:
        if line.startswith("*") and len(line.split()) == 2 and line.split()[0][1:].isdigit():
            names[line.split()[0]] = line.split()[1]
    renamed = 0
    section = None
    skipping = False
    result = []
    for line in lines:
        if line.startswith("*D_NET"):
            skipping = driven_only and names.get(line.split()[1], line.split()[1]) not in driven
        if skipping:
            if line.startswith("*END"):
                skipping = False
            continue
        if line.startswith("*DESIGN "):
            line = f'*DESIGN "{wrapper}"'
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS") or line.startswith("*POWER_NETS"):
            section = None
        elif line.startswith("*D_NET"):
            section = "net"
        elif section == "map" and line.startswith("*"):
            index, name = line.split(None, 1)
            if name in driven:
                base, _, rest = name.partition("[")
                line = f"{index} {base}_driven" + (f"[{rest}" if rest else "")
            elif name not in ports:
                line = f"{index} {prefix}{name}"
            renamed += 1
        elif section == "net" and driven:
            words = line.split(" ")
            if len(words) >= 3 and words[0] == "*P" and words[1] in driven:
                line = f"*I {nodes[words[1]]} O"
            else:
                line = " ".join(nodes.get(word, word) for word in words)
        result.append(line)
    if not renamed:
        sys.exit(f"views_wrapper: no *NAME_MAP entries in {source}")
    with open(output, "w") as handle:
        handle.write("\n".join(result))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="lgc")
    parser.add_argument("--wrapper", default="lgc_wrapper")
    parser.add_argument("--instance", default="u_lgc")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--driver", help="CELL:INPUT:OUTPUT, a driver cell on every input")
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("SOURCE", "OUTPUT"))
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.module)
    driver = tuple(args.driver.split(":")) if args.driver else None
    write_wrapper(ports, args.module, args.wrapper, args.instance, args.verilog, driver)
    driven = {bit for direction, width, name in ports if direction == "input" for bit, _ in bits(width, name)}
    for source, output in args.spef:
        rewrite_spef(source, output, args.wrapper, args.instance, driven if driver else None,
                     driver[2] if driver else "X")


if __name__ == "__main__":
    main()
