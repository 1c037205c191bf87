#!/usr/bin/env python3
"""Clock report of both levels"""

import argparse
import statistics
import sys

INSERTION_LIMIT_NS = 5.1
SKEW_LIMIT_NS = 0.7
HOLD_SHARE_LIMIT = 0.08
PARTITIONS = [f"u_channel{index}" for index in range(4)]


def read_arrivals(path):
    """Rows of pin, clock, late and early arrival in ns."""
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"clock report: {path}: unreadable line: {line.strip()}")
            pin, clock, late, early = fields
            rows.append((pin, clock, float(late), float(early)))
    if not rows:
        sys.exit(f"clock report: {path} lists no clock pin")
    return rows


def read_summary(path):
    values = {}
    with open(path) as summary:
        for line in summary:
            key, value = line.split()
            values[key] = float(value)
    for key in ("cell_area_um2", "hold_buffer_area_um2"):
        if key not in values:
            sys.exit(f"clock report: {path} has no {key}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", action="append", required=True, metavar="CORNER=TSV",
                        help="clock arrivals of the flat design at one corner")
    parser.add_argument("--summary", action="append", required=True, metavar="LEVEL=FILE",
                        help="final stage summary of one level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def check(name, value, limit, unit, fmt="{:.3f}"):
        verdict = "pass" if value <= limit else "FAIL"
        if verdict == "FAIL":
            failures.append(name)
        lines.append(f"{verdict:4}  {name:44} {fmt.format(value):>8} {unit} (at most {fmt.format(limit)})")

    for entry in args.arrivals:
        corner, path = entry.split("=", 1)
        rows = read_arrivals(path)
        print(f"clock report: {len(rows)} clock pins at the {corner} corner")
        ports = {pin.split("/")[0]: late for pin, clock, late, early in rows if pin.endswith("/clk_core")
                 and pin.split("/")[0] in PARTITIONS}
        for partition in PARTITIONS:
            if partition not in ports:
                sys.exit(f"clock report: {path} has no arrival at {partition}/clk_core")
            check(f"{corner} insertion to {partition}/clk_core", ports[partition], INSERTION_LIMIT_NS, "ns")
        sinks = [row for row in rows if not row[0].endswith("/clk_core")]
        core = [row for row in sinks if row[1] == "clk_core"]
        inside = {}
        for partition in PARTITIONS:
            own = [row for row in core if row[0].startswith(partition + "/")]
            if not own:
                sys.exit(f"clock report: {path} has no sink inside {partition}")
            inside[partition] = statistics.mean((late + early) / 2 for _, _, late, early in own)
            lines.append(f"info  {corner} {partition} tree from its pin, latest "
                         f"{max(row[2] for row in own) - ports[partition]:.3f} ns")
        top_sinks = [(late + early) / 2 for pin, _, late, early in core if not pin.startswith("u_channel")]
        lines.append(f"info  {corner} top sinks arrive {statistics.mean(top_sinks) - statistics.mean(inside.values()):+.3f} ns "
                     f"from the partitions' mean")
        macros = [row for row in sinks if "u_macro/" in row[0]]
        if len(macros) != 2 * 10:
            sys.exit(f"clock report: {path} has {len(macros)} SRAM clock pins, not the 20 of the 10 SRAMs")
        for pin, clock, late, early in sorted(macros):
            check(f"{corner} insertion to {pin} ({clock})", late, INSERTION_LIMIT_NS, "ns")
        for clock in sorted({row[1] for row in sinks}):
            own = [row for row in sinks if row[1] == clock]
            middles = [(late + early) / 2 for pin, _, late, early in own]
            check(f"{corner} {clock} insertion, {len(own)} sinks", max(row[2] for row in own),
                  INSERTION_LIMIT_NS, "ns")
            check(f"{corner} {clock} skew", max(middles) - min(middles), SKEW_LIMIT_NS, "ns")
            lines.append(f"info  {corner} {clock} mean arrival {statistics.mean(middles):.3f} ns")

    for entry in args.summary:
        level, path = entry.split("=", 1)
        values = read_summary(path)
        share = values["hold_buffer_area_um2"] / values["cell_area_um2"]
        check(f"{level} hold buffer share of cell area", 100 * share, 100 * HOLD_SHARE_LIMIT, "%", "{:.2f}")

    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"clock report: FAIL, {len(failures)} over the limit")
        return 1
    print("clock report: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
