#!/usr/bin/env python3
"""Hand-off views of a level against the layout and netlist they were written from"""

import argparse
import os
import re
import sys

MACHINE_PATH = re.compile(r"(?<![\w.])/(opt|var|work|tmp|root)\b")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


class Unreadable(Exception):
    pass


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {'; '.join(problems[:5])}" + (f" and {len(problems) - 5} more" if len(problems) > 5 else ""))
        else:
            self.passed += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))

    def run(self, name, check, *args):
        try:
            problems, detail = check(*args)
        except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
            problems, detail = [f"can't read: {error}"], ""
        self.judge(name, problems, detail)


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and section):
        raise Unreadable(f"{path} lacks DESIGN, UNITS, a rectangular DIEAREA or PINS")
    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: unparsed pin statement '{' '.join(words[:4])}'")
        name, direction, use, ports, shapes = words[1], None, "SIGNAL", [], []
        at = 2
        while at < len(words):
            word = words[at]
            if word != "+":
                raise Unreadable(f"{path}: pin {name}: unparsed '{word}'")
            key = words[at + 1]
            if key in ("NET", "DIRECTION", "USE"):
                if key == "DIRECTION":
                    direction = words[at + 2]
                elif key == "USE":
                    use = words[at + 2]
                at += 3
            elif key == "SPECIAL":
                at += 2
            elif key == "PORT":
                if shapes:
                    raise Unreadable(f"{path}: pin {name}: a port without a place")
                at += 2
            elif key == "LAYER":
                if words[at + 3] != "(":
                    raise Unreadable(f"{path}: pin {name}: unparsed layer '{' '.join(words[at + 2:at + 5])}'")
                x1, y1, x2, y2 = (int(words[at + index]) for index in (4, 5, 8, 9))
                shapes.append((words[at + 2], x1, y1, x2, y2))
                at += 11
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[at + 3]), int(words[at + 4]), words[at + 6]
                turn = ORIENTATIONS[orient]
                for layer, x1, y1, x2, y2 in shapes:
                    corners = [turn(x1, y1), turn(x2, y2)]
                    xs, ys = [x + cx for cx, _ in corners], [y + cy for _, cy in corners]
                    ports.append((layer, min(xs), min(ys), max(xs), max(ys)))
                shapes = []
                at += 7
            else:
                raise Unreadable(f"{path}: pin {name}: unparsed '+ {key}'")
        if shapes:
            raise Unreadable(f"{path}: pin {name}: a port without a place")
        pins[name] = {"direction": direction, "use": use, "shapes": sorted(ports)}
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS {section.group(1)} but {len(pins)} read")
    x1, y1, x2, y2 = map(int, die.groups())
    return {"design": design.group(1), "units": int(units.group(1)), "die": (x1, y1, x2, y2), "pins": pins}


def read_lef(path, units):
    macros = {}
    macro = pin = layer = None
    section = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = macros.setdefault(words[1], {"size": None, "pins": {}})
            section = None
        elif macro is None:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and section == "pin" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            section = None
        elif section == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if words[1] == "MASK":
                    words = words[2:]
                x1, y1, x2, y2 = (round(float(word) * units) for word in words[1:5])
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key in ("POLYGON", "VIA"):
                raise Unreadable(f"{path}:{number}: {key} in a pin is not compared")
    for macro in macros.values():
        for pin in macro["pins"].values():
            pin["shapes"].sort()
    return macros


def check_lef(level, lef_path, def_path):
    layout = read_def(def_path)
    macros = read_lef(lef_path, layout["units"])
    problems = []
    if set(macros) != {level} or layout["design"] != level:
        return [f"{lef_path} holds {sorted(macros)}, {def_path} is {layout['design']}, wanted {level}"], ""
    macro = macros[level]
    x1, y1, x2, y2 = layout["die"]
    die = ((x2 - x1) / layout["units"], (y2 - y1) / layout["units"])
    if macro["size"] is None or any(abs(a - b) > 0.5 / layout["units"] for a, b in zip(macro["size"], die)):
        problems.append(f"SIZE {macro['size']} against the DEF's die {die[0]} x {die[1]}")
    lef_pins, def_pins = macro["pins"], layout["pins"]
    for pin in def_pins.values():
        pin["shapes"] = sorted((layer, a - x1, b - y1, c - x1, d - y1) for layer, a, b, c, d in pin["shapes"])
    problems += [f"pin {name} is in the DEF, not in the LEF" for name in sorted(set(def_pins) - set(lef_pins))]
    problems += [f"pin {name} is in the LEF, not in the DEF" for name in sorted(set(lef_pins) - set(def_pins))]
    for name in sorted(set(lef_pins) & set(def_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            problems.append(f"pin {name} is {ours['direction']} {ours['use']} in the LEF, "
                            f"{theirs['direction']} {theirs['use']} in the DEF")
        elif ours["shapes"] != theirs["shapes"]:
            extra = sorted(set(ours["shapes"]) - set(theirs["shapes"])) or ["none"]
            problems.append(f"pin {name} has {len(ours['shapes'])} shapes in the LEF and {len(theirs['shapes'])} in "
                            f"the DEF, the first of the LEF's own {extra[0]}")
    supplies = {name: sorted({shape[0] for shape in pin["shapes"]}) for name, pin in lef_pins.items()
                if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        problems.append("the LEF has no power or ground pin")
    power = ", ".join(f"{name} on {' '.join(layers) or 'no layer'}" for name, layers in sorted(supplies.items()))
    return problems, f"{len(lef_pins)} pins and {die[0]:g} x {die[1]:g} um as in the DEF, {power}"


def netlist_ports(path, level):
    text = open(path).read()
    found = re.search(rf"^module {level}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise Unreadable(f"no module {level} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", found.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
            else:
                ports[name] = direction
    if not ports:
        raise Unreadable(f"module {level} in {path} declares no ports")
    return ports


LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|\w+\s*\([^)]*\)\s*;')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    library, cells, stack = None, {}, []
    for match in LIBERTY_ITEM.finditer(text):
        group, argument, attribute, value = match.groups()
        token = match.group(0)
        if group:
            name = argument.strip().strip('"')
            stack.append((group, name))
            if group == "library" and len(stack) == 1:
                library = name
            elif group == "cell" and len(stack) == 2:
                cells[name] = {"pins": {}, "pg_pins": [], "arcs": 0}
            elif group == "pg_pin" and len(stack) == 3:
                cells[stack[1][1]]["pg_pins"].append(name)
            elif group == "pin" and stack[1][0] == "cell":
                cells[stack[1][1]]["pins"].setdefault(name, {"direction": None, "arcs": 0})
            elif group == "timing" and stack[1][0] == "cell":
                owner = next((item for item in reversed(stack) if item[0] == "pin"), None)
                cells[stack[1][1]]["arcs"] += 1
                if owner:
                    cells[stack[1][1]]["pins"][owner[1]]["arcs"] += 1
        elif token == "}":
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            stack.pop()
        elif attribute == "direction" and stack and stack[-1][0] == "pin" and stack[1][0] == "cell":
            cells[stack[1][1]]["pins"][stack[-1][1]]["direction"] = value.strip('"')
    if library is None or stack:
        raise Unreadable(f"{path}: no complete library group")
    return library, cells


def check_liberty(level, lib_path, netlist_path, notes):
    ports = netlist_ports(netlist_path, level)
    library, cells = read_liberty(lib_path)
    problems = []
    stem = os.path.splitext(os.path.basename(lib_path))[0]
    if library != stem:
        problems.append(f"library {library} in a file named {stem}.lib")
    if set(cells) != {level}:
        return problems + [f"cells {sorted(cells)}, wanted {level} alone"], ""
    cell = cells[level]
    pins = cell["pins"]
    problems += [f"port {name} of the netlist is not in the view" for name in sorted(set(ports) - set(pins))]
    problems += [f"pin {name} of the view is no port of the netlist" for name in sorted(set(pins) - set(ports))]
    problems += [f"pin {name} is {pins[name]['direction']} in the view, {ports[name]} in the netlist"
                 for name in sorted(set(ports) & set(pins)) if pins[name]["direction"] != ports[name]]
    if cell["arcs"] == 0:
        problems.append("the view has no timing arcs")
    bare = sorted(name for name, pin in pins.items() if pin["arcs"] == 0)
    if bare:
        notes.append(f"no arcs at {', '.join(bare)}")
    return problems, f"{len(pins)} pins as in the netlist, {cell['arcs']} arcs, supplies {' '.join(cell['pg_pins'])}"


def check_gds(level, gds_path, lef_path):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unreadable(f"no klayout module in {sys.executable}: {error}")
    macros = read_lef(lef_path, 1000)
    if level not in macros or macros[level]["size"] is None:
        raise Unreadable(f"{lef_path} has no SIZE of {level}")
    width, height = macros[level]["size"]
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [f"top cells {tops}, wanted {level} alone"], ""
    box = layout.top_cells()[0].dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > layout.dbu / 2 for a, b in zip(found, (0.0, 0.0, width, height))):
        return [f"bounding box {found} against the LEF's SIZE {width} x {height}"], ""
    return [], f"top cell {level}, {width:g} x {height:g} um as in the LEF"


def check_sdc(sdc_path):
    problems = []
    for number, line in enumerate(open(sdc_path), 1):
        bare = line
        while re.search(r"\{[^{}]*\}", bare):
            bare = re.sub(r"\{[^{}]*\}", "", bare)
        if MACHINE_PATH.search(line):
            problems.append(f"line {number} names a path on this machine: {line.strip()[:120]}")
        elif "$" in bare:
            problems.append(f"line {number} holds a '$' outside an object name: {line.strip()[:120]}")
    return problems, "no machine path and no variable"


SPARE_NAME = re.compile(r"(spare_\S+|rev_alt_\d+)$")
SPARE_COLUMNS = ("instance", "type", "x_um", "y_um", "orientation")


def def_spares(path):
    """Master and place of every spare_* and rev_alt_* component of a DEF."""
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (design and units and section):
        raise Unreadable(f"{path} lacks DESIGN, UNITS or COMPONENTS")
    spares, count = {}, 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unparsed component statement '{' '.join(words[:4])}'")
        count += 1
        name = words[1].replace("\\", "")
        if not SPARE_NAME.match(name):
            continue
        place = None
        for at, word in enumerate(words):
            if word == "+" and at + 7 <= len(words) and words[at + 1] in ("PLACED", "FIXED", "COVER"):
                place = (int(words[at + 3]), int(words[at + 4]), words[at + 6])
        spares[name] = (words[2], place)
    if count != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS {section.group(1)} but {count} read")
    return design.group(1), int(units.group(1)), spares


def read_spare_list(path):
    """Rows of spare_list.py's TSV by instance, after its comment lines and header."""
    rows, header, problems = {}, None, []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        columns = line.rstrip("\n").split("\t")
        if header is None:
            if not set(SPARE_COLUMNS) <= set(columns):
                raise Unreadable(f"{path}:{number}: a header with {', '.join(SPARE_COLUMNS)} is missing")
            header = columns
            continue
        if len(columns) != len(header):
            raise Unreadable(f"{path}:{number}: {len(columns)} columns, the header has {len(header)}")
        row = dict(zip(header, columns))
        if row["instance"] in rows:
            problems.append(f"{row['instance']} is listed twice, on line {number} and before")
        rows[row["instance"]] = row
    if header is None:
        raise Unreadable(f"{path} has no header line")
    return rows, problems


def check_spares(level, spares_path, def_path):
    design, units, spares = def_spares(def_path)
    rows, problems = read_spare_list(spares_path)
    if design != level:
        return [f"{def_path} is {design}, wanted {level}"], ""
    problems += [f"{name} ({spares[name][0]}) of the DEF is not in the list" for name in sorted(set(spares) - set(rows))]
    problems += [f"{name} of the list is no spare of the DEF" for name in sorted(set(rows) - set(spares))]
    for name in sorted(set(spares) & set(rows)):
        (master, place), row = spares[name], rows[name]
        if place is None:
            problems.append(f"{name} is not placed in the DEF")
            continue
        listed = (round(float(row["x_um"]) * units), round(float(row["y_um"]) * units), row["orientation"])
        if row["type"] != master:
            problems.append(f"{name} is {master} in the DEF, {row['type']} in the list")
        elif listed != place:
            problems.append(f"{name} is at ({place[0] / units:g}, {place[1] / units:g}) {place[2]} in the DEF, "
                            f"({listed[0] / units:g}, {listed[1] / units:g}) {listed[2]} in the list")
    revision = sum(1 for name in spares if name.startswith("rev_alt_"))
    return problems, (f"{len(spares) - revision} spare_* and {revision} rev_alt_* cells of the DEF, "
                      "each listed with its type and place")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", help="the level whose views are given")
    parser.add_argument("--def", dest="def_path", help="routed DEF, the source of the LEF")
    parser.add_argument("--netlist", help="routed netlist, the source of the Liberty pins")
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[], help="written constraints, checked to name no local path")
    parser.add_argument("--spares", help="spare list (spare_list.py's TSV), against the spare cells of --def")
    args = parser.parse_args()

    checks, notes = Checks(), []
    needs = [("--lef", args.lef, [args.def_path]), ("--gds", args.gds, [args.lef]),
             ("--lib", args.lib, [args.netlist]), ("--spares", args.spares, [args.def_path])]
    for option, given, sources in needs:
        if given and (not args.level or not all(sources)):
            parser.error(f"{option} needs --level and its source")
    if not (args.lef or args.gds or args.lib or args.sdc or args.spares):
        parser.error("no view to check")

    if args.lef:
        checks.run(f"{args.level} LEF {args.lef}", check_lef, args.level, args.lef, args.def_path)
    for lib in args.lib:
        checks.run(f"{args.level} Liberty {lib}", check_liberty, args.level, lib, args.netlist, notes)
        for note in notes:
            print(f"     note: {note}")
        notes.clear()
    if args.gds:
        checks.run(f"{args.level} GDS {args.gds}", check_gds, args.level, args.gds, args.lef)
    for sdc in args.sdc:
        checks.run(f"SDC {sdc}", check_sdc, sdc)
    if args.spares:
        checks.run(f"{args.level} spare list {args.spares}", check_spares, args.level, args.spares, args.def_path)
    print(f"check views: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
