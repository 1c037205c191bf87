#!/usr/bin/env python3
"""Clock report of both levels"""

import argparse
import os
import statistics
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_network import (DEFINITION, FLOP, PARTITION, TraceError, network_power, plain, read_instance_power,  # noqa: E402
                           read_levels, trace, unclocked_flops)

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


def flop_arrivals(rows, level, module, flops):
    """Clock to (flop, gated, middle arrival) of a level's flops, the top's own or those of every
    partition copy, and the clocked flops that the trace missed."""
    found = {}
    missed = []
    for pin, clock, late, early in rows:
        name = plain(pin)
        if not name.endswith("/CLK"):
            continue
        name = name[: -len("/CLK")]
        head, _, rest = name.partition("/")
        inside = head in PARTITIONS and rest != ""
        if (level == PARTITION) != inside:
            continue
        if inside:
            name = rest
        if name in flops:
            found.setdefault(clock, []).append((name, flops[name] is not None, (late + early) / 2))
        elif name in module.instances and FLOP.match(module.instances[name][0]):
            missed.append(name)
    return found, missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", action="append", required=True, metavar="CORNER=TSV",
                        help="clock arrivals of the flat design at one corner")
    parser.add_argument("--summary", action="append", required=True, metavar="LEVEL=FILE",
                        help="final stage summary of one level")
    parser.add_argument("--netlist", action="append", required=True, help="routed netlist of each level")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF, for pin directions")
    parser.add_argument("--power", action="append", required=True, metavar="LEVEL=TSV",
                        help="sign-off's power/instances.tsv of one level")
    parser.add_argument("--clock-power-limit", action="append", default=[], metavar="LEVEL=MW",
                        help="most power that a level's own clock network may draw")
    parser.add_argument("--sram-offset", action="append", default=[], metavar="SRAM=REGISTERS",
                        help="a partition SRAM clocked early and the name prefix of its read registers")
    parser.add_argument("--sram-offset-range", default="0.10,0.20", metavar="LOW,HIGH",
                        help="how far ahead of the earliest of its read registers an early SRAM is clocked at the slow corner, in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    # Trace each level's clock network from its netlist
    try:
        modules = read_levels(args.netlist, args.lef)
        networks = {level: trace(module) for level, module in modules.items()}
    except (TraceError, OSError) as error:
        sys.exit(f"clock report: {error}")
    for level, network in networks.items():
        print(f"clock report: {level}, {len(network.buffers)} buffers and inverters, {len(network.gates)} clock gates, "
              f"{len(network.flops)} flops, {len(network.srams)} SRAMs and {len(network.partitions)} partitions clocked")

    def check(name, value, limit, unit, fmt="{:.3f}"):
        verdict = "pass" if value <= limit else "FAIL"
        if verdict == "FAIL":
            failures.append(name)
        lines.append(f"{verdict:4}  {name:44} {fmt.format(value):>8} {unit} (at most {fmt.format(limit)})")

    def info(name, value, unit, fmt="{:.3f}", more=""):
        lines.append(f"info  {name:44} {fmt.format(value):>8} {unit}{more}".rstrip())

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
        # Each early SRAM against its read registers, in every partition copy
        low, high = (float(value) for value in args.sram_offset_range.split(","))
        for entry in args.sram_offset:
            sram, registers = entry.split("=", 1)
            for partition in PARTITIONS:
                clock_pin = f"{partition}/{sram}/B_CLK"
                found = [late for pin, _, late, _ in macros if pin == clock_pin]
                readers = [late for pin, _, late, _ in core
                           if pin.startswith(f"{partition}/{registers}") and pin.endswith("/CLK")]
                if len(found) != 1 or not readers:
                    sys.exit(f"clock report: {path} has no arrival at {clock_pin} or its read registers {registers}")
                ahead = min(readers) - found[0]
                name = f"{corner} {partition}/{sram.split('.')[-2]} clock ahead of its earliest reader"
                if corner == "slow":
                    verdict = "pass" if low <= ahead <= high else "FAIL"
                    if verdict == "FAIL":
                        failures.append(name)
                    lines.append(f"{verdict:4}  {name:44} {ahead:8.3f} ns (planned {low:.2f} to {high:.2f})")
                else:
                    info(name, ahead, "ns")
        for clock in sorted({row[1] for row in sinks}):
            own = [row for row in sinks if row[1] == clock]
            middles = [(late + early) / 2 for pin, _, late, early in own]
            check(f"{corner} {clock} insertion, {len(own)} sinks", max(row[2] for row in own),
                  INSERTION_LIMIT_NS, "ns")
            check(f"{corner} {clock} skew", max(middles) - min(middles), SKEW_LIMIT_NS, "ns")
            lines.append(f"info  {corner} {clock} mean arrival {statistics.mean(middles):.3f} ns")

        # Compare the branches behind clock gates with the free ones
        for level, network in networks.items():
            by_clock, missed = flop_arrivals(rows, level, modules[level], network.flops)
            if missed:
                sys.exit(f"clock report: {len(missed)} flops of {level} have a clock arrival in {path} but no path "
                         f"from a clock port through buffers, inverters and gates, the first {missed[0]}")
            copies = len(PARTITIONS) if level == PARTITION else 1
            counted = sum(len(found) for found in by_clock.values())
            if counted != copies * len(network.flops):
                sys.exit(f"clock report: {path} has {counted} arrivals at the flops of {level}, "
                         f"the netlist {copies * len(network.flops)}")
            for clock, found in sorted(by_clock.items()):
                gated = [middle for _, behind, middle in found if behind]
                free = [middle for _, behind, middle in found if not behind]
                if not gated or not free:
                    continue
                lines.append(f"info  {corner} {level} {clock} gated flops {min(gated):.3f} to {max(gated):.3f} ns "
                             f"(spread {max(gated) - min(gated):.3f}), free {min(free):.3f} to {max(free):.3f} ns "
                             f"(spread {max(free) - min(free):.3f}), gated mean "
                             f"{statistics.mean(gated) - statistics.mean(free):+.3f} ns from free")
            if not any(behind for found in by_clock.values() for _, behind, _ in found):
                lines.append(f"info  {corner} {level} has no gated flop")

    for entry in args.summary:
        level, path = entry.split("=", 1)
        values = read_summary(path)
        share = values["hold_buffer_area_um2"] / values["cell_area_um2"]
        check(f"{level} hold buffer share of cell area", 100 * share, 100 * HOLD_SHARE_LIMIT, "%", "{:.2f}")

    # Count gates and gated flops, and sum the clock network's power
    limits = {}
    for entry in args.clock_power_limit:
        level, value = entry.split("=", 1)
        limits[level] = float(value)
    powers = dict(entry.split("=", 1) for entry in args.power)
    unknown = sorted((set(limits) | set(powers)) - set(networks))
    if unknown:
        sys.exit(f"clock report: no netlist of {', '.join(unknown)}")
    definition = f"{DEFINITION} Its power is the sum of sign-off's power/instances.tsv over those cells."
    lines += [f"note  {line}" for line in textwrap.wrap(definition, 100)]
    for level, network in networks.items():
        if level not in powers:
            sys.exit(f"clock report: no power report of {level}")
        try:
            watts = network_power(network, read_instance_power(powers[level]), powers[level])
        except (TraceError, OSError) as error:
            sys.exit(f"clock report: {error}")
        spare = unclocked_flops(modules[level], network)
        gated = len(network.gated())
        info(f"{level} clock gates", len(network.gates), "", "{:d}")
        info(f"{level} gated flops, {gated} of {len(network.flops)}", 100 * gated / len(network.flops), "%", "{:.1f}",
             f" ({len(spare)} flops with no clock left out)" if spare else "")
        name = f"{level} clock network power, {len(network.buffers)} buffers"
        if level in limits:
            check(name, 1e3 * watts, limits[level], "mW")
        else:
            info(name, 1e3 * watts, "mW")
        if network.others:
            instance, master, pin = network.others[0]
            lines.append(f"info  {level} clock also reaches {len(network.others)} other pins, the first {instance}/{pin} "
                         f"({master})")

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
