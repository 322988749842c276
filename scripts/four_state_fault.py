#!/usr/bin/env python3
"""Bad inputs for the four-state check: a copy of the RTL or of a netlist with registers that
lose their reset.

  four_state_fault.py rtl --fault NAME --output DIR RTL_FILES...
      copies the RTL files into DIR with one edit, and writes DIR/files.f in the same order;
  four_state_fault.py netlist --register NAME ... --output FILE NETLIST
      copies the netlist with the RESET_B pin of every flop of each named register tied high.

Each edit must apply exactly where it is named; otherwise the script fails, so that a bad run
never goes unmade.
"""
import argparse
import re
import shutil
import sys
from pathlib import Path

# name: (file, text in the released RTL, text in the copy, what the copy lacks)
RTL_FAULTS = {
    "apb-busy": (
        "lgc_apb_slave.sv",
        "    if (!rst_n) begin\n      busy <= 1'b0;\n      finish <= 1'b0;\n      finish_error <= 1'b0;\n",
        "    if (!rst_n) begin\n      finish_error <= 1'b0;\n",
        "the APB slave's busy and finish without reset",
    ),
    "valid-pipe": (
        "lgc_flag_pipe.sv",
        "    if (!rst_n) begin\n      valid <= '0;\n",
        "    if (!rst_n) begin\n",
        "the valid pipe without reset",
    ),
}


def fail(message):
    print(f"four-state fault: FAIL: {message}")
    sys.exit(1)


def rtl(args):
    file_name, old, new, what = RTL_FAULTS[args.fault]
    out = Path(args.output)
    out.mkdir(parents=True, exist_ok=True)
    copies = []
    edited = 0
    for item in args.files:
        source = Path(item)
        if not source.is_file():
            fail(f"missing file {source}")
        target = out / source.name
        if source.name == file_name:
            text = source.read_text()
            if text.count(old) != 1:
                fail(f"{source}: the text to edit occurs {text.count(old)} times, not once")
            target.write_text(text.replace(old, new))
            edited += 1
        else:
            shutil.copyfile(source, target)
        copies.append(target.resolve())
    if edited != 1:
        fail(f"{file_name} is {edited} times among the files, not once")
    (out / "files.f").write_text("\n".join(str(p) for p in copies) + "\n")
    print(f"four-state fault: {out}/files.f, {what}")


def netlist(args):
    source = Path(args.netlist)
    if not source.is_file():
        fail(f"missing file {source}")
    text = source.read_text()
    counts = {}
    for register in args.register:
        # instances are named after the register, escaped: \name$... or \name[i]$...
        instance = re.compile(r"(\n\s*\w+\s+\\" + re.escape(register) + r"(\[\d+\])?\$\S*\s*\()(.*?)\);",
                              re.S)
        found = 0

        def tie(match):
            nonlocal found
            pins = match.group(3)
            tied, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", pins)
            if count != 1:
                fail(f"instance of {register} has {count} RESET_B pins, not one")
            found += 1
            return match.group(1) + tied + ");"

        text = instance.sub(tie, text)
        if not found:
            fail(f"no flop of register {register} in {source}")
        counts[register] = found
    target = Path(args.output)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    listed = ", ".join(f"{name} ({count} flops)" for name, count in counts.items())
    print(f"four-state fault: {target}, RESET_B tied high on {listed}")


def main():
    parser = argparse.ArgumentParser(description="Write a bad input for the four-state check.")
    kinds = parser.add_subparsers(dest="kind", required=True)
    rtl_parser = kinds.add_parser("rtl")
    rtl_parser.add_argument("--fault", required=True, choices=sorted(RTL_FAULTS))
    rtl_parser.add_argument("--output", required=True)
    rtl_parser.add_argument("files", nargs="+")
    netlist_parser = kinds.add_parser("netlist")
    netlist_parser.add_argument("--register", action="append", required=True)
    netlist_parser.add_argument("--output", required=True)
    netlist_parser.add_argument("netlist")
    args = parser.parse_args()
    rtl(args) if args.kind == "rtl" else netlist(args)


if __name__ == "__main__":
    main()
