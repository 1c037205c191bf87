#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist"""

import argparse
import csv
import fnmatch
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_description import Module, Reader, TraceError  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
CONSTANTS = {"1'b0": 0, "1'b1": MASK}
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
STATE_NAMES = re.compile(r"\b(IQ|IQN|int_\w+)\b")


class NetlistReader(Reader):
    """Structural Verilog, with constants kept as 1'b0 and 1'b1."""

    def expression(self, module):
        kind, word = self.peek()
        if kind == "number":
            self.take()
            if word in CONSTANTS:
                return [word]
            raise TraceError(f"{self.path}: constant {word} is not a single bit")
        return super().expression(module)


# Liberty

def liberty_cells(paths):
    """Cell name to (pin directions, output functions, sequential)."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            start = match.end()
            depth, index = 1, start
            while depth:
                character = text[index]
                depth += (character == "{") - (character == "}")
                index += 1
            body = text[start:index]
            pins, functions = {}, {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[bus.end():])
                if direction:
                    pins.setdefault(bus.group(1), direction.group(1))
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell|memory)\s*[:(]", body))
            sequential |= any(STATE_NAMES.search(value) for value in functions.values())
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            sequential |= not outputs or any(pin not in functions for pin in outputs)
            cells[match.group(1)] = (pins, functions, sequential)
    return cells


def parse_function(text):
    """Liberty function to a nested tuple expression."""
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        word = take()
        if word == "!":
            value = ("not", primary())
        elif word == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif word in ("0", "1"):
            value = ("const", int(word))
        else:
            value = ("pin", word)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = ("xor", value, conjunction())
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, exclusive())
        return value

    result = disjunction()
    if position[0] != len(items):
        raise ValueError(f"unparsed function {text}")
    return result


def evaluate_function(tree, inputs):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate_function(tree[1], inputs) & MASK
    left = evaluate_function(tree[1], inputs)
    right = evaluate_function(tree[2], inputs)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Netlists

class Design:
    def __init__(self, path, level, cells, record):
        modules = NetlistReader(path).modules()
        if level not in modules:
            sys.exit(f"eco patch: no module {level} in {path}")
        self.path = path
        self.module = modules[level]
        self.cells = cells
        self.record = record
        self.register_of = {instance: source for source, instance in record.items()}
        self.driver = {}
        self.loads = {}
        for instance, (master, pins) in self.module.instances.items():
            directions = cells[master][0] if master in cells else {}
            for pin, nets in pins.items():
                for bit, net in self.pin_bits(master, pin, nets):
                    if net is None:
                        continue
                    direction = directions.get(pin, directions.get(bit, "input" if master in cells else None))
                    if direction is None:
                        direction = self.macro_direction(master, pin)
                    if direction == "output":
                        if net in self.driver:
                            sys.exit(f"eco patch: {path}: net {net} has two drivers")
                        self.driver[net] = (instance, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, bit))
        for port, direction in self.module.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)

    macro_outputs = re.compile(r"^(A_DOUT|B_DOUT|wsample|wsample_valid|stat|scan_out)$")

    def macro_direction(self, master, pin):
        if self.macro_outputs.match(pin):
            return "output"
        return "input"

    @staticmethod
    def pin_bits(master, pin, nets):
        if len(nets) == 1:
            return [(pin, nets[0])]
        top = len(nets) - 1
        return [(f"{pin}[{top - index}]", net) for index, net in enumerate(nets)]

    def combinational(self, instance):
        master = self.module.instances[instance][0]
        return master in self.cells and not self.cells[master][2]

    def key(self, instance):
        """Name that matches one instance across netlists: the register's source name for a flop."""
        if instance in self.register_of:
            return "register " + self.register_of[instance]
        return "instance " + instance


def read_record(path):
    """Register source name to flop instance, from synthesis's register record."""
    record = {}
    with open(path) as rows:
        lines = [line for line in rows if not line.startswith("# generated")]
    for row in csv.DictReader(lines, delimiter="\t"):
        source = row.get("# source") or row.get("source")
        if row["fate"] == "kept":
            record[source] = row["instance"]
    if not record:
        sys.exit(f"eco patch: no kept registers in {path}")
    return record


def biased_random():
    """Random vectors in eight lanes whose bits are ones at 1/2, 1/16, 15/16,
    1/256, 255/256, 1/4, 3/4 and 1/2, so that long carry, borrow and
    saturation cases occur too."""
    lane_width = WIDTH // 8

    def draws(count, combine):
        value = random.getrandbits(lane_width)
        for _ in range(count - 1):
            value = combine(value, random.getrandbits(lane_width))
        return value

    both = (lambda left, right: left & right, lambda left, right: left | right)
    lanes = [draws(1, both[0]), draws(4, both[0]), draws(4, both[1]), draws(8, both[0]),
             draws(8, both[1]), draws(2, both[0]), draws(2, both[1]), draws(1, both[0])]
    value = 0
    for index, lane in enumerate(lanes):
        value |= lane << (index * lane_width)
    return value


class Evaluator:
    """Bit-parallel values of every net from random boundary values."""

    def __init__(self, design, boundary_values):
        self.design = design
        self.boundary_values = boundary_values
        self.values = {}
        self.functions = {}

    def boundary(self, name):
        if name not in self.boundary_values:
            self.boundary_values[name] = biased_random()
        return self.boundary_values[name]

    def value(self, net):
        if net in CONSTANTS:
            return CONSTANTS[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values or current in CONSTANTS:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                sys.exit(f"eco patch: {self.design.path}: net {current} has no driver")
            instance, pin = driver
            if instance == "port":
                self.values[current] = self.boundary("port " + pin)
                stack.pop()
                continue
            if not self.design.combinational(instance):
                self.values[current] = self.boundary(f"{self.design.key(instance)}/{pin}")
                stack.pop()
                continue
            master, pins = self.design.module.instances[instance]
            directions = self.design.cells[master][0]
            inputs = {name: nets[0] for name, nets in pins.items() if directions.get(name) == "input"}
            missing = [net_in for net_in in inputs.values()
                       if net_in not in self.values and net_in not in CONSTANTS and net_in is not None]
            if missing:
                stack.extend(missing)
                continue
            tree = self.functions.setdefault((master, pin), parse_function(self.design.cells[master][1][pin]))
            values = {name: CONSTANTS.get(net_in, self.values.get(net_in, 0)) for name, net_in in inputs.items()}
            self.values[current] = evaluate_function(tree, values)
            stack.pop()
        return self.values[net]


class Depth:
    """Gates on the longest path from a flop, port or macro to each net."""

    def __init__(self, design):
        self.design = design
        self.depths = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.depths:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.depths[current] = 0
                stack.pop()
                continue
            instance, _ = self.design.driver[current]
            if instance == "port" or not self.design.combinational(instance):
                self.depths[current] = 0
                stack.pop()
                continue
            master, pins = self.design.module.instances[instance]
            inputs = [nets[0] for name, nets in pins.items()
                      if self.design.cells[master][0].get(name) == "input" and nets[0] is not None]
            missing = [net_in for net_in in inputs if net_in not in self.depths]
            if missing:
                stack.extend(missing)
                continue
            step = 0 if BUFFERS.match(master) else 1
            self.depths[current] = step + max((self.depths[net_in] for net_in in inputs), default=0)
            stack.pop()
        return self.depths[net]


def endpoints(design):
    """Endpoint name to net: inputs of flops, latches, clock gates and macros, and output ports."""
    found = {}
    for instance, (master, pins) in design.module.instances.items():
        if design.combinational(instance):
            continue
        directions = design.cells[master][0] if master in design.cells else {}
        for pin, nets in pins.items():
            for bit, net in design.pin_bits(master, pin, nets):
                direction = directions.get(pin, directions.get(bit))
                if direction is None:
                    direction = design.macro_direction(master, pin)
                if direction == "output" or net is None:
                    continue
                found[f"{design.key(instance)}/{bit}"] = net
    for port, direction in design.module.ports.items():
        if direction == "output":
            found["port " + port] = port
    return found


def cone(design, nets, reused=None):
    """Combinational cells behind the nets, up to flops, ports, macros and reused nets."""
    reused = reused or {}
    cells, stack, seen = [], list(nets), set()
    while stack:
        net = stack.pop()
        if net in seen or net in CONSTANTS or net in reused:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            sys.exit(f"eco patch: net {net} has no driver")
        instance, _ = driver
        if instance == "port" or not design.combinational(instance):
            continue
        if instance not in cells:
            cells.append(instance)
        stack.extend(nets_in[0] for name, nets_in in design.module.instances[instance][1].items()
                     if design.cells[design.module.instances[instance][0]][0].get(name) != "output")
    return cells


def tie_value(constant):
    return "1" if constant == "1'b1" else "0"


def cone_nets(design, nets):
    """Every net of the combinational cones behind the nets, the nets themselves included."""
    found, stack = [], list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in CONSTANTS:
            continue
        seen.add(net)
        instance, _ = design.driver[net]
        if instance == "port" or not design.combinational(instance):
            continue
        found.append(net)
        master, pins = design.module.instances[instance]
        stack.extend(nets_in[0] for name, nets_in in pins.items() if design.cells[master][0].get(name) == "input")
    return found


def database_name(name):
    """An instance or net name as the layout database stores it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--new-record", required=True)
    parser.add_argument("--old-record", required=True, help="register record of the start layout's synthesis")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--ignore", action="append", default=[], help="endpoints not compared (pattern)")
    parser.add_argument("--prefix", default="eco12_")
    parser.add_argument("--fresh", action="store_true",
                        help="copy the changed cones whole, reusing no net of the start layout")
    parser.add_argument("--keep-cells", action="append", default=[],
                        help="cells of the new netlist that the patch copies under their own names, with every "
                             "endpoint that they reach (pattern)")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--out", required=True, help="patch script to write")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--layout-record", required=True,
                        help="register record of the patched layout to write: the new polarities under the start's flop names")
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    print(f"eco patch: reading the Liberty and the {arguments.level} netlists")
    cells = liberty_cells(arguments.liberty)
    old_record = read_record(arguments.old_record)
    new_record = read_record(arguments.new_record)
    old = Design(arguments.start, arguments.level, cells, old_record)
    new = Design(arguments.new, arguments.level, cells, new_record)
    start = old.module

    # Compare every endpoint of the new netlist with the start layout's, from
    # the same random values at flops, ports and macros. The layout has more
    # (scan inputs, antenna diodes), which the new netlist lacks.
    old_endpoints = endpoints(old)
    new_endpoints = {name: net for name, net in endpoints(new).items()
                     if not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ignore)}
    only_new = sorted(set(new_endpoints) - set(old_endpoints))
    if only_new:
        for name in only_new[:20]:
            print(f"eco patch: endpoint only in the new netlist: {name}")
        sys.exit("eco patch: FAIL, the new netlist has registers, macros or ports that the layout lacks")
    boundary_values = {}
    old_values = Evaluator(old, boundary_values)
    new_values = Evaluator(new, boundary_values)
    changed = [name for name in sorted(new_endpoints)
               if old_values.value(old_endpoints[name]) != new_values.value(new_endpoints[name])]

    # Kept cells go into the patch whatever their value, so the endpoints
    # that they reach count as changed, and no net behind them is reused
    kept = sorted(instance for instance in new.module.instances
                  if any(fnmatch.fnmatchcase(instance, pattern) for pattern in arguments.keep_cells))
    if arguments.keep_cells and not kept:
        sys.exit(f"eco patch: FAIL, no cell matches {arguments.keep_cells}")
    kept_nets = set()
    for instance in kept:
        master, pins = new.module.instances[instance]
        for pin, nets in pins.items():
            if cells[master][0].get(pin) == "output" and nets[0] is not None:
                kept_nets.add(nets[0])
    behind_kept = set()
    for name, net in new_endpoints.items():
        reached = set(cone_nets(new, [net])) & kept_nets
        if reached:
            behind_kept.add(name)
    for name in sorted(behind_kept - set(changed)):
        print(f"eco patch: {name} reaches a kept cell")
    changed = sorted(set(changed) | behind_kept)
    print(f"eco patch: {len(new_endpoints)} endpoints compared on {WIDTH} random vectors, {len(changed)} changed")
    for name in changed:
        print(f"eco patch: changed {name}")
    if not changed:
        sys.exit("eco patch: FAIL, no endpoint changed")

    # Map each new-netlist instance that bounds the cones to the start layout
    start_of = {}
    for source, instance in new_record.items():
        if source not in old_record:
            sys.exit(f"eco patch: FAIL, register {source} is not in the start netlist")
        start_of[instance] = old_record[source]

    def start_instance(instance):
        name = start_of.get(instance, instance)
        if name not in start.instances:
            sys.exit(f"eco patch: FAIL, {name} is not in the start layout")
        return name

    # Nets of the new cones that a net of the start layout already carries
    # are reused, so that the patch holds only the logic that changed. A
    # start net is reused only where its logic is no deeper than the new
    # netlist's, so that reuse never lengthens a path in gates.
    endpoint_nets = {name: new_endpoints[name] for name in changed}
    signatures = {}
    for net, (instance, _) in old.driver.items():
        if instance != "port" and old.combinational(instance):
            signatures.setdefault(old_values.value(net), net)
    # Nets that are nearly constant on the vectors (flags of rare cases)
    # match by chance, so a match needs activity and a second set of vectors.
    old_depth = Depth(old)
    new_depth = Depth(new)
    second_values = {}
    old_second = Evaluator(old, second_values)
    new_second = Evaluator(new, second_values)
    reused = {}
    # Nets whose cone holds a kept cell are built anew
    carries_kept = set()
    for net in cone_nets(new, endpoint_nets.values()):
        if set(cone_nets(new, [net])) & kept_nets:
            carries_kept.add(net)
    for net in cone_nets(new, endpoint_nets.values()):
        if net in carries_kept or arguments.fresh:
            continue
        signature = new_values.value(net)
        match = signatures.get(signature)
        if match is None or old_depth.of(match) > new_depth.of(net):
            continue
        ones = bin(signature).count("1")
        if min(ones, WIDTH - ones) < WIDTH // 64:
            continue
        if old_second.value(match) != new_second.value(net):
            continue
        reused[net] = match
    patch_cells = cone(new, endpoint_nets.values(), reused)
    cell_names = {instance: f"{arguments.prefix}{index}" for index, instance in enumerate(patch_cells)}
    for instance in kept:
        if instance not in cell_names:
            sys.exit(f"eco patch: FAIL, kept cell {instance} is in no changed cone")
        if instance in start.instances:
            sys.exit(f"eco patch: FAIL, kept cell {instance} is in the start layout already")
        cell_names[instance] = f"{{{database_name(instance)}}}"
    internal_nets = {}

    def reference(net):
        """How the patch names a net: a new net, or the net on a start pin or port."""
        if net in CONSTANTS:
            return None
        if net in reused:
            return f"net {{{database_name(reused[net])}}}"
        driver = new.driver[net]
        instance, pin = driver
        if instance == "port":
            return f"port {{{pin}}}"
        if instance in cell_names:
            if net not in internal_nets:
                internal_nets[net] = f"{arguments.prefix}n{len(internal_nets)}"
            return f"net {internal_nets[net]}"
        return f"pin {{{database_name(start_instance(instance))}}} {pin}"

    lines = [f"# Functional ECO patch of {arguments.level}, generated by scripts/eco_patch.py",
             f"# from {arguments.new} against {arguments.start}; regenerate, don't edit",
             ""]
    ties = []
    for instance in patch_cells:
        master, pins = new.module.instances[instance]
        lines.append(f"eco_cell {cell_names[instance]} {master} ;# {instance}")
    for instance in patch_cells:
        master, pins = new.module.instances[instance]
        for pin, nets in sorted(pins.items()):
            net = nets[0]
            if net is None:
                continue
            if net in CONSTANTS:
                ties.append((cell_names[instance], pin, net))
                continue
            lines.append(f"eco_connect {cell_names[instance]} {pin} {reference(net)}")
    for name, pin, constant in ties:
        lines.append(f"eco_tie {name} {pin} {tie_value(constant)}")
    for name in changed:
        key, bit = name.rsplit("/", 1)
        kind, instance_key = key.split(" ", 1)
        if kind == "port":
            sys.exit(f"eco patch: FAIL, output port {instance_key} changed; the patch does not rewire ports")
        if kind == "register":
            target = old_record[instance_key]
        else:
            target = instance_key
        target = start_instance(target) if kind == "instance" else target
        net = endpoint_nets[name]
        if net in CONSTANTS:
            lines.append(f"eco_rewire_tie {{{database_name(target)}}} {bit} {tie_value(net)}")
        else:
            lines.append(f"eco_rewire {{{database_name(target)}}} {bit} {reference(net)}")
    lines.append("eco_sweep")
    lines.append("")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))

    # Summary
    masters = {}
    for instance in patch_cells:
        masters[new.module.instances[instance][0]] = masters.get(new.module.instances[instance][0], 0) + 1
    with open(arguments.summary, "w") as handle:
        handle.write(f"# Functional ECO patch of {arguments.level}, generated by scripts/eco_patch.py\n")
        handle.write(f"endpoints compared\t{len(new_endpoints)}\n")
        handle.write(f"endpoints changed\t{len(changed)}\n")
        handle.write(f"cells in the changed cones\t{len(patch_cells)}\n")
        handle.write(f"nets inside the cones\t{len(internal_nets)}\n")
        handle.write(f"start nets reused\t{len(set(reused.values()))}\n")
        for name in changed:
            handle.write(f"changed\t{name}\n")
        for master in sorted(masters):
            handle.write(f"cell\t{master}\t{masters[master]}\n")
    # The patched layout keeps the start's flop names, which name a flop by
    # its reset value too; its register record pairs them with the new
    # netlist's polarities
    with open(arguments.new_record) as rows:
        lines = [line for line in rows if not line.startswith("# generated")]
    with open(arguments.layout_record, "w") as handle:
        handle.write(f"# generated by scripts/eco_patch.py from {arguments.new_record} and {arguments.old_record}\n")
        handle.write(lines[0])
        header = lines[0].lstrip("# ").rstrip("\n").split("\t")
        for row in csv.DictReader(lines[1:], fieldnames=header, delimiter="\t"):
            if row["fate"] == "kept":
                row["instance"] = old_record[row["source"]]
            handle.write("\t".join(row[key] or "" for key in header) + "\n")

    print(f"eco patch: {len(patch_cells)} cells and {len(internal_nets)} nets in the changed cones, "
          f"{len(set(reused.values()))} nets of the start layout reused")
    print(f"eco patch: wrote {arguments.out} and {arguments.summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TraceError as error:
        sys.exit(f"eco patch: FAIL, {error}")
