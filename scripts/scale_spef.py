#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file, for the corners that the extraction rules lack."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--capacitance-scale", type=float, required=True)
    arguments = parser.parse_args()
    scale = arguments.capacitance_scale

    # The header keeps C_UNIT at 1 PF: a scaled unit is read by some timers and refused by others.
    section = None
    nets = 0
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        for line in source:
            if line.startswith("*"):
                words = line.split()
                keyword = words[0]
                if keyword == "*D_NET":
                    words[-1] = f"{float(words[-1]) * scale:.6g}"
                    line = " ".join(words) + "\n"
                    nets += 1
                elif keyword == "*C_UNIT" and words[1:] != ["1", "PF"]:
                    sys.exit(f"{arguments.input}: capacitance unit {' '.join(words[1:])}, expected 1 PF")
                if keyword in ("*CAP", "*RES", "*CONN", "*END", "*D_NET"):
                    section = keyword
            elif section == "*CAP" and line.strip():
                words = line.split()
                words[-1] = f"{float(words[-1]) * scale:.6g}"
                line = " ".join(words) + "\n"
            target.write(line)

    print(f"{arguments.output}: {nets} nets, capacitance times {scale}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
