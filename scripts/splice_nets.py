#!/usr/bin/env python3
"""Copy the wiring of named nets from one DEF into another of the same design."""

import argparse
import sys


def net_entries(lines):
    """Start and end line of every entry in the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if not inside:
            if stripped.startswith("NETS "):
                inside = True
            continue
        if stripped.startswith("END NETS"):
            break
        if start is None and stripped.startswith("- "):
            start = number
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, number)
            start = None
    return entries


def connections(entry):
    """The pins of a net entry, which come before its first option."""
    pins = " ".join(entry).split(" + ")[0].split("(")[1:]
    return sorted(" ".join(pin.split()) for pin in pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF that takes the wiring")
    parser.add_argument("--routed", required=True, help="DEF that holds the routed nets")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as names:
        nets = [name.strip() for name in names if name.strip()]
    with open(arguments.base) as base_file:
        base = base_file.readlines()
    with open(arguments.routed) as routed_file:
        routed = routed_file.readlines()
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    # The connections of each net must agree, since only the wiring is taken over.
    replacements = {}
    for name in nets:
        if name not in base_entries or name not in routed_entries:
            print(f"net {name} is missing from {'the base' if name not in base_entries else 'the routed'} DEF",
                  file=sys.stderr)
            return 1
        base_start, base_end = base_entries[name]
        routed_start, routed_end = routed_entries[name]
        if connections(base[base_start:base_end + 1]) != connections(routed[routed_start:routed_end + 1]):
            print(f"net {name} has other connections in the routed DEF", file=sys.stderr)
            return 1
        replacements[base_start] = (base_end, routed[routed_start:routed_end + 1])

    output = []
    number = 0
    while number < len(base):
        if number in replacements:
            end, entry = replacements[number]
            output.extend(entry)
            number = end + 1
        else:
            output.append(base[number])
            number += 1
    with open(arguments.output, "w") as target:
        target.writelines(output)
    print(f"{len(replacements)} nets spliced into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
