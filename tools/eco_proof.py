#!/usr/bin/env python3
"""Equivalence of a patched layout with a synthesized netlist"""

import argparse
import json
import os
import re
import subprocess
import sys
import traceback


def say(text):
    print("eco proof: " + text, flush=True)


def without_outputs(text, top, names):
    # Turn the outputs into plain wires, so that the cells driving them stay
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) != len(ports) - len(names):
        raise ValueError(f"{top} lacks one of the ports {' '.join(names)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for name in names:
        text, declared = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;",
                                 r"wire\1 " + name + ";", text, count=1)
        if not declared:
            raise ValueError(f"{name} is not declared as an output")
    return text


def record(path):
    instances = {}
    with open(path) as rows:
        for line in rows:
            if line.startswith("#") or not line.strip():
                continue
            source, fate, instance = line.rstrip("\n").split("\t")[:3]
            if fate == "kept":
                instances[source] = instance
    return instances


def renamed(text, names):
    # Give the candidate's flops the golden's names, all in one pass, so
    # that two flops may trade names
    kept = set(re.findall(r"^\s*\w+\s+\\?(\S+?)\s*\(", text, re.M)) - set(names)
    names = {old: new for old, new in names.items() if new not in kept}
    found = set()

    def swap(match):
        name = match.group(2).strip().lstrip("\\")
        if name not in names:
            return match.group(0)
        found.add(name)
        return match.group(1) + "\\" + names[name] + " "

    text = re.sub(r"^(\s*\w+\s+)(\\\S+ |\w+)(?=\s*\()", swap, text, flags=re.M)
    return text, len(found)


def spare_counts(text):
    cells = re.findall(r"^\s*(\S+)\s+spare_\S+\s*\(", text, re.M)
    flops = [cell for cell in cells if re.match(r"sg13g2_s?df", cell)]
    return len(cells), len(flops)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def differing_points(report):
    diagnosis = report.get("diagnosis") or {}
    points = [(item.get("golden", ""), item.get("candidate", "")) for item in diagnosis.get("failing", [])]
    if not points:
        comparison = report.get("comparison") or {}
        points = [(item.get("golden", ""), item.get("candidate", "")) for item in comparison.get("differences", [])]
    return [point for point in points if point[0] or point[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--candidate", required=True, help="netlist of the patched layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, macros and partitions last")
    parser.add_argument("--golden-record", default="", help="the golden's register record")
    parser.add_argument("--candidate-record", default="", help="the candidate's register record")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--hold", default="", help="inputs held constant, as NAME=VALUE")
    parser.add_argument("--remove", default="", help="outputs that both netlists leave out")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1200", help="time limit in seconds")
    args = parser.parse_args()

    # Clear the last verdict, so that a run that stops early leaves none
    folder = os.path.realpath(args.out)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    for name in ("report.json", "eqcheck.log", "verdict.txt", "job.yaml"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))

    # Check the inputs
    if not args.clocks.split():
        say("no clocks given")
        return 2
    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    missing = [path for path in [args.golden, args.candidate] + libs if not os.path.isfile(path)]
    if missing:
        say("missing " + " ".join(missing))
        return 2

    # Pair the registers by the records where both exist. The checker pairs
    # the rest by behaviour, which is enough for a proof, but a difference
    # between flops of unlike names is then only reported with a trace.
    names = {}
    if os.path.isfile(args.golden_record) and os.path.isfile(args.candidate_record):
        golden_names = record(args.golden_record)
        candidate_names = record(args.candidate_record)
        names = {candidate_names[source]: golden_names[source] for source in candidate_names
                 if source in golden_names and candidate_names[source] != golden_names[source]}
        say(f"records {args.golden_record} and {args.candidate_record}: {len(names)} flops named apart")
    else:
        say("no register records, so the checker pairs flops of unlike names by behaviour")

    # Copy both netlists into the folder below the checker's own, without
    # the outputs that the comparison leaves out
    removed = args.remove.split()
    for role, path in (("golden", args.golden), ("candidate", args.candidate)):
        with open(path) as source:
            text = source.read()
        try:
            text = without_outputs(text, args.top, removed)
        except ValueError as problem:
            say(f"{role} {path}: {problem}")
            return 2
        if role == "candidate":
            text, count = renamed(text, names)
            cells, flops = spare_counts(text)
            say(f"{path}: {count} of {len(names)} flops renamed, {cells} spare cells, {flops} of them flip-flops")
        with open(os.path.join(inputs, role + ".v"), "w") as copy:
            copy.write(text)

    # Write the job. No mode is named, so registers are paired one to one,
    # by name or else by behaviour, which also finds a spare flip-flop that
    # took over a register of the RTL.
    held = dict(item.split("=") for item in args.hold.split())
    lines = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        f"clock: {quoted(args.clocks.split())}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    # The stitched chains give each register a scan reader that synthesis
    # lacks, and the control rule stops at those even with scan_en held.
    # Glitches and crossings are then unchecked here and left to sign-off.
    lines.append("control_rule: off")
    # The held inputs (scan_en) select the mission paths, because the scan
    # paths exist only in the layout
    if held:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}")
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # Prove it. The checker keeps to its own budget, and the timeout only
    # catches a hang.
    say(f"{args.candidate} against {args.golden} in {folder}")
    try:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder,
                                timeout=int(args.wall) + 300).returncode
    except subprocess.TimeoutExpired:
        say(f"no end after {int(args.wall) + 300} s")
        status = 2

    # Judge the run by its exit and its report together
    try:
        with open(os.path.join(folder, "report.json")) as source:
            report = json.load(source)
    except (OSError, ValueError) as problem:
        report = {}
        say(f"no report: {problem}")
    verdict = report.get("verdict", "")
    points = differing_points(report)
    if status == 0 and verdict == "EQUIVALENT":
        summary, result = "equivalent", 0
    elif status == 1 and verdict == "NOT-EQUIVALENT" and points:
        summary, result = f"not equivalent at {len(points)} points", 1
    else:
        summary, result = f"not proven (exit {status}, verdict '{verdict or 'none'}')", 2

    lines = [f"{args.top} {summary}"]
    lines += [f"assumes: {item}" for item in report.get("assumes", [])]
    if result == 2 and report.get("why"):
        lines.append(f"why: {report['why']}")
    for golden, candidate in points:
        lines.append(f"differs: {golden}" if golden == candidate else f"differs: {golden} (golden), {candidate} (candidate)")
    with open(os.path.join(folder, "verdict.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    return result


if __name__ == "__main__":
    # A crash exits 2, since exit 1 stands for a difference found
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
