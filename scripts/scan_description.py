#!/usr/bin/env python3
"""Scan description of a routed level"""

import argparse
import csv
import os
import re
import sys
import textwrap

SCAN_FLOP = "sg13g2_sdfrbpq_1"
PLAIN_FLOPS = {"sg13g2_dfrbpq_1"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
# The partition module, which the derivative's checks name in MRC_PARTITION
PARTITION = os.environ.get("MRC_PARTITION", "mrc_channel")
SYNCHRONIZER_STAGE = re.compile(r"(^|[./])stage1(\[\d+\])?\$")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}


def tokens(path):
    text = re.sub(r"(?m)^\s*//.*$", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "name", word
        elif number is not None:
            yield "number", number
        else:
            yield "symbol", symbol


class Reader:
    """Structural Verilog as write_verilog writes it: ports, wires and cell instances."""

    def __init__(self, path):
        self.path = path
        self.items = list(tokens(path))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else (None, None)

    def take(self, value=None):
        kind, word = self.peek()
        if kind is None or (value is not None and word != value):
            raise TraceError(f"{self.path}: expected '{value}', found '{word}' at token {self.at}")
        self.at += 1
        return word

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits(self, module, name):
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self, module):
        kind, word = self.peek()
        if word == "{":
            self.take("{")
            found = []
            while True:
                found += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return found
        if kind == "number":
            self.take()
            return [None]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()
            self.take("]")
            return [f"{name}[{bit}]"]
        return self.bits(module, name)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = Module(self.take())
            while self.take() != ";":
                pass
            while self.peek()[1] != "endmodule":
                self.item(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def item(self, module):
        word = self.take()
        if word in ("input", "output", "inout", "wire"):
            width = self.range()
            while True:
                name = self.take()
                if width:
                    module.ranges[name] = width
                if word != "wire":
                    for bit in self.bits(module, name):
                        module.ports[bit] = word
                if self.take() == ";":
                    return
        if word == "assign":
            raise TraceError(f"{self.path}: assign statements are not followed")
        instance = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[instance] = (word, pins)


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1].lower()
    return directions


def connect(module, directions, partition):
    """Fill in each net's loads and driver from the instances' pin directions."""
    for instance, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            if len(nets) == 1 and "[" not in pin:
                bits = [pin]
            else:
                bits = [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
            for bit, net in zip(bits, nets):
                if master == PARTITION and partition is not None:
                    direction = partition.ports.get(bit)
                else:
                    direction = directions.get((master, bit))
                if direction is None:
                    raise TraceError(f"no direction for pin {bit} of {master} ({instance})")
                if net is None:
                    continue
                if direction == "output":
                    module.drivers[net] = (instance, bit)
                else:
                    module.loads.setdefault(net, []).append((instance, bit))
    for port, direction in module.ports.items():
        if direction == "output":
            module.loads.setdefault(port, []).append((None, port))


def pin_net(module, instance, pin):
    master, pins = module.instances[instance]
    if "[" in pin and pin not in pins:
        name, bit = pin[:-1].split("[")
        nets = pins.get(name, [])
        width = len(nets)
        index = width - 1 - int(bit)
        return nets[index] if 0 <= index < width else None
    nets = pins.get(pin, [])
    return nets[0] if nets else None


def scan_sinks(module, net, inverted, seen):
    """Scan inputs that a net reaches through buffers and inverters."""
    found = []
    for instance, pin in module.loads.get(net, []):
        if instance is None:
            if re.fullmatch(r"scan_out\[\d+\]", pin):
                found.append(("port", pin, inverted))
            continue
        master = module.instances[instance][0]
        if master == SCAN_FLOP and pin == "SCD":
            found.append(("flop", instance, inverted))
        elif master == PARTITION and pin.startswith("scan_in["):
            found.append(("partition", (instance, int(pin[8:-1])), inverted))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and instance not in seen:
            seen.add(instance)
            output = pin_net(module, instance, "Y" if INVERTER.match(master) else "X")
            if output is not None:
                found += scan_sinks(module, output, inverted ^ bool(INVERTER.match(master)), seen)
    return found


def clock_port(module, net):
    """Input port behind a clock net, through buffers, inverters and clock gates."""
    for _ in range(256):
        if module.ports.get(net) == "input":
            return net
        if net not in module.drivers:
            raise TraceError(f"clock net {net} has no driver")
        instance, pin = module.drivers[net]
        master = module.instances[instance][0]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pin_net(module, instance, "A")
        elif master in CLOCK_GATES:
            net = pin_net(module, instance, "CLK")
        else:
            raise TraceError(f"clock net {net} is driven by {instance} ({master})")
    raise TraceError(f"clock net {net} has no port within 256 stages")


def trace_chains(module, partition_chains=None):
    """Every chain from its scan_in port to its scan_out, with its flops in shift order."""
    chains = {}
    on_chain = set()
    for port in sorted(module.ports, key=lambda name: (len(name), name)):
        found = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not found or module.ports[port] != "input":
            continue
        chain = int(found.group(1))
        net, inverted, order, through, clocks = port, False, [], [], set()
        while True:
            sinks = scan_sinks(module, net, inverted, set())
            where = order[-1][0] if order else port
            if not sinks:
                raise TraceError(f"chain {chain} stops at {where}, which reaches no scan input")
            if len(sinks) > 1:
                raise TraceError(f"chain {chain} forks at {where} into {len(sinks)} scan inputs")
            kind, target, inverted = sinks[0]
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise TraceError(f"chain {chain} ends at {target}")
                break
            if kind == "flop":
                if target in on_chain:
                    raise TraceError(f"chain {chain} reaches {target} a second time")
                on_chain.add(target)
                order.append((target, inverted))
                clocks.add(clock_port(module, pin_net(module, target, "CLK")))
                net = pin_net(module, target, "Q")
            else:
                instance, bit = target
                if partition_chains is None or bit not in partition_chains:
                    raise TraceError(f"chain {chain} enters {instance} at scan_in[{bit}], which has no chain")
                inner = partition_chains[bit]
                order += [(f"{instance}/{name}", inverted ^ flipped) for name, flipped in inner["order"]]
                inverted ^= inner["inverted"]
                through.append(f"{instance} chain {bit}")
                clocks.add(clock_port(module, pin_net(module, instance, inner["clock"])))
                net = pin_net(module, instance, f"scan_out[{bit}]")
            if net is None:
                raise TraceError(f"chain {chain} stops at an unconnected output after {len(order)} flops")
        if len(clocks) != 1:
            raise TraceError(f"chain {chain} runs on {sorted(clocks) or 'no clock'}, not one clock")
        chains[chain] = {"order": order, "inverted": inverted, "clock": clocks.pop(), "through": through}
    if not chains:
        raise TraceError(f"{module.name} has no scan_in port")
    return chains, on_chain


def check_table(chains, table, partition_lengths=None):
    """Hold the traced chains to the placement stage's scan_chains.tsv, and those through the
    partitions to chain k of u_channelK for scan_in[4K+k]."""
    expected = {}
    with open(table) as rows:
        for row in csv.DictReader(rows, delimiter="\t"):
            expected[int(row["chain"])] = row
    problems = []
    for chain, found in sorted(chains.items()):
        count = len(found["order"])
        if chain in expected:
            row = expected[chain]
            names = [found["order"][0][0], found["order"][-1][0]] if count else ["", ""]
            wanted = [row["first"].replace("\\", ""), row["last"].replace("\\", "")]
            if int(row["flops"]) != count or names != wanted or row["clock"] != found["clock"]:
                problems.append(f"chain {chain}: {count} flops {names[0]} to {names[1]} on {found['clock']}, "
                                f"the placement stage stitched {row['flops']} {wanted[0]} to {wanted[1]} on {row['clock']}")
        elif partition_lengths is None:
            problems.append(f"chain {chain} is in no scan_chains.tsv")
        else:
            instance, inner = divmod(chain, 4)
            wanted = [f"u_channel{instance} chain {inner}"]
            if found["through"] != wanted or count != partition_lengths.get(inner):
                problems.append(f"chain {chain}: {count} flops through {', '.join(found['through']) or 'no partition'}, "
                                f"wanted {partition_lengths.get(inner)} through {wanted[0]}")
    missing = sorted(set(expected) - set(chains))
    problems += [f"chain {chain} of scan_chains.tsv has no scan_in port" for chain in missing]
    if problems:
        raise TraceError("; ".join(problems))


def check_loose(module, on_chain, spares=frozenset()):
    loose = sorted(name for name, (master, _) in module.instances.items()
                   if master == SCAN_FLOP and name not in on_chain and name not in spares)
    if loose:
        hint = " (a spare list given with --spares names the spare flops)" if loose[0].startswith("spare_") else ""
        raise TraceError(f"{len(loose)} scan flops of {module.name} are on no chain, the first {loose[0]}{hint}")


def read_spares(path):
    """Instances of a spare list: spare_list.py's TSV (instance and type columns, after comment
    lines) or a plain list of instance names, one a line. The first column names the instance."""
    entries, type_column = [], None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        columns = [column.strip() for column in line.split("\t")] if "\t" in line else line.split()
        if not entries and type_column is None and columns[0] == "instance":
            type_column = columns.index("type") if "type" in columns else -1
            continue
        found = columns[type_column] if type_column is not None and 0 <= type_column < len(columns) else None
        entries.append((columns[0].replace("\\", ""), found, number))
    return entries


def check_spares(module, path, used=()):
    """The scan flops of a spare list, each held to the netlist: a listed instance must be in the
    netlist with the listed type (a scan flop for a name of a plain list), and a spare flop must
    drive nothing. The used spares are left out."""
    spares, problems = set(), []
    for name, master, number in read_spares(path):
        if name in used:
            continue
        if name not in module.instances:
            problems.append(f"{path}:{number}: {name} is not in the netlist of {module.name}")
            continue
        found = module.instances[name][0]
        if master is None and found != SCAN_FLOP:
            problems.append(f"{path}:{number}: {name} is {found} in the netlist of {module.name}, not a scan flop")
        elif master is not None and found != master:
            problems.append(f"{path}:{number}: {name} is {found} in the netlist of {module.name}, {master} in the list")
        elif found == SCAN_FLOP:
            output = pin_net(module, name, "Q")
            loads = [load for load in module.loads.get(output, []) if load[0] != name] if output else []
            if loads:
                problems.append(f"{path}:{number}: spare flop {name} drives {output}, which {len(loads)} pins read")
            spares.add(name)
    if problems:
        raise TraceError("; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else ""))
    return spares


USED_COLUMNS = ("instance", "master", "term", "register", "polarity", "reset")


def read_used(path):
    """Record of the used spare cells: instance to its master, its term of the fix and, for a
    flop, the RTL register that it holds with its polarity and reset value."""
    used, registers, header = {}, {}, None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        columns = [column.strip() for column in line.rstrip("\n").split("\t")]
        if header is None:
            missing = [name for name in USED_COLUMNS if name not in columns]
            if missing:
                raise ValueError(f"{path}:{number}: the header lacks {', '.join(missing)}")
            header = columns
            continue
        if len(columns) != len(header):
            raise ValueError(f"{path}:{number}: {len(columns)} columns, the header has {len(header)}")
        row = dict(zip(header, columns))
        name, register = row["instance"].replace("\\", ""), row["register"]
        if name in used:
            raise ValueError(f"{path}:{number}: {name} is listed twice")
        if register == "-" and (row["polarity"], row["reset"]) != ("-", "-"):
            raise ValueError(f"{path}:{number}: {name} has a polarity or reset but no register")
        if register != "-" and (row["polarity"] not in ("same", "inverted") or row["reset"] not in ("0", "1", "-")):
            raise ValueError(f"{path}:{number}: {name} holds {register} with polarity '{row['polarity']}' and "
                             f"reset '{row['reset']}', wanted same or inverted and 0, 1 or -")
        if register != "-" and register in registers:
            raise ValueError(f"{path}:{number}: {register} is held by {registers[register]} already")
        if register != "-":
            registers[register] = name
        used[name] = {"master": row["master"], "term": row["term"], "register": None if register == "-" else register,
                      "inverted": row["polarity"] == "inverted", "reset": None if row["reset"] == "-" else row["reset"],
                      "line": number}
    if header is None:
        raise ValueError(f"{path} has no header line")
    if not used:
        raise ValueError(f"{path} lists no used spare")
    return used


def check_used(module, used, path):
    """Each used spare of the record in the netlist with the record's master, a flop with its register."""
    problems = []
    for name, entry in used.items():
        where = f"{path}:{entry['line']}"
        found = module.instances.get(name, (None,))[0]
        if found is None:
            problems.append(f"{where}: {name} is not in the netlist of {module.name}")
        elif found != entry["master"]:
            problems.append(f"{where}: {name} is {found} in the netlist of {module.name}, {entry['master']} in the record")
        elif (found == SCAN_FLOP) != (entry["register"] is not None):
            problems.append(f"{where}: {name} is {found}, so it must " + ("" if found == SCAN_FLOP else "not ")
                            + "name a register")
    if problems:
        raise TraceError("; ".join(problems))


def check_used_on_chain(module, used, on_chain, path):
    loose = sorted(name for name, entry in used.items() if entry["register"] is not None and name not in on_chain)
    if loose:
        raise TraceError(f"{path}: used spare flops on no chain of {module.name}: {', '.join(loose)}")


def check_spares_off_chain(module, spares, on_chain, path):
    stitched = sorted(spares & on_chain)
    if stitched:
        raise TraceError(f"{len(stitched)} spare flops of {path} are on a chain of {module.name}, the first {stitched[0]}")


def shift_constraints(sdc):
    periods, cases = {}, {}
    for line in open(sdc):
        found = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if found:
            periods[found.group(1)] = float(found.group(2))
        found = re.match(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", line)
        if found:
            cases[found.group(2)] = found.group(1)
    if not periods:
        raise TraceError(f"{sdc} creates no clock")
    return periods, cases


def test_settings(module, cases):
    """Values of the test controls in shift and capture, held to the shift mode's case analysis."""
    settings = [("scan_en", "1", "0", "selects shift")]
    if "test_mode" in module.ports:
        use = "reset synchronizers pass the reset ports through" if module.name != PARTITION else "no use inside the partition"
        settings.append(("test_mode", "1", "1", use))
    for port in sorted(module.ports):
        if port.startswith("rst") and module.ports[port] == "input":
            settings.append((port, "1", "1", "inactive, so that no flop is reset"))
    for port, shift, _, _ in settings:
        if port not in module.ports:
            raise TraceError(f"{module.name} has no port {port}")
        if port in cases and cases[port] != shift:
            raise TraceError(f"the shift constraints hold {port} at {cases[port]}, the shift needs {shift}")
    return settings


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def write_description(level, netlist, chains, plain, settings, periods, out, spares=(), used=None):
    name = f"{level}_scan"
    with open(os.path.join(out, f"{name}.tsv"), "w") as order:
        order.write(f"# Generated by scripts/scan_description.py from {netlist}\n")
        order.write("chain\tposition\tflop\tinverted\n")
        for chain, found in sorted(chains.items()):
            for position, (flop, inverted) in enumerate(found["order"], 1):
                order.write(f"{chain}\t{position}\t{flop}\t{int(inverted)}\n")

    nested = any(found["through"] for found in chains.values())
    rows = [("Chain", "Scan-in", "Scan-out", "Clock", "Shift period", "Flops") + (("Through",) if nested else ())]
    for chain, found in sorted(chains.items()):
        if found["clock"] not in periods:
            raise TraceError(f"chain {chain} runs on {found['clock']}, which the shift constraints don't create")
        row = (chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", f"``{found['clock']}``",
               f"{periods[found['clock']]:g} ns", len(found["order"]))
        rows.append(row + ((", ".join(found["through"]) or "own flops",) if nested else ()))
    inverting = [chain for chain, found in chains.items() if found["inverted"] or any(bit for _, bit in found["order"])]
    total = sum(len(found["order"]) for found in chains.values())

    first_inner = next((flop for found in chains.values() if found["through"] for flop, _ in found["order"]), None)
    paragraphs = [
        f"``{level}`` has {len(chains)} scan chains with {total:,} scan flops in all. Every chain keeps to one "
        f"clock and has no lockup latch. The shift order of every chain is in ``{name}.tsv``, one flop a line, from "
        "the flop next to its scan-in pin to the one that drives its scan-out pin.",
        table(rows),
        ("Test controls", "-"),
        "Hold the controls at these values while you shift and capture, and run every clock at its shift period. "
        "The other inputs have no effect on the shift.",
        table([("Port", "Shift", "Capture", "Note")] + [(f"``{port}``", shift, capture, note)
                                                        for port, shift, capture, note in settings]),
        ("Shift order", "-"),
        f"``{name}.tsv`` has the columns ``chain``, ``position``, ``flop`` and ``inverted``, after one comment line. "
        "Position 1 takes its scan data from the scan-in pin. Each rising edge of the chain's clock with ``scan_en`` "
        "at 1 moves every bit one position on, so a chain of N flops shows the bit shifted in first at its scan-out "
        "pin after N edges, and a pattern is loaded starting with the bit for position N.",
    ]
    if first_inner:
        paragraphs.append("A flop inside a partition is named by the partition's instance and its own name, with "
                          f"``/`` between them (``{first_inner}``).")
    if inverting:
        paragraphs.append(f"Chains {', '.join(map(str, sorted(inverting)))} pass an inverter. A flop marked 1 in "
                          "``inverted`` holds the complement of the bit applied at the scan-in pin.")
    else:
        paragraphs.append("No chain passes an inverter, so ``inverted`` is 0 throughout.")
    listed = [f"* ``{flop}``" for flop in sorted(plain)]
    if not plain and spares:
        paragraphs.append("Every flop but the spare flops below is on a chain.")
    elif not plain:
        paragraphs.append("Every flop is on a chain.")
    elif all(SYNCHRONIZER_STAGE.search(flop) for flop in plain):
        paragraphs += [f"These {len(plain)} flops are on no chain. They are the first stages of the synchronizers, "
                       "which are kept as plain flops:", listed]
    else:
        paragraphs += [f"These {len(plain)} flops are on no chain:", listed]
    if spares:
        paragraphs += [f"These {len(spares)} spare flops are on no chain by design. They are spare cells, kept for a "
                       "later fix in metal, whose output no logic reads, so they take no part in the shift:",
                       [f"* ``{flop}``" for flop in sorted(spares)]]
    flops = {flop: entry for flop, entry in (used or {}).items() if entry["register"] is not None}
    if flops:
        places = {flop: (chain, position) for chain, found in chains.items()
                  for position, (flop, _) in enumerate(found["order"], 1)}
        rows = [("Flop", "Register", "Polarity", "Reset", "Chain", "Position")]
        rows += [(f"``{flop}``", f"``{entry['register']}``", "inverted" if entry["inverted"] else "same",
                  entry["reset"] or "none", *places[flop])
                 for flop, entry in sorted(flops.items())]
        paragraphs += [("Used spare flops", "-"),
                       "A fix in metal has taken these spare flops into use. Each one holds the RTL register beside it "
                       "and is stitched into a chain like any other flop, so it is listed in the shift order under "
                       "its own instance name.",
                       table(rows)]

    title = f"{level} scan chains"
    lines = [f".. Generated by scripts/scan_description.py from {netlist}", "", title, "=" * len(title), ""]
    for paragraph in paragraphs:
        if isinstance(paragraph, tuple):
            lines += [paragraph[0], paragraph[1] * len(paragraph[0])]
        elif isinstance(paragraph, list):
            lines += paragraph
        else:
            lines += textwrap.wrap(paragraph, 100, break_on_hyphens=False, break_long_words=False)
        lines.append("")
    with open(os.path.join(out, f"{name}.rst"), "w") as text:
        text.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="routed netlists, the level's first")
    parser.add_argument("--chains", action="append", required=True, help="scan_chains.tsv of the level, then the partition's")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--sdc", required=True, help="the level's constraints in shift mode, as written")
    parser.add_argument("--spares", action="append", default=[],
                        help="spare list of the level, then the partition's (spare_list.py's TSV or one instance "
                             "name a line): its scan flops may be on no chain")
    parser.add_argument("--used", help="record of the level's used spare cells: its flops are on a chain, each "
                                       "holding an RTL register")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        used = read_used(args.used) if args.used else {}
        directions = lef_directions(args.lef)
        modules = {}
        for path in args.netlist:
            for name, module in Reader(path).modules().items():
                modules[name] = (module, path)
        if args.level not in modules:
            raise TraceError(f"no module {args.level} in {', '.join(args.netlist)}")
        partition_chains, partition_lengths = None, None
        if len(args.spares) > (1 if args.level == PARTITION else 2):
            raise TraceError(f"{len(args.spares)} spare lists for {args.level}: give the level's, then the partition's")
        partition_spares = set()
        if args.level != PARTITION:
            if PARTITION not in modules or len(args.chains) < 2:
                raise TraceError(f"{args.level} needs the netlist and scan_chains.tsv of {PARTITION}")
            partition, _ = modules[PARTITION]
            connect(partition, directions, None)
            partition_chains, partition_on_chain = trace_chains(partition)
            check_table(partition_chains, args.chains[1])
            if len(args.spares) > 1:
                partition_spares = check_spares(partition, args.spares[1])
                check_spares_off_chain(partition, partition_spares, partition_on_chain, args.spares[1])
            check_loose(partition, partition_on_chain, partition_spares)
            partition_lengths = {chain: len(found["order"]) for chain, found in partition_chains.items()}
            print(f"scan description: {PARTITION}, {len(partition_chains)} chains followed")
        module, netlist = modules[args.level]
        connect(module, directions, modules[PARTITION][0] if args.level != PARTITION else None)
        chains, on_chain = trace_chains(module, partition_chains)
        for chain, found in sorted(chains.items()):
            print(f"scan description: chain {chain} on {found['clock']}, {len(found['order'])} flops")
        check_table(chains, args.chains[0], partition_lengths)

        if used:
            check_used(module, used, args.used)
            check_used_on_chain(module, used, on_chain, args.used)
            print(f"scan description: {sum(entry['register'] is not None for entry in used.values())} used spare "
                  f"flops on a chain, {len(used)} used spares in {args.used}")
        spares = set()
        if args.spares:
            spares = check_spares(module, args.spares[0], used)
            check_spares_off_chain(module, spares, on_chain, args.spares[0])
        check_loose(module, on_chain, spares)
        masters = {name: master for name, (master, _) in module.instances.items()}
        plain = [name for name, master in masters.items() if master in PLAIN_FLOPS]
        if partition_chains is not None:
            inner = [name for name, (master, _) in modules[PARTITION][0].instances.items() if master in PLAIN_FLOPS]
            plain += [f"{name}/{flop}" for name, master in masters.items() if master == PARTITION for flop in inner]
            spares |= {f"{name}/{flop}" for name, master in masters.items() if master == PARTITION
                       for flop in partition_spares}
        periods, cases = shift_constraints(args.sdc)
        settings = test_settings(module, cases)
        os.makedirs(args.out, exist_ok=True)
        write_description(args.level, netlist, chains, plain, settings, periods, args.out, spares, used)
        if spares:
            print(f"scan description: {len(spares)} spare flops on no chain by design")
    except (TraceError, OSError, ValueError, KeyError) as error:
        print(f"scan description: FAIL, {error}")
        return 1
    print(f"scan description: wrote {args.level}_scan.tsv and {args.level}_scan.rst in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
