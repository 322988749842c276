#!/usr/bin/env python3
"""Renew a level's rows of the sign-off record from a sign-off run's report."""
import argparse
import csv
import json
import sys
from pathlib import Path

FIGURES = [
    "bench_latency_cycles", "bench_mpixel_per_s", "cell_area_um2", "core_area_um2", "die_area_um2",
    "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw",
    "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--record", default="runs/signoff.csv")
    args = parser.parse_args()

    report = json.loads(Path(args.report).read_text())
    if report.get("verdict") != "PASS":
        sys.exit(f"{args.report}: verdict {report.get('verdict')!r}, only a passing run is recorded")
    name = report["name"]
    figures = report["figures"]
    missing = [figure for figure in FIGURES if figure not in figures]
    if missing:
        sys.exit(f"{args.report}: no figure {', '.join(missing)}")

    with open(args.record, newline="") as handle:
        rows = [row for row in csv.reader(handle)]
    header, rows = rows[0], [row for row in rows[1:] if row[0] != name]
    rows += [[name, figure, f"{figures[figure]:.6g}"] for figure in FIGURES]
    rows.sort(key=lambda row: (row[0], row[1]))
    with open(args.record, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows([header] + rows)
    print(f"{args.record}: {len(FIGURES)} figures of {name} from {args.report}")


if __name__ == "__main__":
    main()
