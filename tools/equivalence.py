#!/usr/bin/env python3
"""Equivalence of a layout netlist with the RTL"""

import argparse
import os
import re
import subprocess
import sys


def run(command, folder):
    print("equivalence: " + " ".join(command), flush=True)
    return subprocess.run(command, cwd=folder).returncode


def without_outputs(text, names):
    # Turn the outputs into plain wires, so that the cells driving them stay
    for name in names:
        text, listed = re.subn(r"\n\s*" + re.escape(name) + r",", "", text, count=1)
        if not listed:
            text, listed = re.subn(r",\n\s*" + re.escape(name) + r"\);", ");", text, count=1)
        text, declared = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(name) + r";",
                                 r"wire\1 " + name + ";", text, count=1)
        if not (listed and declared):
            sys.exit(f"equivalence: the netlist has no output {name}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", required=True, help="source files, separated by spaces")
    parser.add_argument("--libs", required=True, help="Liberty files, macros last")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--hold", default="", help="inputs held constant, as NAME=VALUE")
    parser.add_argument("--remove", default="", help="outputs that the check leaves out")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1200", help="time limit in seconds")
    args = parser.parse_args()

    # The checker refuses a path through a link and inputs in its own folder
    folder = os.path.realpath(args.out)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    for name in ("report.json", "eqcheck.log", "verdict.txt"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    rtl = [os.path.realpath(source) for source in args.rtl.split()]
    removed = args.remove.split()

    # Write the reference
    command = ["gatesyn", "ref", "--top", args.top, "-o", "in/ref.v", "--findings", "in/findings.txt"]
    for lib in libs:
        command += ["--lib", lib]
    for name in removed:
        command += ["--remove-port", name]
    if run(command + rtl, folder) != 0:
        sys.exit("equivalence: no reference was written")
    with open(os.path.join(inputs, "findings.txt")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    # Without dont_care, an x of the RTL would have to be matched exactly
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    if "stop" in kinds:
        sys.exit("equivalence: the reference was refused, see in/findings.txt")

    # Copy the netlist without the outputs left out of the reference
    with open(args.netlist) as source:
        netlist = without_outputs(source.read(), removed)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(netlist)

    # Write the job
    held = dict(item.split("=") for item in args.hold.split())
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks.split())}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    if len(args.clocks.split()) > 1:
        lines.append("control_rule: off")
    if held:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}")
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # Prove it; only exit 0 is a proof, and 2 is no answer
    status = run(["eqcheck", "--config", "job.yaml"], folder)
    verdict = "equivalent" if status == 0 else f"not proven (exit {status})"
    with open(os.path.join(folder, "verdict.txt"), "w") as out:
        out.write(f"{args.top} {verdict}\n")
    print(f"equivalence: {args.top} {verdict}", flush=True)
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
