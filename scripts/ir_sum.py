#!/usr/bin/env python3
"""Static IR drop of the levels, summed per rail"""

import argparse
import glob
import os
import re
import sys


def level_drops(run):
    """Rail name to the worst drop in percent of the supply, from a sign-off run's ir folder."""
    volts = {}
    supply = 0.0
    logs = sorted(glob.glob(os.path.join(run, "ir", "*.log")))
    if not logs:
        sys.exit(f"ir sum: no drop analysis under {run}/ir")
    for log in logs:
        rail = os.path.basename(log)[: -len(".log")]
        text = open(log).read()
        drop = re.search(r"^Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V", text, re.M)
        level = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", text, re.M)
        if not drop or not level:
            sys.exit(f"ir sum: {log} gives no worst-case drop or supply voltage")
        volts[rail] = float(drop.group(1))
        supply = max(supply, float(level.group(1)))
    if supply <= 0:
        sys.exit(f"ir sum: no rail under {run}/ir names the supply voltage")
    return {rail: 100 * drop / supply for rail, drop in volts.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="a level's sign-off output folder")
    parser.add_argument("--limit", type=float, required=True, help="limit on the sum, in percent of the supply")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    levels = {}
    for entry in args.run:
        level, run = entry.split("=", 1)
        levels[level] = level_drops(run)
        print(f"ir sum: {level}: " + ", ".join(f"{rail} {drop:.3f} %" for rail, drop in sorted(levels[level].items())))
    rails = sorted(set().union(*levels.values()))
    lines = []
    failed = 0
    for rail in rails:
        missing = [level for level, drops in levels.items() if rail not in drops]
        if missing:
            lines.append(f"FAIL  {rail}: no drop analysis at {', '.join(missing)}")
            failed += 1
            continue
        total = sum(drops[rail] for drops in levels.values())
        parts = " + ".join(f"{levels[level][rail]:.3f} ({level})" for level in levels)
        verdict = "pass" if total <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{verdict:4}  {rail}: {parts} = {total:.3f} % (at most {args.limit:g} %)")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("ir sum: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
