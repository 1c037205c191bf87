#!/usr/bin/env python3
"""Metal-only patch from a spare-cell plan"""

import argparse
import re
import sys

# Liberty's fanout limit of the kit, counted in input pins
FANOUT_LIMIT = 8
SPARE = re.compile(r"^(?:spare_g(\d+)_\w+|rev_alt_\d+)$")


def read_def(path):
    """Masters of the components and the pins of every net, names as the DEF spells them."""
    masters, nets = {}, {}
    section, text = None, ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        text += " " + line.strip()
        if not text.rstrip().endswith(";"):
            continue
        statement, text = text.strip(), ""
        if section == "COMPONENTS":
            fields = statement.split()
            masters[fields[1]] = fields[2]
        else:
            head = statement.split("+")[0]
            nets[statement.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if not masters or not nets:
        sys.exit(f"metal patch: no components or nets in {path}")
    return masters, nets


def read_pin_directions(paths):
    """Cell name to {pin: direction}, from LEF."""
    directions, macro, pin = {}, None, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_table(path, columns):
    rows = []
    header = None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header[:len(columns)] != columns:
                sys.exit(f"metal patch: {path}:{number}: columns {header}, expected {columns}")
            continue
        if len(fields) < len(columns):
            sys.exit(f"metal patch: {path}:{number}: {len(fields)} columns, expected {len(columns)}")
        rows.append((number, dict(zip(header, fields))))
    if not rows:
        sys.exit(f"metal patch: {path} holds no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="term, instance, pin and net of every move")
    parser.add_argument("--used", required=True, help="record of the used spares")
    parser.add_argument("--def", dest="def_path", required=True, help="the start layout's final DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters, nets = read_def(arguments.def_path)
    directions = read_pin_directions(arguments.lef)
    net_of = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = name
    print(f"metal patch: {arguments.def_path} holds {len(masters)} components and {len(nets)} nets")

    def loads(name):
        return [(instance, pin) for instance, pin in nets[name]
                if instance != "PIN" and directions.get(masters.get(instance), {}).get(pin) == "INPUT"]

    # Resolve each row's net
    faults = []
    moves = []
    moved = set()
    sources = set()
    for number, row in read_table(arguments.plan, ["term", "instance", "pin", "net"]):
        instance, pin, target = row["instance"], row["pin"], row["net"]
        where = f"{arguments.plan}:{number}"
        if instance not in masters:
            faults.append(f"{where}: no component {instance}")
            continue
        if directions.get(masters[instance], {}).get(pin) != "INPUT":
            faults.append(f"{where}: {instance}/{pin} is not an input of {masters[instance]}")
            continue
        if (instance, pin) in moved:
            faults.append(f"{where}: {instance}/{pin} moves twice")
        moved.add((instance, pin))
        if "." in target and not target.startswith("u_") and target.split(".")[0] in masters:
            driver, output = target.split(".")
            sources.add(driver)
            target = net_of.get((driver, output))
            if target is None:
                faults.append(f"{where}: {driver}/{output} drives no net")
                continue
        if target not in nets:
            faults.append(f"{where}: no net {target}")
            continue
        if net_of.get((instance, pin)) == target:
            faults.append(f"{where}: {instance}/{pin} is on {target} already")
        moves.append((row["term"], instance, pin, net_of.get((instance, pin)), target))

    # A used spare must be unused in the start: inputs on its group's tie net,
    # outputs without loads
    used = {row["instance"]: row for _, row in read_table(arguments.used, ["instance", "master", "term"])}
    planned = {instance for instance in {move[1] for move in moves} | sources if SPARE.match(instance)}
    for instance in sorted(planned - set(used)):
        faults.append(f"{arguments.used}: {instance} is in the plan but not in the record")
    for instance in sorted(set(used) - planned):
        faults.append(f"{arguments.used}: {instance} is in the record but not in the plan")
    for instance in sorted(planned & set(used)):
        master = masters[instance]
        if used[instance]["master"] != master:
            faults.append(f"{arguments.used}: {instance} is {master}, the record says {used[instance]['master']}")
        group = SPARE.match(instance).group(1)
        for pin, direction in directions[master].items():
            net = net_of.get((instance, pin))
            if direction == "INPUT" and group is not None and net != f"spare_g{group}_lo":
                faults.append(f"{instance}/{pin} is on {net}, so the spare is in use")
            if direction == "OUTPUT" and net is not None and loads(net):
                faults.append(f"{instance}/{pin} drives {net}, which has loads, so the spare is in use")

    # Count the loads of every net that gains one. A full net must hand a
    # load to a spare inverter pair first, in the plan.
    change = {}
    for _, _, _, old, target in moves:
        change[target] = change.get(target, 0) + 1
        if old is not None:
            change[old] = change.get(old, 0) - 1
    print("metal patch: net                                  loads before  after")
    for net in sorted(change):
        before = len(loads(net))
        after = before + change[net]
        print(f"metal patch: {net:<40} {before:>5} {after:>6}")
        if change[net] > 0 and before > FANOUT_LIMIT - 1:
            faults.append(f"net {net} has {before} loads in the start, so it can take no more "
                          f"(limit {FANOUT_LIMIT}); hand one load to a spare inverter pair")
        elif change[net] > 0 and after > FANOUT_LIMIT:
            faults.append(f"net {net} would have {after} loads, over the limit of {FANOUT_LIMIT}")

    if faults:
        for fault in faults:
            print(f"metal patch: FAIL {fault}")
        sys.exit(f"metal patch: {len(faults)} faults, no patch written")

    # Write the patch, one group of moves a term
    lines = [f"# Metal-only patch of mrc_top, generated by scripts/metal_patch.py from {arguments.plan}",
             f"# and {arguments.def_path}; regenerate, don't edit"]
    term = None
    for name, instance, pin, old, target in moves:
        if name != term:
            lines += ["", f"# {name}"]
            term = name
        lines.append(f"metal_rewire {{{instance}}} {pin} {{{target}}}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"metal patch: wrote {len(moves)} moves of {len(planned)} spares to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
