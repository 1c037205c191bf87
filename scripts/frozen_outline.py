#!/usr/bin/env python3
"""Outline and pins of a level: write them as a table, or compare two DEFs"""

import argparse
import re
import sys
from collections import defaultdict

ORIENTED = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}


class DefError(Exception):
    pass


def read_def(path):
    """Units, die, core (the rows' extent) and {port: (use, [(layer, x0, y0, x1, y1)])} in database units."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise DefError(f"{path} has no units or die area")
    extent = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        x, y = int(x), int(y)
        extent.append((x, y, x + int(count_x) * int(step_x), y + int(count_y) * int(step_y)))
    if not extent:
        raise DefError(f"{path} has no rows")
    core = (min(box[0] for box in extent), min(box[1] for box in extent),
            max(box[2] for box in extent), max(box[3] for box in extent))
    section = re.search(r"^PINS \d+ ;$(.*?)^END PINS$", text, re.M | re.S)
    if not section:
        raise DefError(f"{path} has no pins")
    pins = {}
    for statement in section.group(1).split(" ;")[:-1]:
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if layers and not place:
                raise DefError(f"pin {name} of {path} has shapes but no place")
            for layer, *corners in layers:
                turn = ORIENTED[place.group(3)]
                x, y = int(place.group(1)), int(place.group(2))
                a = turn(int(corners[0]), int(corners[1]))
                b = turn(int(corners[2]), int(corners[3]))
                shapes.append((layer, x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1])))
        pins[name.replace("\\", "")] = (use.group(1) if use else "SIGNAL", sorted(shapes))
    return {"units": int(units.group(1)), "die": tuple(map(int, die.groups())), "core": core, "pins": pins}


def pin_order(layout):
    """{port: "EDGE after PREVIOUS"} for the signal ports, by the centre of their shapes."""
    left, bottom, right, top = layout["die"]
    edges = defaultdict(list)
    for name, (use, shapes) in layout["pins"].items():
        if use in ("POWER", "GROUND") or not shapes:
            continue
        _, x0, y0, x1, y1 = shapes[-1]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        _, edge, along = min((x - left, "west", y), (right - x, "east", y), (y - bottom, "south", x), (top - y, "north", x))
        edges[edge].append((along, name))
    order = {}
    for edge, ports in edges.items():
        previous = "the corner"
        for _, name in sorted(ports):
            order[name] = f"{edge} edge after {previous}"
            previous = name
    return order


def um(value, units):
    return f"{value / units:.3f}"


def write_table(arguments):
    layout = read_def(arguments.def_path)
    units = layout["units"]
    lines = [f"# Die and signal pins of {arguments.level}, from {arguments.source}; `make frozen-tables` renews it",
             "kind\tname\tlayer\tx0_um\ty0_um\tx1_um\ty1_um",
             "\t".join(["die", "-", "-"] + [um(value, units) for value in layout["die"]])]
    count = 0
    for name in sorted(layout["pins"]):
        use, shapes = layout["pins"][name]
        if use in ("POWER", "GROUND"):
            continue
        if not shapes:
            raise DefError(f"pin {name} has no shape")
        for layer, *box in shapes:
            lines.append("\t".join(["pin", name, layer] + [um(value, units) for value in box]))
        count += 1
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"frozen outline: {arguments.level}, die and {count} signal pins from {arguments.def_path}; "
          f"wrote {arguments.out}")


def differences(was, now, what):
    found = []
    for name in sorted(was.keys() | now.keys()):
        if name not in now:
            found.append(f"{what} {name} is gone")
        elif name not in was:
            found.append(f"{what} {name} is new")
        elif was[name] != now[name]:
            found.append(f"{what} {name} was {was[name]}, is {now[name]}")
    return found


def compare(arguments):
    was, now = read_def(arguments.start), read_def(arguments.def_path)
    if was["units"] != now["units"]:
        raise DefError(f"units differ: {was['units']} and {now['units']}")
    checks = [
        ("outline", differences({"die": was["die"], "core": was["core"]}, {"die": now["die"], "core": now["core"]}, "the")),
        ("pins", differences({name: shapes for name, (_, shapes) in was["pins"].items()},
                             {name: shapes for name, (_, shapes) in now["pins"].items()}, "pin")),
        ("pin order", differences(pin_order(was), pin_order(now), "pin")),
    ]
    failed = 0
    for check, problems in checks:
        print(f"frozen outline: {'PASS' if not problems else 'FAIL'} {check}"
              + ("" if problems else f" ({len(was['pins'])} pins)" if check != "outline" else ""))
        for problem in problems[:10]:
            print(f"    {problem}")
        if len(problems) > 10:
            print(f"    and {len(problems) - 10} more")
        failed += bool(problems)
    print(f"frozen outline: {arguments.def_path} against {arguments.start}, {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the die, core and signal pins of a DEF as a table")
    table.add_argument("--def", dest="def_path", required=True)
    table.add_argument("--level", required=True)
    table.add_argument("--source", required=True, help="what the DEF is, for the table's first line")
    table.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare the outline, pin shapes and pin order of two DEFs")
    check.add_argument("--start", required=True)
    check.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "table":
            write_table(arguments)
            return 0
        return compare(arguments)
    except (DefError, OSError, KeyError) as error:
        print(f"frozen outline: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
