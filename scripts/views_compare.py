#!/usr/bin/env python3
"""Compare a level's timing models with its layout, port by port.

A wrapper with one instance of the block is timed twice in each mode and corner that has a
model: flat, with the final netlist and that corner's parasitics, and with the model. Both
runs take the level's plain SDC, the same driver on every input and the same output load.
The check fails where the model reads a port's setup or hold slack, or an APB read arc's
delay, more than OPTIMISM ps better than flat, where a port or arc is timed in one run only,
and where an input pin's load differs by more than 5% or 0.5 fF. Ports where the model reads
more than PESSIMISM ps worse are listed.

A miss of optimism that stays stands in the project's list of open items as a row of its own,
'views/LEVEL/CLOCK  FIGURE ns ...', which covers the ports and arcs timed against CLOCK in
every mode and corner up to FIGURE of optimism. Such a miss is reported as open. A miss that no
row covers, one beyond its row's figure, one of another kind (a port timed in one run only, a
pin load) and a row under which nothing misses fail the check.
"""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views_wrapper  # noqa: E402

ANALYSES = [("func", "slow"), ("func", "typ"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
DRIVER = ("sg13g2_buf_4", "A", "X")
OPTIMISM = 0.010
PESSIMISM = 0.050
LOAD_SHARE = 0.05
LOAD_FLOOR = 0.0005
ROW = re.compile(r"^views/(?P<level>[^/\s]+)/(?P<clock>[^/\s]+)$")


def model_file(views, design, mode, corner):
    name = f"{design}_{corner}.lib" if mode == "func" else f"{design}_{mode}_{corner}.lib"
    return os.path.join(views, name)


def run_sta(sta, script, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run([sta, "-no_splash", "-exit", script], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        sys.exit(f"views_compare: {log} ended with an error")


def analyse(args, mode, corner, model):
    work = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "views_compare.tcl")
    sdc = os.path.join(args.views, f"{args.design}.sdc" if mode == "func" else f"{args.design}_{mode}.sdc")
    common = dict(os.environ, COMPARE_INSTANCE="u_lgc", COMPARE_TOP="lgc_wrapper",
                  COMPARE_WRAPPER=os.path.join(args.work, "wrapper.v"), COMPARE_SDC=sdc,
                  COMPARE_SDC_OUT=os.path.join(work, "wrapper.sdc"))

    flat = dict(common, COMPARE_KIND="flat", COMPARE_LIB_FILES=args.libs[corner],
                COMPARE_NETLIST=os.path.join(args.views, f"{args.design}.v"),
                COMPARE_SPEF=os.path.join(args.work, f"wrapper_{corner}.spef"),
                COMPARE_RESULTS=os.path.join(work, "flat.tsv"))
    with_model = dict(common, COMPARE_KIND="model",
                      COMPARE_LIB_FILES=f"{args.cell_lib[corner]} {model}",
                      COMPARE_RESULTS=os.path.join(work, "model.tsv"))
    if not args.reuse:
        run_sta(args.sta, script, flat, os.path.join(work, "flat.log"))
        run_sta(args.sta, script, with_model, os.path.join(work, "model.log"))
    flat_results = read_results(flat["COMPARE_RESULTS"])
    wires = port_net_capacitance(flat["COMPARE_SPEF"])
    for name, port in flat_results["ports"].items():
        net = re.sub(r"^([^\[]+)", r"\1_driven", name) if port["direction"] == "input" else name
        if net not in wires:
            sys.exit(f"views_compare: no net {net} in {flat['COMPARE_SPEF']}")
        port["load"] += wires[net]
    return flat_results, read_results(with_model["COMPARE_RESULTS"])


def port_net_capacitance(spef):
    """Total capacitance of each of the wrapper's own nets in its SPEF, coupling included: {net: pF}."""
    names, totals = {}, {}
    section = None
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = None
                continue
            if line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                net = names.get(net, net)
                if "/" not in net:
                    totals[net] = float(total)
                section = None
                continue
            if section == "map" and line.startswith("*"):
                index, name = line.split(None, 1)
                names[index] = name.strip()
    if not totals:
        sys.exit(f"views_compare: no port nets in {spef}")
    return totals


def number(text):
    return math.inf if text in ("INF", "inf") else float(text)


def read_results(path):
    ports = {}
    arcs = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 8:
                name, direction, setup, hold, load, setup_clock, hold_clock = fields[1:]
                clock = setup == "clock"
                ports[name] = dict(direction=direction, clock=clock, load=float(load),
                                   setup=None if clock else number(setup),
                                   hold=None if clock else number(hold),
                                   setup_clock=setup_clock, hold_clock=hold_clock)
            elif fields[0] == "arc" and len(fields) == 5:
                arcs[(fields[1], fields[2])] = (float(fields[3]), fields[4])
            else:
                sys.exit(f"views_compare: unparsed line in {path}: {line.strip()}")
    if not ports:
        sys.exit(f"views_compare: no ports in {path}")
    return dict(ports=ports, arcs=arcs)


def read_rows(path, level):
    """This level's rows of the list of open items: {clock: (key, figure in ns)}."""
    rows = {}
    if not path or not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            match = ROW.match(key)
            if not match or match.group("level") != level:
                continue
            figure = re.match(r"\+?([0-9]*\.[0-9]+) ns\b", reason.strip())
            if not figure:
                sys.exit(f"views_compare: the row {key} in {path} does not start its reason with its figure, as in '0.020 ns'")
            if match.group("clock") in rows:
                sys.exit(f"views_compare: two rows for {key} in {path}")
            rows[match.group("clock")] = (key, float(figure.group(1)))
    return rows


def judge(failures, rows):
    """Splits the misses into those that a row covers and those that fail: (open, failed)."""
    listed, failed = [], []
    for failure in failures:
        clock, optimism = failure.get("clock"), failure.get("optimism")
        if clock in rows and optimism is not None:
            key, figure = rows[clock]
            if optimism <= figure:
                listed.append(f"{failure['text']} (row {key}, {figure:.3f} ns)")
                failure["row"] = key
                continue
            failed.append(f"{failure['text']}: {optimism * 1000:.1f} ps is beyond the {figure:.3f} ns of row {key}")
            continue
        reason = (f"no row views/LEVEL/{clock} covers it" if optimism is not None and clock not in ("-", None)
                  else "no row can cover it")
        failed.append(f"{failure['text']}: {reason}")
    return listed, failed


def compare(flat, model):
    failures = []
    pessimistic = []
    worst = {}

    def track(kind, port, difference):
        best = worst.setdefault(kind, {"optimism": (-math.inf, ""), "pessimism": (math.inf, "")})
        if difference > best["optimism"][0]:
            best["optimism"] = (difference, port)
        if difference < best["pessimism"][0]:
            best["pessimism"] = (difference, port)

    for port in sorted(set(flat["ports"]) | set(model["ports"])):
        if port not in flat["ports"] or port not in model["ports"]:
            failures.append(f"{port}: in one run only")
            continue
        one, other = flat["ports"][port], model["ports"][port]
        if one["direction"] == "input":
            limit = max(LOAD_SHARE * one["load"], LOAD_FLOOR)
            if abs(other["load"] - one["load"]) > limit:
                failures.append(dict(text=f"{port}: model pin {other['load'] * 1000:.2f} fF, "
                                          f"flat net {one['load'] * 1000:.2f} fF"))
        if one["clock"] or other["clock"]:
            if one["clock"] != other["clock"]:
                failures.append(dict(text=f"{port}: a clock in one run only"))
            continue
        for kind in ("setup", "hold"):
            a, b = one[kind], other[kind]
            if math.isinf(a) and math.isinf(b):
                continue
            if math.isinf(a) or math.isinf(b):
                failures.append(dict(text=f"{port}: {kind} timed {'flat' if math.isinf(b) else 'with the model'} only"))
                continue
            difference = b - a
            track(kind, port, difference)
            if difference > OPTIMISM:
                failures.append(dict(text=f"{port}: {kind} {b:+.3f} ns with the model, {a:+.3f} ns flat",
                                     clock=one[f"{kind}_clock"], optimism=difference))
            elif difference < -PESSIMISM:
                pessimistic.append((port, kind, a, b))

    for arc in sorted(set(flat["arcs"]) | set(model["arcs"])):
        name = f"{arc[0]} -> {arc[1]}"
        if arc not in flat["arcs"] or arc not in model["arcs"]:
            failures.append(dict(text=f"{name}: arc in one run only"))
            continue
        (flat_delay, clock), (model_delay, _) = flat["arcs"][arc], model["arcs"][arc]
        difference = flat_delay - model_delay
        track("arc", name, difference)
        if difference > OPTIMISM:
            failures.append(dict(text=f"{name}: {model_delay:.3f} ns with the model, {flat_delay:.3f} ns flat",
                                 clock=clock, optimism=difference))
        elif difference < -PESSIMISM:
            pessimistic.append((name, "arc", flat_delay, model_delay))
    return failures, pessimistic, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", default="lgc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--libs", nargs=2, action="append", required=True, metavar=("CORNER", "FILES"))
    parser.add_argument("--cell-lib", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--model", nargs=3, action="append", default=[], metavar=("MODE", "CORNER", "FILE"),
                        help="time this model in place of the level's own for one mode and corner")
    parser.add_argument("--level", required=True, help="the level's name in the rows of the list of open items")
    parser.add_argument("--pending", default="signoff/pending", help="the list of open items")
    parser.add_argument("--reuse", action="store_true",
                        help="judge the timing results already in the work folder again, without timing")
    args = parser.parse_args()
    args.libs = dict(args.libs)
    args.cell_lib = dict(args.cell_lib)
    replaced = {(mode, corner): path for mode, corner, path in args.model}
    start = time.time()

    rows = read_rows(args.pending, args.level)
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.views, f"{args.design}.v")
    if not args.reuse:
        ports = views_wrapper.read_ports(netlist, args.design)
        views_wrapper.write_wrapper(ports, args.design, "lgc_wrapper", "u_lgc",
                                    os.path.join(args.work, "wrapper.v"), DRIVER)
        driven = {bit for direction, width, name in ports if direction == "input"
                  for bit, _ in views_wrapper.bits(width, name)}
        for corner in sorted({corner for _, corner in ANALYSES}):
            views_wrapper.rewrite_spef(os.path.join(args.views, f"{args.design}_{corner}.spef"),
                                       os.path.join(args.work, f"wrapper_{corner}.spef"), "lgc_wrapper", "u_lgc",
                                       driven, DRIVER[2])

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode, corner in ANALYSES:
            model = replaced.get((mode, corner), model_file(args.views, args.design, mode, corner))
            if not os.path.exists(model):
                sys.exit(f"views_compare: no model {model}")
            jobs[(mode, corner)] = (model, pool.submit(analyse, args, mode, corner, model))
        results = {key: (model, future.result()) for key, (model, future) in jobs.items()}

    lines = [f"Timing models of {args.views} against the flat layout, "
             f"fail above {OPTIMISM * 1000:.0f} ps optimism, list above {PESSIMISM * 1000:.0f} ps pessimism",
             "", f"{'mode':<6} {'corner':<6} {'ports':>5} {'arcs':>4}  "
             f"{'setup optimism / pessimism (ns, port)':<60} {'hold optimism / pessimism (ns, port)':<60} "
             f"{'APB arc optimism / pessimism (ns)':<40} verdict"]
    failed = 0
    listed_count = 0
    used_rows = set()
    details = []
    for mode, corner in ANALYSES:
        model, (flat, with_model) = results[(mode, corner)]
        misses, pessimistic, worst = compare(flat, with_model)
        listed, failures = judge(misses, rows)
        listed_count += len(listed)
        used_rows.update(miss["row"] for miss in misses if "row" in miss)
        cells = []
        for kind in ("setup", "hold", "arc"):
            if kind not in worst:
                cells.append("none timed")
                continue
            optimism, pessimism = worst[kind]["optimism"], worst[kind]["pessimism"]
            if kind == "arc":
                cells.append(f"{optimism[0]:+.3f} / {pessimism[0]:+.3f}")
            else:
                cells.append(f"{optimism[0]:+.3f} {optimism[1]} / {pessimism[0]:+.3f} {pessimism[1]}")
        verdict = "FAIL" if failures else "OPEN" if listed else "PASS"
        failed += bool(failures)
        timed = sum(1 for port in flat["ports"].values() if not port["clock"])
        lines.append(f"{mode:<6} {corner:<6} {timed:>5} {len(flat['arcs']):>4}  {cells[0]:<60} {cells[1]:<60} "
                     f"{cells[2]:<40} {verdict}")
        details.append(f"{mode} {corner}: model {model}")
        for failure in failures:
            details.append(f"  FAIL {failure}")
        for miss in listed:
            details.append(f"  OPEN {miss}")
        for name, kind, a, b in pessimistic:
            details.append(f"  WORSE {name}: {kind} {b:+.3f} ns with the model, {a:+.3f} ns flat, {b - a:+.3f}")
    lines.append("")
    lines.append("Optimism is the model's slack less the flat slack (for arcs, the flat delay less the model's).")
    lines.append("")
    stale = sorted(key for key, _ in rows.values() if key not in used_rows)
    for key in stale:
        details.append(f"FAIL row {key} in {args.pending}: nothing misses under it; remove it")
    lines.extend(details)
    lines.append("")
    verdict = "FAIL" if failed or stale else "OPEN" if listed_count else "PASS"
    lines.append(f"VIEWS COMPARE {verdict}: {len(ANALYSES) - failed} of {len(ANALYSES)} analyses within the limits "
                 f"or the rows of {args.pending}, {listed_count} listed misses open, {len(stale)} rows with no miss, "
                 f"{time.time() - start:.0f} s")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3 + len(ANALYSES)] + [line for line in details if line.startswith("FAIL row")] + lines[-1:]))
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
