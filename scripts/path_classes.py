#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from worst_paths import limiting_stage, read_paths  # noqa: E402


def fail(message):
    print(f"path-classes: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# SECTIONS
# The layout flow writes one section a class, each headed '### NAME' and holding the worst
# setup path of the class.
def read_sections(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    sections = []
    for line in path.read_text().splitlines(keepends=True):
        if line.startswith("### "):
            sections.append([line[4:].strip(), []])
        elif sections:
            sections[-1][1].append(line)
    if not sections:
        fail(f"{path} holds no class")
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, help="STAGE_classes.rpt of the layout flow")
    options = parser.parse_args()

    scratch = options.report.with_suffix(".section")
    print(f"{'class':<58} {'slack':>7}  {'endpoint':<50} largest stage")
    for name, lines in read_sections(options.report):
        # Crossings have no hold check, and the timer says so in the section.
        if any(line.strip() == "No paths found." for line in lines):
            print(f"{name:<58} {'-':>7}  no path")
            continue
        scratch.write_text("".join(lines))
        paths = read_paths(scratch)
        path = min(paths, key=lambda entry: entry["slack"])
        print(f"{name:<58} {path['slack']:7.3f}  {path['end']:<50} {limiting_stage(path)}")
    scratch.unlink()


if __name__ == "__main__":
    main()
