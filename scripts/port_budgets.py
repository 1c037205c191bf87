#!/usr/bin/env python3
"""Partition port budgets against flat timing"""

import argparse
import csv
import re
import sys

# The base partition's budgets, which the top's routed ECO also reads
BASE_BUDGETS = "flow/mrc_channel/port_budgets.tsv"
UNTIMED = {"scan_en", "test_mode"}


def read(path):
    groups = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            port = re.sub(r"\[\d+\]$", "", row["port"])
            entry = groups.setdefault(port, {"late": [], "early": [], "untimed": 0, "direction": row["direction"]})
            if row["outside_max"] == "untimed":
                entry["untimed"] += 1
                continue
            entry["late"].append(float(row["outside_max"]))
            entry["early"].append(float(row["outside_min"]))
    if not groups:
        sys.exit(f"port budgets: {path} lists no port")
    return groups


def read_budgets(path):
    # One line a port: name, budget and earliest outside, in ns
    budgets, earliest = {}, {}
    for line in open(path):
        if line.startswith("#") or line.startswith("port\t") or not line.strip():
            continue
        port, budget, floor = line.split("\t")
        budgets[port], earliest[port] = float(budget), float(floor)
    if not budgets:
        sys.exit(f"port budgets: {path} lists no budget")
    return budgets, earliest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow", help="measured outside times at the slow corner")
    parser.add_argument("fast", help="measured outside times at the fast corner")
    parser.add_argument("--budgets", default=BASE_BUDGETS, help="the partition's table of budgets")
    args = parser.parse_args()
    slow = read(args.slow)
    fast = read(args.fast)
    budgets, earliest = read_budgets(args.budgets)

    failures = []
    print(f"{'port':16} {'dir':6} {'budget':>7} {'slow max':>9} {'margin':>7} {'fast min':>9} {'floor':>6}")
    for port in sorted(set(slow) | set(fast)):
        if port in UNTIMED:
            print(f"{port:16} held by case analysis in func")
            continue
        if port not in budgets:
            failures.append(f"{port} has no budget")
            continue
        if port not in slow or port not in fast or not slow[port]["late"] or not fast[port]["early"]:
            failures.append(f"{port} is not timed at both corners")
            continue
        if slow[port]["untimed"] or fast[port]["untimed"]:
            failures.append(f"{port} has untimed bits")
        late = max(slow[port]["late"])
        early = min(fast[port]["early"])
        margin = budgets[port] - late
        floor = earliest.get(port, 0.0)
        verdict = "" if margin >= 0 and early >= floor else "  FAIL"
        if verdict:
            failures.append(f"{port} takes {late:.3f} ns outside against {budgets[port]} ns, earliest {early:.3f} ns "
                            f"against {floor} ns")
        print(f"{port:16} {slow[port]['direction']:6} {budgets[port]:7.2f} {late:9.3f} {margin:7.3f} {early:9.3f} "
              f"{floor:6.2f}{verdict}")
    for port in budgets:
        if port not in slow:
            failures.append(f"{port} is not in the measurements")
    if failures:
        for failure in failures:
            print(f"port budgets: {failure}")
        print("port budgets: FAIL")
        return 1
    print("port budgets: every port within its budget, and none earlier than its minimum")
    return 0


if __name__ == "__main__":
    sys.exit(main())
