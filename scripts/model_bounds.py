#!/usr/bin/env python3
"""Give a timing model's reset pins and its outputs that read other outputs the tables they need.

The plain SDC bounds each reset from its port to the registers with set_max_delay and
-ignore_clock_latency. Written with the built clock tree, the model's setup check of a reset
pin has the tree's latency folded in, so a bound on that pin at the top level, which ignores
clock latency, would count it once too often. For each bounded port the setup tables are
therefore taken from a second model written with ideal clocks, which hold the data delay and
the registers' setup or recovery time alone. The top level bounds the pin as the integration
notes say.

An output whose logic reads the net of another output port gets its clock arcs from flat
timing (flow/reader_arcs.tcl), since the model writer times the paths that pass the other
port with that port at the top of its driver's load axis. Of the two arcs that the writer
gives such an output from one clock edge, the one with the larger delays becomes the latest
flat arrival at each point of its tables and the other the earliest, so that a reader that
takes the larger arc for setup and the smaller for hold gets the layout's figures. Every other
line of the model is kept.
"""

import argparse
import math
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    position = text.index("{", start)
    while position < len(text):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    sys.exit("model_bounds: unbalanced braces")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        body = text[match.start():block_end(text, match.start())]
        indices = {}
        for index in re.finditer(r"index_(\d)\(\"([^\"]*)\"\)", body):
            indices[int(index.group(1))] = numbers(index.group(2))
        indices["variables"] = [variable.group(2) for variable in
                                sorted(re.finditer(r"variable_(\d) : (\w+);", body), key=lambda v: v.group(1))]
        found[match.group(1)] = indices
    return found


def setup_groups(text, port, clock):
    """Constraint tables of the setup checks of port against clock: {(group, edge): (start, end)}."""
    pin = re.search(r'pin\("%s"\)\s*\{' % re.escape(port), text)
    if not pin:
        sys.exit(f"model_bounds: no pin {port}")
    pin_end = block_end(text, pin.start())
    groups = {}
    for timing in re.finditer(r"timing\(\)\s*\{", text[pin.start():pin_end]):
        start = pin.start() + timing.start()
        end = block_end(text, start)
        body = text[start:end]
        if f'related_pin : "{clock}";' not in body or not re.search(r"timing_type : (setup|recovery)_rising;", body):
            continue
        for table in re.finditer(r"(rise|fall)_constraint\((\w+)\)\s*\{", body):
            table_start = start + table.start()
            groups[table.group(1)] = (table.group(2), table_start, block_end(text, table_start))
    if not groups:
        sys.exit(f"model_bounds: no setup check of {port} against {clock}")
    return groups


def read_values(body):
    match = re.search(r"values\((.*?)\);", body, re.S)
    return [numbers(row) for row in re.findall(r"\"([^\"]*)\"", match.group(1))]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    lower = 0
    while lower < len(axis) - 2 and point > axis[lower + 1]:
        lower += 1
    share = (point - axis[lower]) / (axis[lower + 1] - axis[lower])
    return lower, lower + 1, share


def resample(source, source_index, target_index):
    """Bilinear resampling of a table from one pair of axes onto another."""
    first, second = source_index.get(1, [0.0]), source_index.get(2, [0.0])
    result = []
    for row_point in target_index.get(1, [0.0]):
        row = []
        a, b, p = interpolate(first, None, row_point)
        for column_point in target_index.get(2, [0.0]):
            c, d, q = interpolate(second, None, column_point)
            top = source[a][c] + q * (source[a][d] - source[a][c])
            bottom = source[b][c] + q * (source[b][d] - source[b][c])
            row.append(top + p * (bottom - top))
        result.append(row)
    return result


def format_values(rows, indent):
    lines = [",".join(f"{value:.5f}".rstrip("0").rstrip(".") if value != 0 else "0" for value in row) for row in rows]
    return "values(" + (",\\\n" + indent).join(f'"{line}"' for line in lines) + ");"


def read_reader_arcs(path):
    """{(port, clock port): {(slew, load, transition): (late, early)}} from flow/reader_arcs.tcl."""
    arcs = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"model_bounds: unparsed line in {path}: {line.strip()}")
            port, clock, slew, load, transition, late, early = fields
            arcs.setdefault((port, clock), {})[(float(slew), float(load), transition)] = (float(late), float(early))
    return arcs


def clock_arc_groups(text, port, clock):
    """Timing groups of port's arcs from the rising edge of clock: [(start, end)]."""
    pin = re.search(r'pin\("%s"\)\s*\{' % re.escape(port), text)
    if not pin:
        sys.exit(f"model_bounds: no pin {port}")
    pin_end = block_end(text, pin.start())
    groups = []
    for timing in re.finditer(r"timing\(\)\s*\{", text[pin.start():pin_end]):
        start = pin.start() + timing.start()
        end = block_end(text, start)
        body = text[start:end]
        if f'related_pin : "{clock}";' in body and re.search(r"timing_type : rising_edge;", body):
            groups.append((start, end))
    return groups


def arc_table(arcs, port, axes, transition, role):
    """A cell_rise or cell_fall table by clock slew and total load, from the flat arrivals."""
    names = axes["variables"]
    if sorted(names) != ["input_net_transition", "total_output_net_capacitance"]:
        sys.exit(f"model_bounds: a clock arc table of {port} is by {names}, not by clock slew and load")
    rows, columns = axes[1], axes.get(2, [0.0])
    table = []
    for first in rows:
        row = []
        for second in columns:
            point = dict(zip(names, (first, second)))
            key = (point["input_net_transition"], point["total_output_net_capacitance"], transition)
            found = [value for (slew, load, edge), value in arcs.items()
                     if edge == transition and math.isclose(slew, key[0], abs_tol=1e-6)
                     and math.isclose(load, key[1], abs_tol=1e-6)]
            if len(found) != 1:
                sys.exit(f"model_bounds: no flat arrival of {port} at clock slew {key[0]}, load {key[1]}, {transition}")
            row.append(found[0][0 if role == "late" else 1])
        table.append(row)
    return table


def reader_edits(model, model_templates, reader_arcs):
    edits = []
    for (port, clock), arcs in sorted(reader_arcs.items()):
        groups = clock_arc_groups(model, port, clock)
        if len(groups) != 2:
            sys.exit(f"model_bounds: {port} has {len(groups)} arcs from the rising edge of {clock}, not two")
        tables = []
        for start, end in groups:
            body = model[start:end]
            found = {}
            for table in re.finditer(r"cell_(rise|fall)\((\w+)\)\s*\{", body):
                table_start = start + table.start()
                found[table.group(1)] = (table.group(2), table_start, block_end(model, table_start))
            if set(found) != {"rise", "fall"}:
                sys.exit(f"model_bounds: an arc of {port} from {clock} lacks cell_rise or cell_fall")
            tables.append(found)
        means = [sum(sum(row) / len(row) for row in read_values(model[tables[i]["rise"][1]:tables[i]["rise"][2]]))
                 for i in range(2)]
        late = 0 if means[0] >= means[1] else 1
        for index, found in enumerate(tables):
            role = "late" if index == late else "early"
            for transition, (template, start, end) in found.items():
                axes = model_templates[template]
                values = arc_table(arcs, port, axes, transition, role)
                old = read_values(model[start:end])
                body = model[start:end]
                match = re.search(r"values\(.*?\);", body, re.S)
                indent = re.search(r"\n([ \t]*)\"", body[match.start():]).group(1) if "\n" in match.group(0) else " "
                edits.append((start + match.start(), start + match.end(), format_values(values, indent)))
                print(f"model_bounds: {port} cell_{transition} from {clock}, {role} arc from flat timing: "
                      f"{old[0][0]:.3f} -> {values[0][0]:.3f} ns at the first point, "
                      f"largest change {max(abs(a - b) for r, s in zip(old, values) for a, b in zip(r, s)):.3f} ns")
    return edits


def bounds(sdc):
    """{port: clock} from the plain SDC's reset bounds."""
    with open(sdc) as handle:
        text = handle.read()
    clocks = {}
    for match in re.finditer(r"^set_input_delay -clock (\S+) .*\[get_ports \{?([^\]\}]*)\}?\]$", text, re.M):
        for port in match.group(2).split():
            clocks.setdefault(port, set()).add(match.group(1))
    result = {}
    pattern = r"^set_max_delay ([0-9.]+) -ignore_clock_latency -from \[get_ports \{?([^\]\}]*)\}?\] -to \[all_registers\]$"
    for match in re.finditer(pattern, text, re.M):
        for port in match.group(2).split():
            if len(clocks.get(port, ())) != 1:
                sys.exit(f"model_bounds: {port} has input delays on {sorted(clocks.get(port, ()))}, not on one clock")
            result[port] = next(iter(clocks[port]))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="model written with the built clock tree")
    parser.add_argument("--ideal", required=True, help="model written with ideal clocks")
    parser.add_argument("--sdc", required=True, help="plain SDC that the models were written from")
    parser.add_argument("--reader-arcs", required=True,
                        help="flat arrivals of the outputs that read other outputs (flow/reader_arcs.tcl)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.model) as handle:
        model = handle.read()
    with open(args.ideal) as handle:
        ideal = handle.read()
    model_templates, ideal_templates = templates(model), templates(ideal)

    edits = []
    for port, clock in sorted(bounds(args.sdc).items()):
        target, source = setup_groups(model, port, clock), setup_groups(ideal, port, clock)
        for edge, (template, start, end) in target.items():
            if edge not in source:
                sys.exit(f"model_bounds: no {edge} setup table of {port} in {args.ideal}")
            source_template, source_start, source_end = source[edge]
            values = resample(read_values(ideal[source_start:source_end]), ideal_templates[source_template],
                              model_templates[template])
            body = model[start:end]
            match = re.search(r"values\(.*?\);", body, re.S)
            indent = re.search(r"\n([ \t]*)\"", body[match.start():]).group(1) if "\n" in match.group(0) else " "
            edits.append((start + match.start(), start + match.end(), format_values(values, indent)))
            print(f"model_bounds: {port} {edge} setup against {clock} from the ideal-clock model")
    if not edits:
        sys.exit(f"model_bounds: no reset bound in {args.sdc}")
    reader_arcs = read_reader_arcs(args.reader_arcs)
    edits.extend(reader_edits(model, model_templates, reader_arcs))
    if not reader_arcs:
        print(f"model_bounds: no output reads another output ({args.reader_arcs})")
    for start, end, text in sorted(edits, reverse=True):
        model = model[:start] + text + model[end:]
    with open(args.output, "w") as handle:
        handle.write(model)


if __name__ == "__main__":
    main()
