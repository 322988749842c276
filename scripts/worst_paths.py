#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")


def fail(message):
    print(f"worst-paths: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# PATHS
# A path of the sign-off timing report runs from its Startpoint line to its slack line. The
# data path starts at the startpoint's output (or the input port) and ends at the arrival.
def read_paths(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    paths = []
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "rows": [], "arrived": False}
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split()[2]
        elif "data arrival time" in line:
            current["arrived"] = True
        elif not current["arrived"]:
            match = ROW.match(line)
            if match:
                current["rows"].append((float(match.group(1)), match.group(4), match.group(5) or ""))
        match = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and current is not None:
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None
    if not paths:
        fail(f"{path} holds no path")
    return paths


def limiting_stage(path):
    start = path["start"]
    first = None
    for index, (delay, pin, cell) in enumerate(path["rows"]):
        if pin == start or (pin.startswith(start + "/") and not pin.endswith("/CLK")):
            first = index
            break
    if first is None:
        fail(f"no data path row from {start} to {path.get('end')}")
    rows = path["rows"][first:]
    delay, pin, cell = max(rows, key=lambda row: row[0])
    total = sum(row[0] for row in rows)
    return f"{pin} ({cell}) {delay:.3f} of {total:.3f} ns" if cell else f"{pin} {delay:.3f} of {total:.3f} ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=Path, nargs="+", help="setup.rpt or hold.rpt of the sign-off run")
    parser.add_argument("--count", type=int, default=5)
    options = parser.parse_args()

    # A path that two modes time alike is listed once, with both modes.
    paths = {}
    for report in options.reports:
        mode = report.parent.parent.name
        for path in read_paths(report):
            key = (path["start"], path["end"], path["slack"])
            if key in paths:
                paths[key]["modes"].append(mode)
            else:
                path["modes"] = [mode]
                paths[key] = path
    ordered = sorted(paths.values(), key=lambda path: path["slack"])
    print(f"{'slack':>7}  {'mode':<11} {'startpoint':<48} {'endpoint':<52} largest stage")
    for path in ordered[:options.count]:
        modes = ", ".join(path["modes"])
        print(f"{path['slack']:7.3f}  {modes:<11} {path['start']:<48} {path['end']:<52} {limiting_stage(path)}")


if __name__ == "__main__":
    main()
