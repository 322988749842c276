#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
SRAM_CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m55C",
}
SRAMS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")
SRAM_INSTANCES = 10


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def fail(message):
    print(f"clock skew: FAIL: {message}")
    sys.exit(1)


def main():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
    parser = argparse.ArgumentParser(description="Clock arrival, skew and insertion delay of pix_clk at every corner.")
    parser.add_argument("def_file", nargs="?", default="build/lgc/final.def")
    parser.add_argument("--limit", type=float, default=0.6, help="largest skew in ns")
    parser.add_argument("--sdc", default="constraints/lgc_func.sdc")
    parser.add_argument("--clock", default="pix_clk")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--work", default="build/lgc/checks/clock_skew")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds a corner")
    parser.add_argument("--sram-before-r2", action="store_true",
                        help="fail if an SRAM clock arrives after the mean of its R2 registers at slow")
    args = parser.parse_args()
    if args.sram_before_r2 and "slow" not in args.corners:
        fail("--sram-before-r2 needs the slow corner")

    def_file = Path(args.def_file).absolute()
    sdc = Path(args.sdc).absolute()
    lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef",
            *(platform / f"lef/{sram}.lef" for sram in SRAMS)]
    rc_rules = platform / "rcx_patterns.rules"
    rc_estimate = platform / "setRC.tcl"
    script = Path(__file__).resolve().with_suffix(".tcl")
    for path in [def_file, sdc, script, rc_estimate, *lefs]:
        if not path.is_file():
            fail(f"missing file {path}")

    work = Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    print(f"clock skew: {def_file}, clock {args.clock}, limit {args.limit:.3f} ns, late arrivals with the SDC's derates")

    worst = None
    failures = []
    r2_sets = None
    worst_order = None
    for corner in args.corners:
        libs = [pdk / f"sg13g2_stdcell/lib/sg13g2_stdcell_{CORNERS[corner]}.lib",
                *(pdk / f"sg13g2_sram/lib/{sram}_{SRAM_CORNERS[corner]}.lib" for sram in SRAMS)]
        for path in libs:
            if not path.is_file():
                fail(f"missing file {path}")
        report = work / f"arrivals_{corner}.rpt"
        log = work / f"clock_skew_{corner}.log"
        report.unlink(missing_ok=True)
        environment = dict(os.environ,
                           SKEW_DEF=str(def_file), SKEW_SDC=str(sdc), SKEW_CLOCK=args.clock,
                           SKEW_LEFS=" ".join(map(str, lefs)), SKEW_LIBS=" ".join(map(str, libs)),
                           SKEW_RC_RULES=str(rc_rules) if rc_rules.is_file() else "",
                           SKEW_RC_TCL=str(rc_estimate), SKEW_CORNER=corner,
                           SKEW_WORK=str(work), SKEW_REPORT=str(report))
        command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)]
        try:
            with log.open("w") as out:
                result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                        timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"{corner}: openroad ran past {args.timeout:g} s, log in {log}")
        text = log.read_text(errors="replace")

        # Judge the log
        summary = re.search(r"^SKEW_SUMMARY sinks (\d+) registers (\d+) srams (\d+) unreached (\d+) "
                            r"min ([-\d.]+) (\S+) max ([-\d.]+) (\S+) skew ([-\d.]+)$", text, re.M)
        parasitics = re.search(r"^SKEW_PARASITICS (.*)$", text, re.M)
        if result.returncode != 0 or summary is None or parasitics is None:
            errors = [line for line in text.splitlines() if "ERROR" in line or "Error" in line][:5]
            fail(f"{corner}: no arrivals (openroad exit {result.returncode}), log in {log}"
                 + "".join(f"\n  {line}" for line in errors))
        sinks, registers, srams, unreached = map(int, summary.group(1, 2, 3, 4))
        earliest, latest, skew = float(summary.group(5)), float(summary.group(7)), float(summary.group(9))
        print(f"clock skew: {corner}: parasitics {parasitics.group(1)}")
        print(f"clock skew: {corner}: {sinks} sinks ({registers} register clock pins, {srams} SRAM A_CLK pins), "
              f"{unreached} unreached")
        for match in re.finditer(r"^SKEW_SRAM (\S+) ([-\d.]+)$", text, re.M):
            print(f"clock skew: {corner}:   {match.group(1):<48} {float(match.group(2)):.3f} ns")
        print(f"clock skew: {corner}: earliest {earliest:.3f} ns at {summary.group(6)}")
        print(f"clock skew: {corner}: latest   {latest:.3f} ns at {summary.group(8)}")
        print(f"clock skew: {corner}: insertion delay {earliest:.3f} to {latest:.3f} ns, "
              f"skew {skew:.3f} ns (limit {args.limit:.3f}), arrivals in {report}")
        if srams != SRAM_INSTANCES or registers == 0:
            failures.append(f"{corner}: {registers} registers and {srams} SRAMs found")
        if unreached:
            failures.append(f"{corner}: {unreached} sinks get no clock")
        if skew > args.limit:
            failures.append(f"{corner}: skew {skew:.3f} ns over {args.limit:.3f} ns")
        if worst is None or skew > worst[1]:
            worst = (corner, skew)

        # SRAM clock against its R2 registers
        r2_lines = [line for line in text.splitlines() if line.startswith("SKEW_R2")]
        rows = {}
        for match in re.finditer(r"^SKEW_R2_SRAM (\S+) (\S+) registers (\d+) buffers (\d+) inverters (\d+) "
                                 r"outputs (\d+) unmatched (\d+)$", text, re.M):
            count, buffers, inverters, outputs, unmatched = map(int, match.group(3, 4, 5, 6, 7))
            rows[match.group(1)] = {"arrival": match.group(2), "count": count, "buffers": buffers,
                                    "inverters": inverters, "outputs": outputs, "unmatched": unmatched,
                                    "registers": {}}
        registers_parsed = 0
        for match in re.finditer(r"^SKEW_R2 (\S+) (\S+) (\S+)$", text, re.M):
            if match.group(1) not in rows:
                fail(f"{corner}: R2 register {match.group(2)} of unknown SRAM {match.group(1)}, log in {log}")
            rows[match.group(1)]["registers"][match.group(2)] = match.group(3)
            registers_parsed += 1
        if len(rows) + registers_parsed != len(r2_lines):
            fail(f"{corner}: unparsed R2 lines in {log}")
        if len(rows) != SRAM_INSTANCES:
            failures.append(f"{corner}: R2 search ran for {len(rows)} of {SRAM_INSTANCES} SRAMs")

        print(f"clock skew: {corner}: SRAM clock against the mean of its R2 registers' clocks (ns)")
        print(f"clock skew: {corner}:   {'SRAM clock pin':<36} {'A_CLK':>6} {'mean':>6} {'min':>6} {'max':>6} "
              f"{'A_CLK-mean':>10} {'R2':>4} {'bits':>4} {'unmatched':>9} {'buffers':>7} {'inverters':>9}  R2 buses")
        sets = {}
        for sram, row in sorted(rows.items()):
            registers = row["registers"]
            sets[sram] = set(registers)
            if len(registers) != row["count"]:
                fail(f"{corner}: {sram}: {row['count']} R2 registers announced, {len(registers)} listed in {log}")
            if row["unmatched"]:
                failures.append(f"{corner}: {sram}: {row['unmatched']} of {row['outputs']} read data pins "
                                f"reach no R2 register")
            if not registers:
                failures.append(f"{corner}: {sram}: no R2 register found")
                print(f"clock skew: {corner}:   {sram:<36} no R2 register found")
                continue
            arrival = number(row["arrival"])
            arrivals = [number(value) for value in registers.values()]
            missing = arrivals.count(None) + (arrival is None)
            if missing:
                failures.append(f"{corner}: {sram}: {missing} of its {len(arrivals) + 1} clock pins "
                                f"(A_CLK and R2) without an arrival")
                print(f"clock skew: {corner}:   {sram:<36} {missing} clock pins without an arrival")
                continue
            mean = sum(arrivals) / len(arrivals)
            difference = arrival - mean
            buses = {}
            for name in registers:
                bus = re.sub(r"\[\d+\](\$.*)?$", "", name.replace("\\", ""))
                buses[bus] = buses.get(bus, 0) + 1
            names = ", ".join(f"{bus} ({count})" for bus, count in sorted(buses.items()))
            print(f"clock skew: {corner}:   {sram:<36} {arrival:6.3f} {mean:6.3f} {min(arrivals):6.3f} "
                  f"{max(arrivals):6.3f} {difference:10.3f} {len(registers):4d} {row['outputs']:4d} "
                  f"{row['unmatched']:9d} {row['buffers']:7d} {row['inverters']:9d}  {names}"
                  f"{'  LATE' if difference > 0 else ''}")
            if corner == "slow":
                if worst_order is None or difference > worst_order[1]:
                    worst_order = (sram, difference)
                if args.sram_before_r2 and difference > 0:
                    failures.append(f"slow: {sram} arrives {difference:.3f} ns after the mean of its R2 registers")

        # The netlist is one for all corners, so are the R2 sets.
        if r2_sets is not None and sets != r2_sets:
            failures.append(f"{corner}: R2 registers differ from the first corner's")
        r2_sets = sets

    if failures:
        fail("; ".join(failures))
    if args.sram_before_r2:
        print(f"clock skew: slow: every SRAM clock at or before the mean of its R2 registers, "
              f"largest A_CLK-mean {worst_order[1]:.3f} ns at {worst_order[0]}")
    print(f"clock skew: PASS, worst skew {worst[1]:.3f} ns at {worst[0]} within {args.limit:.3f} ns")


if __name__ == "__main__":
    main()
