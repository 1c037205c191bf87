#!/usr/bin/env python3
"""Power of each level by group of cells, from sign-off's power reports"""

import argparse
import json
import os
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_network import (DEFINITION, FLOP, PARTITION, SRAM, TraceError, network_power, plain,  # noqa: E402
                           read_instance_power, read_levels, trace)
from scan_description import table  # noqa: E402

SCRIPT = "scripts/power_table.py"
FIRST_LINE = f"# Written by {SCRIPT} from the sign-off power reports of "
GROUPS = ("registers", "clock network", "logic", "SRAMs", "partitions")
COLUMNS = ["level", "group", "cells", "power_mw"]
TOLERANCE_MW = 0.01


def level_groups(level, network, rows, partition_mw):
    """Group to [cells, watts] of one level. A partition instance counts with its own run's power, as
    sign-off adds it."""
    clock = {plain(name) for name in network.cells}
    groups = {group: [0, 0.0] for group in GROUPS}
    for name, (cell, watts) in rows.items():
        if name in clock:
            group = "clock network"
        elif cell == PARTITION:
            if partition_mw is None:
                raise TraceError(f"{level} holds {name}, so it needs the sign-off run of {PARTITION}")
            group, watts = "partitions", watts + partition_mw / 1e3
        elif SRAM.match(cell):
            group = "SRAMs"
        elif FLOP.match(cell):
            group = "registers"
        elif cell.startswith("sg13g2_"):
            group = "logic"
        else:
            raise TraceError(f"{name} of {level} is a {cell}, which belongs to no group")
        groups[group][0] += 1
        groups[group][1] += watts
    return groups


def signoff_power(folder):
    path = os.path.join(folder, "report.json")
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise TraceError(f"no figures in {path}: {error}")
    if "power_mw" not in figures:
        raise TraceError(f"{path} has no power_mw: the power check did not pass there")
    return figures["power_mw"]


def measure(args):
    """Summary rows of every level: each group, the level's own cells and the level."""
    modules = read_levels(args.netlist, args.lef)
    folders = dict(entry.split("=", 1) for entry in args.signoff)
    unknown = sorted(set(folders) - set(modules))
    if unknown:
        raise TraceError(f"no netlist of {', '.join(unknown)}")
    partition_mw = signoff_power(folders[PARTITION]) if PARTITION in folders else None
    summary = []
    for level in folders:
        network = trace(modules[level])
        path = os.path.join(folders[level], "power", "instances.tsv")
        rows = read_instance_power(path)
        network_power(network, rows, path)
        groups = level_groups(level, network, rows, partition_mw)
        total = sum(watts for _, watts in groups.values())
        expected = signoff_power(folders[level])
        print(f"power table: {level}, {len(rows)} instances, {1e3 * total:.3f} mW, sign-off's power_mw {expected:.3f} mW")
        if abs(1e3 * total - expected) > TOLERANCE_MW:
            raise TraceError(f"the groups of {level} add up to {1e3 * total:.3f} mW, sign-off's power_mw is "
                             f"{expected:.3f} mW")
        for group in GROUPS:
            if group != "partitions" or groups[group][0]:
                summary.append((level, group, groups[group][0], 1e3 * groups[group][1]))
        if groups["partitions"][0]:
            own = [groups[group] for group in GROUPS if group != "partitions"]
            summary.append((level, "own", sum(cells for cells, _ in own), 1e3 * sum(watts for _, watts in own)))
        summary.append((level, "level", len(rows), 1e3 * total))
    return summary


def write_summary(path, summary, run):
    with open(path, "w") as out:
        out.write(f"{FIRST_LINE}{run}\n")
        out.write("\t".join(COLUMNS) + "\n")
        for level, group, cells, milliwatts in summary:
            out.write(f"{level}\t{group}\t{cells}\t{milliwatts:.4f}\n")


def read_summary(path):
    with open(path) as lines:
        first = lines.readline().rstrip("\n")
        run = first[len(FIRST_LINE):].strip()
        if not first.startswith(FIRST_LINE) or not run:
            raise TraceError(f"the first line of {path} does not name {SCRIPT} and the run that it read")
        if lines.readline().rstrip("\n").split("\t") != COLUMNS:
            raise TraceError(f"{path} lacks the header {' '.join(COLUMNS)}")
        rows = {}
        for number, line in enumerate(lines, 3):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise TraceError(f"{path}:{number}: {len(fields)} columns, wanted {len(COLUMNS)}")
            rows[(fields[0], fields[1])] = (int(fields[2]), float(fields[3]))
    if not rows:
        raise TraceError(f"{path} holds no row")
    return run, rows


def comparison(summary, before, labels):
    """Table of each level's groups, before against now."""
    after = {(level, group): (cells, milliwatts) for level, group, cells, milliwatts in summary}
    missing = sorted(set(after) ^ set(before))
    if missing:
        raise TraceError("the summaries differ in their rows: " + ", ".join(f"{level} {group}" for level, group in missing))
    rows = [("Level", "Group", f"Cells, {labels[0]}", f"Cells, {labels[1]}", f"{labels[0]} (mW)",
             f"{labels[1]} (mW)", "Change (mW)", "Change")]
    for level, group, cells, milliwatts in summary:
        old_cells, old_mw = before[(level, group)]
        difference = round(milliwatts - old_mw, 3) + 0.0
        change = f"{round(100 * difference / old_mw, 1) + 0.0:+.1f} %" if old_mw else "-"
        rows.append((level, group, old_cells, cells, f"{old_mw:.3f}", f"{milliwatts:.3f}", f"{difference:+.3f}", change))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="routed netlist of each level")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF, for pin directions")
    parser.add_argument("--signoff", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="a level's sign-off output folder, with report.json and power/instances.tsv")
    parser.add_argument("--run", required=True, help="the run that built the reports, for the summary's first line")
    parser.add_argument("--summary", required=True, help="summary to write, one row a level and group")
    parser.add_argument("--before", help="summary of the release to compare with")
    parser.add_argument("--labels", default="before,after", help="names of the two releases in the table")
    parser.add_argument("--table", help="comparison table to write")
    args = parser.parse_args()

    try:
        summary = measure(args)
        write_summary(args.summary, summary, args.run)
        print(f"power table: summary in {args.summary}")
        if args.before:
            source, before = read_summary(args.before)
            rows = comparison(summary, before, args.labels.split(",", 1))
    except (TraceError, OSError) as error:
        print(f"power table: FAIL, {error}")
        return 1
    if not args.before:
        return 0

    lines = [f"Before: {source}", f"After: {args.run}", ""]
    lines += textwrap.wrap(f"{DEFINITION} A partition instance counts with its own level's power, and the top's own "
                           "row leaves the partitions out.", 100) + [""]
    lines += table(rows)
    text = "\n".join(lines) + "\n"
    if args.table:
        with open(args.table, "w") as out:
            out.write(text)
    print(text, end="")
    print("power table: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
