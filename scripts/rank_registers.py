#!/usr/bin/env python3
"""Register groups ranked by activity"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

INDEX = re.compile(r"\[\d+\]$")
UNKNOWN = re.compile(r"[xXzZ]")
SHOWN = 25


def fail(message):
    sys.exit(f"rank registers: {message}")


def commit():
    """Short hash of the checkout, marked when tracked files differ from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if changed.strip() else "")


def check_log(path, window):
    """The run must pass, and its own window figures must match the one asked for."""
    lines = open(path).read().splitlines()
    if not lines or lines[-1].strip() != "BENCH PASS":
        fail(f"{path}: the run did not end with BENCH PASS")
    figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE ") and len(line.split()) == 3)
    for key, asked in zip(("window_from_ns", "window_to_ns"), window):
        if key in figures and asked is not None and int(float(figures[key])) != int(asked):
            fail(f"{path}: the run prints {key} {figures[key]}, the window asked for is {asked:g} ns")


def partial(owners, widths, indices, groups):
    """Drop the array elements that are not registers from groups that are partly wires.

    An array declared with a count ([N], that is [0:N-1]) is elaborated with
    element 0 at the most significant end, so element k of N, each W bits
    wide, holds bits (N - 1 - k) * W to (N - k) * W - 1 of the signal.
    """
    for name, group in groups.items():
        if "offsets" not in group:
            continue
        elements = {}
        for code, entries in owners.items():
            for kind, owner in entries:
                if kind == "group" and owner == name:
                    elements[code] = widths[code]
        if len(set(elements.values())) != 1 or sum(elements.values()) != group["width"]:
            fail(f"{name}: its dump does not split into equal elements of {group['width']} bits")
        count, width = len(elements), next(iter(elements.values()))
        if sorted(indices.get(code, -1) for code in elements) != list(range(count)):
            fail(f"{name}: its elements in the dump are not numbered 0 to {count - 1}")
        registers = set(group["offsets"])
        kept = 0
        for code in elements:
            index = indices[code]
            span = set(range((count - 1 - index) * width, (count - index) * width))
            if span <= registers:
                kept += width
            elif span & registers:
                fail(f"{name}: element {index} is partly a register")
            else:
                owners[code] = [entry for entry in owners[code] if entry != ("group", name)]
        if kept != group["bits"]:
            fail(f"{name}: {kept} register bits found in the dump, {group['bits']} expected")


def check_split(groups):
    """Every split group must own distinct bits inside its signal."""
    owner = defaultdict(dict)
    for name, group in groups.items():
        if "split" not in group:
            continue
        split = group["split"]
        if not isinstance(split, dict) or sorted(split) != ["offsets", "signal", "width"]:
            fail(f"{name}: its split entry must hold exactly signal, width and offsets")
        signal, width, offsets = split["signal"], split["width"], split["offsets"]
        if "offsets" in group:
            fail(f"{name}: a split group cannot also carry offsets of its own")
        if signal in groups:
            fail(f"{name}: its signal {signal} is also a group of its own")
        for offset in offsets:
            if not isinstance(offset, int) or not 0 <= offset < width:
                fail(f"{name}: bit {offset} is outside {signal}, which has {width} bits")
            if offset in owner[signal]:
                fail(f"{name}: bit {offset} of {signal} also belongs to {owner[signal][offset]}")
            owner[signal][offset] = name
        if len(offsets) != group["bits"]:
            fail(f"{name}: it owns {len(offsets)} bits of {signal}, and has {group['bits']} flip-flops")


def select(owners, widths, indices, groups):
    """Bit positions of each split group in the dumped values of its signal.

    The signal is either one vector of its full width or, for an unpacked
    array, equal elements laid out as partial() describes. Positions count from
    the left of the value, which holds the most significant bit.
    """
    masks = {}
    for name, group in groups.items():
        if "split" not in group:
            continue
        split = group["split"]
        codes = [code for code, entries in owners.items() if ("group", name) in entries]
        if not codes:
            continue
        if len(codes) == 1 and widths[codes[0]] == split["width"]:
            lows = {codes[0]: 0}
        elif len(codes) == 1 and codes[0] not in indices:
            fail(f"{name}: {split['signal']} has {widths[codes[0]]} bits in the dump, {split['width']} in the groups")
        else:
            sizes = {widths[code] for code in codes}
            if len(sizes) != 1 or len(codes) * next(iter(sizes)) != split["width"]:
                fail(f"{name}: the dump of {split['signal']} does not split into equal elements that add up to {split['width']} bits")
            count, size = len(codes), next(iter(sizes))
            if sorted(indices.get(code, -1) for code in codes) != list(range(count)):
                fail(f"{name}: the elements of {split['signal']} in the dump are not numbered 0 to {count - 1}")
            lows = {code: (count - 1 - indices[code]) * size for code in codes}

        # Keep the dumped values that hold bits of the group
        selected = 0
        for code, low in lows.items():
            own = [offset - low for offset in split["offsets"] if low <= offset < low + widths[code]]
            if own:
                masks[code, name] = sorted(widths[code] - 1 - bit for bit in own)
                selected += len(own)
            else:
                owners[code] = [entry for entry in owners[code] if entry != ("group", name)]
        if selected != group["bits"]:
            fail(f"{name}: {selected} of its bits found in the dump of {split['signal']}, {group['bits']} expected")
    return masks


def extend(value, width, name):
    """Value of a vector widened to its declared width, as the VCD format left-fills it."""
    if not value or len(value) > width:
        fail(f"{name}: dumped value {value} does not fit its {width} bits")
    fill = value[0] if value[0] in "xXzZ" else "0"
    return (fill * (width - len(value)) + value).lower()


def read_dump(path, record, window):
    """Count clock edges, register changes and enables high inside the window."""
    scope = record["scope"].split(".")
    groups = {group["name"]: group for group in record["groups"]}
    signals = defaultdict(list)
    for name, group in groups.items():
        signals[group["split"]["signal"] if "split" in group else name].append(name)
    gates = {gate["enable"]: gate for gate in record["gates"]}
    clocks = record["clocks"]
    start_ps = None if window[0] is None else round(window[0] * 1000)
    end_ps = None if window[1] is None else round(window[1] * 1000)

    # Read the declarations
    scale = None
    path_now = []
    owners = defaultdict(list)
    widths = {}
    indices = {}
    found = set()
    dump = open(path)
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(dump).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                fail(f"{path}: unreadable timescale {text}")
            scale = int(match.group(1)) * {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 1000, "ps": 1, "fs": 0.001}[match.group(2)]
        elif words[0] == "$scope":
            path_now.append(words[2])
        elif words[0] == "$upscope":
            path_now.pop()
        elif words[0] == "$var":
            code, name = words[3], words[4]
            widths[code] = int(words[2])
            if match := re.search(r"\[(\d+)\]$", name):
                indices[code] = int(match.group(1))
            if path_now[:len(scope)] != scope:
                continue
            full = ".".join(path_now[len(scope):] + [name])
            if full in clocks:
                owners[code].append(("clock", full))
            elif full in gates:
                owners[code].append(("gate", full))
            else:
                base = full
                while base not in signals and INDEX.search(base):
                    base = INDEX.sub("", base)
                owners[code].extend(("group", name) for name in signals.get(base, []))
            if owners[code]:
                found.update(name for _, name in owners[code])
            else:
                found.add(full)
        elif words[0] == "$enddefinitions":
            break
    if scale is None:
        fail(f"{path}: no timescale, or not a value change dump")
    partial(owners, widths, indices, groups)
    masks = select(owners, widths, indices, groups)

    # Refuse a dump that lacks a clock, a register or an enable
    used_clocks = sorted({group["clock"] for group in groups.values()} | {gate["clock"] for gate in gates.values()})
    missing = [name for name in used_clocks + sorted(groups) + sorted(gates) if name not in found]
    if missing:
        fail(f"{path}: {len(missing)} signals are not in the dump under {record['scope']}, such as {', '.join(missing[:3])}")

    clock_codes = {name: code for code, entries in owners.items() for kind, name in entries if kind == "clock"}
    group_codes = defaultdict(list)
    for code, entries in owners.items():
        for kind, name in entries:
            if kind == "group":
                group_codes[code].append(name)
    gate_codes = [(code, gates[name]["name"]) for code, entries in owners.items() for kind, name in entries if kind == "gate"]
    clock_of = {name: group["clock"] for name, group in groups.items()}
    gate_clock = {gate["name"]: gate["clock"] for gate in gates.values()}

    values = {}
    before = {}
    edges = defaultdict(int)
    changes = defaultdict(int)
    elsewhere = defaultdict(int)
    high = defaultdict(int)
    state = {"time": None, "first": None, "last": None, "stopped": None}

    def settle():
        time = state["time"]
        if time is None or not before:
            before.clear()
            return
        inside = (start_ps is None or time * scale > start_ps) and (end_ps is None or time * scale <= end_ps)
        if inside:
            rising = {clock for clock, code in clock_codes.items() if before.get(code) == "0" and values.get(code) == "1"}
            for clock in rising:
                edges[clock] += 1
            for code, gate in gate_codes:
                if gate_clock[gate] in rising and before.get(code, values.get(code)) == "1":
                    high[gate] += 1
            touched, settled = set(), set()
            for code, old in before.items():
                if code not in group_codes or values[code] == old:
                    continue
                for name in group_codes[code]:
                    mask = masks.get((code, name))
                    if mask is None:
                        touched.add(name)
                        if old is not None and not UNKNOWN.search(old):
                            settled.add(name)
                        continue

                    # Count a split group only when one of its own bits changes
                    new = extend(values[code], widths[code], name)
                    if old is None:
                        touched.add(name)
                        continue
                    old_bits = extend(old, widths[code], name)
                    if any(old_bits[bit] != new[bit] for bit in mask):
                        touched.add(name)
                        if not any(old_bits[bit] in "xz" for bit in mask):
                            settled.add(name)
            for name in touched:
                if clock_of[name] in rising:
                    changes[name] += 1
                elif name in settled:
                    elsewhere[name] += 1
        before.clear()

    # Follow the value changes
    baseline = False
    for line in dump:
        head = line[:1]
        if head == "#":
            settle()
            state["time"] = int(line[1:])
            if state["first"] is None:
                state["first"] = state["time"]
            state["last"] = state["time"]
            continue
        if head == "$":
            word = line.split()[0]
            if word in ("$dumpvars", "$dumpon", "$dumpall"):
                baseline = True
            elif word == "$dumpoff":
                settle()
                state["stopped"] = state["time"]
                break
            elif word == "$end":
                baseline = False
            continue
        if head in "01xXzZ":
            value, code = head, line[1:].strip()
        elif head in "bBrR":
            value, code = line[1:].split()
        else:
            continue
        if code not in owners:
            continue
        if not baseline and code not in before:
            before[code] = values.get(code)
        values[code] = value
    settle()
    dump.close()

    # Check that the dump covers the window
    if state["first"] is None:
        fail(f"{path}: the dump holds no value change")
    first_ns, last_ns = state["first"] * scale / 1000, (state["stopped"] or state["last"]) * scale / 1000
    if window[0] is not None and first_ns > window[0]:
        fail(f"{path}: the dump starts at {first_ns:g} ns, after the window starts at {window[0]:g} ns")
    if window[1] is not None and last_ns < window[1]:
        fail(f"{path}: the dump ends at {last_ns:g} ns, before the window ends at {window[1]:g} ns")
    for clock in used_clocks:
        if edges[clock] == 0:
            fail(f"the window ({window[0] if window[0] is not None else first_ns:g} to "
                 f"{window[1] if window[1] is not None else last_ns:g} ns) holds no rising edge of {clock}")
    return edges, changes, elsewhere, high, (first_ns, last_ns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", required=True, help="groups.json from register_groups.py")
    parser.add_argument("--dump", required=True, help="value change dump of the run")
    parser.add_argument("--log", help="the run's log, which must end in BENCH PASS")
    parser.add_argument("--from-ns", type=float, help="window start; edges after it count (default: the dump's start)")
    parser.add_argument("--to-ns", type=float, help="window end; edges up to it count (default: the dump's end)")
    parser.add_argument("--edges", type=int, help="number of clk_core rising edges that the window must hold")
    parser.add_argument("--run", required=True, help="the run's description for the table's first line")
    parser.add_argument("--out", required=True, help="table to write")
    arguments = parser.parse_args()

    record = json.load(open(arguments.groups))
    check_split({group["name"]: group for group in record["groups"]})
    window = (arguments.from_ns, arguments.to_ns)
    if arguments.log:
        check_log(arguments.log, window)
    print(f"rank registers: reading {arguments.dump}")
    split = [group["name"] for group in record["groups"] if "split" in group]
    if split:
        print(f"rank registers: {len(split)} groups split from their signals by clock gate")
    edges, changes, elsewhere, high, span = read_dump(arguments.dump, record, window)
    if arguments.edges is not None and edges["clk_core"] != arguments.edges:
        fail(f"the window holds {edges['clk_core']} rising edges of clk_core, not {arguments.edges}")

    # Check that no gated group changes more often than its gate opens
    for group in record["groups"]:
        if group["gate"] and changes[group["name"]] > high[group["gate"]]:
            fail(f"{group['name']} changes at {changes[group['name']]} edges, and its gate {group['gate']} "
                 f"is open at only {high[group['gate']]}")

    # Rank the groups, then the existing gates
    rows = []
    for group in record["groups"]:
        share = changes[group["name"]] / edges[group["clock"]]
        rows.append(("register", group["name"], group["clock"], group["bits"], changes[group["name"]],
                     edges[group["clock"]], share, group["bits"] * (1 - share), group["gate"] or "-"))
    rows.sort(key=lambda row: (row[6], -row[3], row[1]))
    gate_rows = []
    for gate in record["gates"]:
        share = high[gate["name"]] / edges[gate["clock"]]
        gate_rows.append(("gate", gate["name"], gate["clock"], gate["bits"], high[gate["name"]],
                          edges[gate["clock"]], share, None, "-"))
    gate_rows.sort(key=lambda row: (row[6], row[1]))

    start = arguments.from_ns if arguments.from_ns is not None else span[0]
    end = arguments.to_ns if arguments.to_ns is not None else span[1]
    clocks = ", ".join(f"{clock} {edges[clock]}" for clock in record["clocks"] if edges[clock])
    header = [
        f"# Generated by scripts/rank_registers.py from {arguments.run}, at commit {commit()}",
        f"# Level {record['top']} ({record['scope']}), rising edges after {start:g} ns and up to {end:g} ns: {clocks}",
        "# register: count is the edges of its clock at which its value changes; gate: the edges of its clock at which its enable is high",
        "# share = count / edges; idle_bits = bits x (1 - share); gated_by names the clock gate that already drives the group",
        "# Groups of clk_reg and clk_dec are ranked on the edges of their own clock",
    ]
    if record["left_out"]:
        header.append(f"# Left out, as a separate level: {', '.join(record['left_out'])}")
    split = sorted({group["split"]["signal"] for group in record["groups"] if "split" in group})
    if split:
        header.append(f"# Split by clock gate, each part counting only its own bits: {', '.join(split)}")
    moved = sorted(name for name, count in elsewhere.items() if count)
    if moved:
        header.append(f"# Changes from a known value away from their clock's rising edges, not counted: "
                      + ", ".join(f"{name} {elsewhere[name]}" for name in moved))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as table:
        table.write("\n".join(header) + "\n")
        table.write("kind\tname\tclock\tbits\tcount\tedges\tshare\tidle_bits\tgated_by\n")
        for row in rows + gate_rows:
            idle = "-" if row[7] is None else f"{row[7]:.1f}"
            table.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]}\t{row[4]}\t{row[5]}\t{row[6]:.6f}\t{idle}\t{row[8]}\n")

    # Show the groups with the most bits clocked without change
    flops = sum(row[3] for row in rows)
    idle = sum(row[7] for row in rows)
    print(f"rank registers: {record['top']}: {len(rows)} groups, {flops} flip-flops, {idle:.0f} clocked without change "
          f"on average; {len(gate_rows)} gates; {clocks}")
    for row in sorted(rows, key=lambda row: -row[7])[:SHOWN]:
        print(f"  {row[1]:48} {row[2]:9} {row[3]:4} bits  share {row[6]:.4f}  idle {row[7]:7.1f}  {row[8]}")
    print(f"rank registers: wrote {arguments.out}")


if __name__ == "__main__":
    main()
