#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

PIX_PERIOD_NS = 7.272
APB_PERIOD_NS = 20.0
APB_OFFSET_NS = 0.5
RESET_EDGES = 4
CHECK_CYCLES = 300

# Outputs that must be known after reset, by clock
OUTPUTS = [
    ("drv_valid", "pix"),
    ("drv_line_start", "pix"),
    ("drv_frame_start", "pix"),
    ("apb_pready", "apb"),
    ("apb_pslverr", "apb"),
    ("apb_prdata", "apb"),
]


def fail(message):
    print(f"four-state: FAIL: {message}")
    sys.exit(1)


def expand_sources(items):
    sources = []
    for item in items:
        path = Path(item)
        if not path.is_file():
            fail(f"missing file {path}")
        if path.suffix == ".f":
            for line in path.read_text().splitlines():
                line = line.split("#")[0].split("//")[0].strip()
                if line:
                    sources.extend(expand_sources([line]))
        else:
            sources.append(path.resolve())
    return sources


def write_testbench(path):
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("module four_state_tb;")
    add("")
    add("  logic pix_clk = 1'b0;")
    add("  logic apb_clk = 1'b0;")
    add("  logic pix_rst_n = 1'b0;")
    add("  logic apb_rst_n = 1'b0;")
    add("  wire [95:0] drv_data;")
    add("  wire drv_valid, drv_line_start, drv_frame_start;")
    add("  wire [31:0] apb_prdata;")
    add("  wire apb_pready, apb_pslverr;")
    add("  wire [7:0] scan_out;")
    add("")
    add("  // Every input but the clocks and resets is idle from the start.")
    add("  lgc dut (")
    add("    .pix_clk (pix_clk), .pix_rst_n (pix_rst_n), .pix_data (72'd0), .pix_valid (1'b0),")
    add("    .pix_line_start (1'b0), .pix_frame_start (1'b0),")
    add("    .drv_data (drv_data), .drv_valid (drv_valid), .drv_line_start (drv_line_start),")
    add("    .drv_frame_start (drv_frame_start),")
    add("    .apb_clk (apb_clk), .apb_rst_n (apb_rst_n), .apb_psel (1'b0), .apb_penable (1'b0),")
    add("    .apb_pwrite (1'b0), .apb_paddr (16'd0), .apb_pwdata (32'd0), .apb_pstrb (4'd0),")
    add("    .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),")
    add("    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out)")
    add("  );")
    add("")
    add("  // CLOCKS")
    add(f"  always #{PIX_PERIOD_NS / 2:.3f} pix_clk = ~pix_clk;")
    add("")
    add("  initial begin")
    add(f"    #{APB_OFFSET_NS:.3f};")
    add("    forever begin")
    add("      apb_clk = ~apb_clk;")
    add(f"      #{APB_PERIOD_NS / 2:.3f};")
    add("    end")
    add("  end")
    add("")
    add("  // RESETS AT THEIR MINIMUM LENGTH")
    add("  int pix_edges = 0;")
    add("  int apb_edges = 0;")
    add("  realtime pix_release = 0.0;")
    add("  realtime apb_release = 0.0;")
    add("")
    add("  always @(posedge pix_clk)")
    add("    pix_edges++;")
    add("  always @(posedge apb_clk)")
    add("    apb_edges++;")
    add("")
    add("  initial begin")
    add(f"    wait (apb_edges >= {RESET_EDGES});")
    add("    #1.0 apb_rst_n = 1'b1;")
    add("    apb_release = $realtime;")
    add("  end")
    add("")
    add("  initial begin")
    add(f"    wait (pix_edges >= {RESET_EDGES} && apb_edges >= {RESET_EDGES});")
    add("    #1.0 pix_rst_n = 1'b1;")
    add("    pix_release = $realtime;")
    add("  end")
    add("")
    add("  // CHECKS")
    add("  // Each output is sampled a quarter period after every edge of its clock, from the")
    add("  // first rising edge after its reset ends.")
    for name, clock in OUTPUTS:
        add(f"  int samples_{name} = 0;")
        add(f"  int unknown_{name} = 0;")
        add(f"  realtime first_{name} = -1.0;")
    for clock, reset, period in (("pix", "pix_rst_n", PIX_PERIOD_NS), ("apb", "apb_rst_n", APB_PERIOD_NS)):
        add(f"  bit done_{clock} = 1'b0;")
        add("")
        add("  initial begin")
        add(f"    wait ({reset} === 1'b1);")
        add(f"    @(posedge {clock}_clk);")
        add(f"    repeat ({CHECK_CYCLES}) begin")
        add("      for (int phase = 0; phase < 2; phase++) begin")
        add(f"        #{period / 4:.3f};")
        for name, output_clock in OUTPUTS:
            if output_clock != clock:
                continue
            add(f"        samples_{name}++;")
            add(f"        if ($isunknown({name})) begin")
            add(f"          unknown_{name}++;")
            add(f"          if (first_{name} < 0.0)")
            add(f"            first_{name} = $realtime;")
            add("        end")
        add(f"        #{period / 4:.3f};")
        add("      end")
        add("    end")
        add(f"    done_{clock} = 1'b1;")
        add("  end")
    add("")
    add("  initial begin")
    add("    int unknown;")
    add("    wait (done_pix && done_apb);")
    add('    $display("FOUR_STATE_RESET pix_release %0.3f apb_release %0.3f", pix_release, apb_release);')
    add("    unknown = 0;")
    for name, _ in OUTPUTS:
        add(f'    $display("FOUR_STATE_OUTPUT {name} samples %0d unknown %0d first %0.3f",')
        add(f"             samples_{name}, unknown_{name}, first_{name});")
        add(f"    unknown += unknown_{name};")
    add('    $display("FOUR_STATE_DONE unknown %0d", unknown);')
    add("    if (unknown != 0)")
    add('      $error("control outputs unknown after reset");')
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("design", nargs="+", help="netlist, RTL files or .f file lists")
    parser.add_argument("--models", nargs="*", default=[], help="cell and SRAM model files")
    parser.add_argument("--simulator", required=True,
                        help="command with {top}, {files} and {work} in place of the top, file list and work folder")
    parser.add_argument("--work", default="build/lgc/checks/four_state")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds")
    args = parser.parse_args()

    sources = expand_sources(args.models) + expand_sources(args.design)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    testbench = work / "four_state_tb.sv"
    write_testbench(testbench)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(p) for p in [*sources, testbench.resolve()]) + "\n")

    command = args.simulator.format(top="four_state_tb", files=file_list, work=work)
    log = work / "four_state.log"
    print(f"four-state: {' '.join(args.design)}")
    print(f"four-state: {command}")
    try:
        with log.open("w") as out:
            result = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout:g} s, log in {log}")
    text = log.read_text(errors="replace")

    # Judge the log
    release = re.search(r"^FOUR_STATE_RESET pix_release ([\d.]+) apb_release ([\d.]+)", text, re.M)
    if release:
        print(f"four-state: pix_rst_n released at {release.group(1)} ns, apb_rst_n at {release.group(2)} ns, "
              f"each after {RESET_EDGES} edges")
    results = {}
    for match in re.finditer(r"^FOUR_STATE_OUTPUT (\w+) samples (\d+) unknown (\d+) first (-?[\d.]+)", text, re.M):
        results[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
    failures = 0
    print(f"{'output':<16} {'clock':>6} {'samples':>8} {'unknown':>8}  first unknown")
    for name, clock in OUTPUTS:
        if name not in results:
            print(f"{name:<16} {clock + '_clk':>6}  no result")
            failures += 1
            continue
        samples, unknown, first = results[name]
        ok = unknown == 0 and samples == 2 * CHECK_CYCLES
        failures += not ok
        when = f"{first:.3f} ns" if first >= 0 else "-"
        print(f"{name:<16} {clock + '_clk':>6} {samples:>8} {unknown:>8}  {when}{'' if ok else '  FAIL'}")

    if failures:
        fail(f"{failures} of {len(OUTPUTS)} outputs unknown or unchecked after reset, log in {log}")
    if result.returncode != 0:
        fail(f"simulator exit {result.returncode}, log in {log}")
    if not re.search(r"^FOUR_STATE_DONE unknown 0$", text, re.M):
        fail(f"the simulation did not finish, log in {log}")
    print(f"four-state: PASS, {len(OUTPUTS)} outputs known for {CHECK_CYCLES} cycles of their clocks after reset")


if __name__ == "__main__":
    main()
