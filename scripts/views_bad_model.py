#!/usr/bin/env python3
"""Write a copy of a timing model with one arc made faster, to see the views check fail.

The setup check of one input pin against its clock is lowered by the given amount in every
table entry, so that the pin reads that much more setup slack with the model than the
layout gives.
"""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__import__("os").path.abspath(__file__)))
from model_bounds import block_end, format_values, read_values, setup_groups  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--faster", type=float, default=0.020, help="ns taken off the setup check")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.model) as handle:
        model = handle.read()
    edits = []
    for edge, (_, start, end) in setup_groups(model, args.pin, args.clock).items():
        body = model[start:end]
        match = re.search(r"values\(.*?\);", body, re.S)
        values = [[value - args.faster for value in row] for row in read_values(body)]
        indent = re.search(r"\n([ \t]*)\"", body[match.start():]).group(1) if "\n" in match.group(0) else " "
        edits.append((start + match.start(), start + match.end(), format_values(values, indent)))
    for start, end, text in sorted(edits, reverse=True):
        model = model[:start] + text + model[end:]
    with open(args.output, "w") as handle:
        handle.write(model)
    print(f"views_bad_model: setup of {args.pin} against {args.clock} {args.faster * 1000:.0f} ps faster "
          f"in {len(edits)} tables of {args.output}")


if __name__ == "__main__":
    main()
