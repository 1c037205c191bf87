#!/usr/bin/env python3
"""Scan chain table of a routed level"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_description import (BUFFER, INVERTER, PARTITION, SCAN_FLOP, Reader, TraceError,  # noqa: E402
                              clock_port, connect, lef_directions, pin_net)

COLUMNS = ["chain", "scan_in", "scan_out", "clock", "flops", "first", "last"]


def read_start(path):
    with open(path) as lines:
        reader = csv.DictReader(lines, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise TraceError(f"{path} has the columns {reader.fieldnames}, wanted {', '.join(COLUMNS)}")
        rows = {int(row["chain"]): row for row in reader}
    if not rows:
        raise TraceError(f"{path} lists no chain")
    return rows


def trace_back(module, chain):
    """Flops of one chain in shift order and the partition instances it passes, traced from its
    scan_out port back through the SCD pins to its scan_in port."""
    scan_in = f"scan_in[{chain}]"
    net, where = f"scan_out[{chain}]", f"scan_out[{chain}]"
    flops, passed, seen = [], [], set()
    while module.ports.get(net) != "input":
        if net not in module.drivers:
            raise TraceError(f"chain {chain} does not reach {scan_in}: {net} at {where} has no driver")
        instance, pin = module.drivers[net]
        if instance in seen:
            raise TraceError(f"chain {chain} loops at {instance}, which it reaches a second time")
        seen.add(instance)
        master = module.instances[instance][0]
        if master == SCAN_FLOP and pin == "Q":
            flops.append(instance)
            following = "SCD"
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin in ("X", "Y"):
            following = "A"
        elif master == PARTITION and pin.startswith("scan_out["):
            passed.append(instance)
            following = "scan_in" + pin[len("scan_out"):]
        else:
            raise TraceError(f"chain {chain} does not reach {scan_in}: {net} is driven by pin {pin} of "
                             f"{instance} ({master}), not by a scan flop, buffer or partition")
        net, where = pin_net(module, instance, following), f"{following} of {instance}"
        if net is None:
            raise TraceError(f"chain {chain} does not reach {scan_in}: {where} is tied or open")
    if net != scan_in:
        raise TraceError(f"chain {chain} does not reach {scan_in}: it starts at the port {net}")
    flops.reverse()
    return flops, passed


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--start", required=True, help="scan_chains.tsv of the start layout")
    parser.add_argument("--lef", action="append", required=True,
                        help="cell, SRAM and (at the top) partition LEF, for pin directions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        start = read_start(args.start)
        modules = Reader(args.netlist).modules()
        if args.level not in modules:
            raise TraceError(f"no module {args.level} in {args.netlist}")
        module = modules[args.level]
        connect(module, lef_directions(args.lef), None)
        ports = sorted(int(found.group(1)) for found in map(re.compile(r"scan_out\[(\d+)\]").fullmatch, module.ports)
                       if found and module.ports[found.group(0)] == "output")
        if not ports:
            raise TraceError(f"{args.level} has no scan_out port")
        print(f"scan table: {args.level}, {len(ports)} scan_out ports in {args.netlist}")

        # Trace every chain, and keep those without a partition
        own = {}
        for chain in ports:
            flops, passed = trace_back(module, chain)
            if passed and flops:
                raise TraceError(f"chain {chain} passes {', '.join(passed)} and {len(flops)} flops of {args.level}, "
                                 f"the first {flops[0]}, which a level's table can't hold")
            if passed:
                continue
            if not flops:
                raise TraceError(f"chain {chain} joins scan_in[{chain}] to scan_out[{chain}] without a flop")
            clocks = {clock_port(module, pin_net(module, flop, "CLK")) for flop in flops}
            if len(clocks) != 1:
                raise TraceError(f"chain {chain} runs on {', '.join(sorted(clocks))}, not one clock")
            own[chain] = {"flops": flops, "clock": clocks.pop()}
        print(f"scan table: {len(own)} chains of {args.level}'s own, {len(ports) - len(own)} through partitions")

        # Hold the chains to the start's
        if sorted(own) != sorted(start):
            raise TraceError(f"the netlist has the chains {sorted(own)} of {args.level}'s own, "
                             f"{args.start} has {sorted(start)}")
        rows, changed = [], 0
        for chain, found in sorted(own.items()):
            before = start[chain]
            if found["clock"] != before["clock"]:
                raise TraceError(f"chain {chain} runs on {found['clock']}, on {before['clock']} at the start")
            row = {"chain": str(chain), "scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]",
                   "clock": found["clock"], "flops": str(len(found["flops"])),
                   "first": escaped(found["flops"][0]), "last": escaped(found["flops"][-1])}
            if row["flops"] != before["flops"]:
                changed += 1
                print(f"scan table: chain {chain} on {row['clock']} has {row['flops']} flops, "
                      f"{before['flops']} at the start")
            elif (row["first"], row["last"]) != (before["first"], before["last"]):
                changed += 1
                print(f"scan table: chain {chain} keeps {row['flops']} flops, now {row['first']} to {row['last']}")
            rows.append(row)
    except (TraceError, OSError, ValueError, KeyError) as error:
        print(f"scan table: FAIL, {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        out.writelines("\t".join(row[column] for column in COLUMNS) + "\n" for row in rows)
    print(f"scan table: {changed} of {len(rows)} chains changed since the start; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
