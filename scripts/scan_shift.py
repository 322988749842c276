#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 40.0
CHAIN_CLOCKS = ("pix_clk", "apb_clk")


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def read_chains(report):
    chains = []
    members = {}
    in_members = False
    for line in report.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "members":
            in_members = True
            continue
        if in_members:
            members.setdefault(int(words[0]), []).append(words[1].replace("\\", ""))
        elif words[0].isdigit():
            chains.append((int(words[0]), words[1], int(words[2])))
    if not chains:
        fail(f"no chains found in {report}")
    for index, clock, length in chains:
        if clock not in CHAIN_CLOCKS:
            fail(f"chain {index} is on an unknown clock {clock}")
        if len(members.get(index, [])) != length:
            fail(f"chain {index} lists {len(members.get(index, []))} members for a length of {length}")
    return sorted(chains), members


def read_scan_flops(netlist):
    names = set()
    for match in re.finditer(r"^\s*\w+\s+\\?(\S+)\s*\(([^;]*);", netlist.read_text(), re.M):
        if re.search(r"\.SCD\s*\(", match.group(2)):
            names.add(match.group(1))
    return names


# A 31-bit LFSR per chain, seeded by the chain number, so that no two chains
# carry the same sequence and no shift by another length can match.
def write_testbench(path, chains, cycles):
    lines = []
    add = lines.append
    add("`timescale 1ns/10ps")
    add("module scan_shift_tb;")
    add("")
    add("  logic pix_clk = 1'b0;")
    add("  logic apb_clk = 1'b0;")
    add("  logic [7:0] scan_in = 8'd0;")
    add("  wire [7:0] scan_out;")
    add("  wire [95:0] drv_data;")
    add("  wire drv_valid, drv_line_start, drv_frame_start;")
    add("  wire [31:0] apb_prdata;")
    add("  wire apb_pready, apb_pslverr;")
    add("")
    add("  lgc dut (")
    add("    .pix_clk (pix_clk), .pix_rst_n (1'b1), .pix_data (72'd0), .pix_valid (1'b0),")
    add("    .pix_line_start (1'b0), .pix_frame_start (1'b0),")
    add("    .drv_data (drv_data), .drv_valid (drv_valid), .drv_line_start (drv_line_start),")
    add("    .drv_frame_start (drv_frame_start),")
    add("    .apb_clk (apb_clk), .apb_rst_n (1'b1), .apb_psel (1'b0), .apb_penable (1'b0),")
    add("    .apb_pwrite (1'b0), .apb_paddr (16'd0), .apb_pwdata (32'd0), .apb_pstrb (4'd0),")
    add("    .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),")
    add("    .scan_en (1'b1), .scan_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)")
    add("  );")
    add("")
    add("  // SHIFT CLOCKS")
    add(f"  always #{SHIFT_PERIOD_NS / 2:.1f} begin")
    add("    pix_clk = ~pix_clk;")
    add("    apb_clk = ~apb_clk;")
    add("  end")
    add("")
    add("  // PATTERNS AND COMPARISON")
    add(f"  localparam int CHAINS = {len(chains)};")
    add(f"  localparam int CYCLES = {cycles};")
    lengths = ", ".join(str(length) for _, _, length in chains)
    add(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    add("  logic [30:0] lfsr [CHAINS];")
    add("  logic sent [CHAINS][CYCLES];")
    add("  int compared [CHAINS];")
    add("  int mismatches [CHAINS];")
    add("  int unknown [CHAINS];")
    add("  int first_miss [CHAINS];")
    add("")
    add("  initial begin")
    add("    int total_mismatches;")
    add("    for (int k = 0; k < CHAINS; k++) begin")
    add("      lfsr[k] = 31'h1234567 ^ (31'(k + 1) * 31'h0101_0357);")
    add("      compared[k] = 0;")
    add("      mismatches[k] = 0;")
    add("      unknown[k] = 0;")
    add("      first_miss[k] = -1;")
    add("    end")
    add("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    add("      @(negedge pix_clk);")
    add("      for (int k = 0; k < CHAINS; k++) begin")
    add("        if (cycle >= LENGTH[k]) begin")
    add("          compared[k]++;")
    add("          if (scan_out[k] !== sent[k][cycle - LENGTH[k]]) begin")
    add("            mismatches[k]++;")
    add("            if ($isunknown(scan_out[k]))")
    add("              unknown[k]++;")
    add("            if (first_miss[k] < 0)")
    add("              first_miss[k] = cycle;")
    add("          end")
    add("        end")
    add("        sent[k][cycle] = lfsr[k][30];")
    add("        scan_in[k] = lfsr[k][30];")
    add("        lfsr[k] = {lfsr[k][29:0], lfsr[k][30] ^ lfsr[k][27]};")
    add("      end")
    add("    end")
    add("    total_mismatches = 0;")
    add("    for (int k = 0; k < CHAINS; k++) begin")
    add('      $display("SCAN_CHAIN %0d length %0d compared %0d mismatches %0d unknown %0d first_miss %0d",')
    add("               k, LENGTH[k], compared[k], mismatches[k], unknown[k], first_miss[k]);")
    add("      total_mismatches += mismatches[k];")
    add("    end")
    add('    $display("SCAN_DONE cycles %0d mismatches %0d", CYCLES, total_mismatches);')
    add("    if (total_mismatches != 0)")
    add('      $error("scan chains do not shift");')
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("netlist", nargs="?", default="build/lgc/final.v")
    parser.add_argument("--chains", default="build/lgc/reports/scan_chains.rpt")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM model files")
    parser.add_argument("--simulator", required=True,
                        help="command with {top}, {files} and {work} in place of the top, file list and work folder")
    parser.add_argument("--work", default="build/lgc/checks/scan_shift")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    report = Path(args.chains)
    for path in [netlist, report, *map(Path, args.models)]:
        if not path.is_file():
            fail(f"missing file {path}")

    chains, members = read_chains(report)
    indices = [index for index, _, _ in chains]
    if indices != list(range(len(chains))):
        fail(f"chains are not numbered from 0: {indices}")
    stitched = {name for names in members.values() for name in names}
    scan_flops = read_scan_flops(netlist)
    print(f"scan shift: {netlist}, {len(chains)} chains, {len(stitched)} flops in the chain report, "
          f"{len(scan_flops)} scan flops in the netlist")
    if stitched != scan_flops:
        unlisted = sorted(scan_flops - stitched)
        missing = sorted(stitched - scan_flops)
        fail(f"the chain report and the netlist differ: {len(unlisted)} scan flops in no chain "
             f"{unlisted[:3]}, {len(missing)} chain members not in the netlist {missing[:3]}")

    # Every chain sees a full chain length of fresh pattern at its output.
    longest = max(length for _, _, length in chains)
    cycles = 2 * longest + 8

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    testbench = work / "scan_shift_tb.sv"
    write_testbench(testbench, chains, cycles)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(p).resolve()) for p in [*args.models, netlist, testbench]) + "\n")

    command = args.simulator.format(top="scan_shift_tb", files=file_list, work=work)
    log = work / "scan_shift.log"
    print(f"scan shift: {command}")
    try:
        with log.open("w") as out:
            result = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout:g} s, log in {log}")
    text = log.read_text(errors="replace")

    # Judge the log
    results = {}
    for match in re.finditer(r"^SCAN_CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) "
                             r"unknown (\d+) first_miss (-?\d+)", text, re.M):
        index, length, compared, mismatches, unknown, first_miss = map(int, match.groups())
        results[index] = (length, compared, mismatches, unknown, first_miss)
    done = re.search(r"^SCAN_DONE cycles (\d+) mismatches (\d+)", text, re.M)

    failures = 0
    print(f"{'chain':>5} {'clock':>8} {'length':>7} {'compared':>9} {'mismatches':>11} {'unknown':>8}  first miss")
    for index, clock, length in chains:
        if index not in results:
            print(f"{index:>5} {clock:>8} {length:>7}  no result")
            failures += 1
            continue
        _, compared, mismatches, unknown, first_miss = results[index]
        expected = cycles - length
        ok = mismatches == 0 and compared == expected
        failures += not ok
        miss = f"cycle {first_miss}" if first_miss >= 0 else "-"
        print(f"{index:>5} {clock:>8} {length:>7} {compared:>9} {mismatches:>11} {unknown:>8}  {miss}"
              f"{'' if ok else '  FAIL'}")

    if failures:
        fail(f"{failures} of {len(chains)} chains do not shift by exactly their length, log in {log}")
    if result.returncode != 0:
        fail(f"simulator exit {result.returncode}, log in {log}")
    if done is None:
        fail(f"the simulation did not finish, log in {log}")
    print(f"scan shift: PASS, {len(chains)} chains, {cycles} shift cycles at {SHIFT_PERIOD_NS:.0f} ns")


if __name__ == "__main__":
    main()
