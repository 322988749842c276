#!/usr/bin/env python3
"""Give a timing model's reset pins the tables that their bound needs.

The plain SDC bounds each reset from its port to the registers with set_max_delay and
-ignore_clock_latency. Written with the built clock tree, the model's setup check of a reset
pin has the tree's latency folded in, so a bound on that pin at the top level, which ignores
clock latency, would count it once too often. For each bounded port the setup tables are
therefore taken from a second model written with ideal clocks, which hold the data delay and
the registers' setup or recovery time alone. The top level bounds the pin as the integration
notes say. Every other line of the model is kept.
"""

import argparse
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
    for start, end, text in sorted(edits, reverse=True):
        model = model[:start] + text + model[end:]
    with open(args.output, "w") as handle:
        handle.write(model)


if __name__ == "__main__":
    main()
