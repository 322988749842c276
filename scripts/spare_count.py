#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_\d+$")
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}


# The plan's figures: each area's clusters times its mix, and the flops
def planned(settings):
    plan = Counter()
    if not settings.get("SPARE_FIELD", ""):
        return plan
    general = settings["SPARE_MIX"].split()
    drive = settings["SPARE_MIX_DRIVE"].split()
    clusters = settings["SPARE_CLUSTERS"].split()
    for area, count in zip(clusters[::2], clusters[1::2]):
        mix = drive if area == "drive" else general
        for kind, per_cluster in zip(mix[::2], mix[1::2]):
            plan[kind] += int(per_cluster) * int(count)
    flops = settings["SPARE_FLOPS"].split()
    plan["flop"] += sum(int(count) for count in flops[1::2])
    return plan


# Spare flops stay free for the tree builder, so repair may give one a stronger drive of the
# same scan flop.
def master_fits(kind, master, settings):
    if kind == "flop":
        family = re.sub(r"_\d+$", "", settings.get("SPARE_FLOP", "sg13g2_sdfrbpq_1"))
        return re.fullmatch(rf"{family}_\d+", master) is not None
    return master == f"sg13g2_{kind}_1"


# Spares in a DEF's components by type. A spare whose master is not its type's counts as
# a stray under its own name, so that a swapped cell fails too.
def counted(components, settings):
    found = Counter()
    ties = 0
    strays = []
    for name, (master, _) in components.items():
        match = SPARE_NAME.match(name.replace("\\", ""))
        if not match:
            continue
        kind = match.group(1)
        if kind == "tie":
            if master in TIE_MASTERS:
                ties += 1
            else:
                strays.append(name)
        elif master_fits(kind, master, settings):
            found[kind] += 1
        else:
            strays.append(name)
    return found, ties, strays


def compare(components, settings, report):
    plan = planned(settings)
    found, ties, strays = counted(components, settings)
    for kind in sorted(set(plan) | set(found)):
        report(f"spare {kind}", str(found[kind]), found[kind] == plan[kind], f"plan {plan[kind]}")
    report("spare tie cells", str(ties), True, "reported")
    report("spares of the wrong master", str(len(strays)), not strays, ", ".join(strays[:4]))


def main():
    from check_floorplan import Def, failures, read_settings, report

    parser = argparse.ArgumentParser(description="Counts the spare cells of a DEF by type against the plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        design = Def(arguments.def_file)
    except (OSError, KeyError, AttributeError) as error:
        print(f"FAIL  spare count: cannot read the inputs: {error}")
        return 1
    try:
        compare(design.components, settings, report)
    except (KeyError, ValueError) as error:
        print(f"FAIL  spare plan unreadable: {error}")
        return 1
    print(f"\n{len(failures)} failed" if failures else "\nspare count passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
