#!/usr/bin/env python3
"""Distance from the logic cells to the nearest spares"""

import argparse
import re
import sys

import numpy

from scan_description import read_used

SPARE_TYPES = ["sg13g2_inv_2", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
               "sg13g2_a22oi_1", "sg13g2_xnor2_1", "sg13g2_mux2_1", "sg13g2_buf_2", "sg13g2_sdfrbpq_1"]
TIE_TYPES = {"sg13g2_tielo", "sg13g2_tiehi"}
SPARE = re.compile(r"spare_g(\d{2,})_(\d+|tielo|tiehi)$")
REV_ALT = re.compile(r"rev_alt_\d+$")
FILL = re.compile(r"sg13g2_(fill|decap)_\w+$")
TAP = re.compile(r"(^|_)tap", re.I)
ANTENNA = re.compile(r"antenna", re.I)
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# + KEY of a component statement and how many words follow it (None: up to the next '+')
COMPONENT_KEYS = {"SOURCE": 1, "WEIGHT": 1, "EEQMASTER": 1, "REGION": 1, "UNPLACED": 0, "HALO": None,
                  "ROUTEHALO": 3, "PROPERTY": None, "GENERATE": None}


class DefError(Exception):
    pass


def unescape(name):
    """A DEF name as the netlist reader writes it: without the escapes of bus characters."""
    return name.replace("\\", "")


def read_lef(paths):
    """Size (um) and class of every macro of the LEF files."""
    macros = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = macros.setdefault(words[1], {"size": None, "class": "", "pins": {}})
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL"})
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1].upper()
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                macro = None
    return macros


def parse_component(words, path, number):
    """One statement of the COMPONENTS section: name, master, status, place and orientation."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise DefError(f"{path}:{number}: unparsed component '{' '.join(words[:6])}'")
    name, master = words[1], words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    at, end = 3, len(words) - 1
    while at < end:
        if words[at] != "+" or at + 1 >= end:
            raise DefError(f"{path}:{number}: component {name}: unparsed '{words[at]}'")
        key = words[at + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            if at + 7 > end or words[at + 2] != "(" or words[at + 5] != ")" or words[at + 6] not in ORIENTATIONS:
                raise DefError(f"{path}:{number}: component {name}: unparsed place '{' '.join(words[at:at + 7])}'")
            try:
                status, x, y, orient = key, int(words[at + 3]), int(words[at + 4]), words[at + 6]
            except ValueError:
                raise DefError(f"{path}:{number}: component {name}: unparsed place '{' '.join(words[at:at + 7])}'")
            at += 7
        elif key in COMPONENT_KEYS:
            count = COMPONENT_KEYS[key]
            at += 2
            if count is None:
                while at < end and words[at] != "+":
                    at += 1
            else:
                at += count
        else:
            raise DefError(f"{path}:{number}: component {name}: unparsed '+ {key}'")
    return {"name": name, "master": master, "status": status, "x": x, "y": y, "orient": orient, "line": number}


def read_def(path, nets=False, keep_net=None):
    """Design, units, die and components of a DEF; with nets, the (instance, pin) pairs of each
    net whose pairs pass keep_net."""
    design = units = die = declared = None
    components, connections = [], {}
    section, statement, start = None, [], 0
    net = pairs = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA" and len(words) >= 10:
                    die = tuple(int(words[index]) for index in (2, 3, 6, 7))
                elif words[0] == "COMPONENTS":
                    section, declared = "components", int(words[1])
                elif words[0] == "NETS" and nets:
                    section = "nets"
                continue
            stripped = line.strip()
            if not stripped:
                continue
            if section == "components":
                if stripped.startswith("END COMPONENTS"):
                    if statement:
                        raise DefError(f"{path}:{start}: component statement without its ';'")
                    section = "done"
                    if not nets:
                        break
                    section = None
                    continue
                if stripped[0] == "-" and not statement:
                    statement, start = stripped.split(), number
                elif stripped[0] == "+" and statement:
                    statement += stripped.split()
                else:
                    raise DefError(f"{path}:{number}: unparsed line in COMPONENTS: {stripped[:100]}")
                if statement[-1] == ";":
                    components.append(parse_component(statement, path, start))
                    statement = []
            elif section == "nets":
                if net is None:
                    if stripped.startswith("END NETS"):
                        section = "done"
                        break
                    words = stripped.split()
                    if words[0] != "-" or len(words) < 2:
                        raise DefError(f"{path}:{number}: unparsed line in NETS: {stripped[:100]}")
                    net, pairs, words = unescape(words[1]), [], words[2:]
                else:
                    words = stripped.split() if pairs is not None else []
                at = 0
                while pairs is not None and at < len(words):
                    if words[at] == "(":
                        close = words.index(")", at) if ")" in words[at:] else -1
                        if close < at + 3:
                            raise DefError(f"{path}:{number}: net {net}: unparsed connection")
                        pairs.append((unescape(words[at + 1]), words[at + 2]))
                        at = close + 1
                    elif words[at] in ("+", ";"):
                        if keep_net is None or keep_net(pairs):
                            connections[net] = pairs
                        pairs = None
                    else:
                        raise DefError(f"{path}:{number}: net {net}: unparsed '{words[at]}'")
                if stripped.endswith(";"):
                    net = None
    if section == "components":
        raise DefError(f"{path}: COMPONENTS section without its END")
    if nets and section != "done":
        raise DefError(f"{path}: no complete NETS section")
    if units is None:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS line")
    if not components:
        raise DefError(f"{path} has no components")
    if declared != len(components):
        raise DefError(f"{path}: COMPONENTS {declared} but {len(components)} read")
    return {"design": design, "units": units, "die": die, "components": components, "nets": connections}


def centre(component, macros, units):
    """Centre of a placed cell in um: its lower-left as placed plus half its size, turned."""
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] / units + width / 2, component["y"] / units + height / 2


def classify(component, macros):
    """spare, tie, rev_alt, fill, tap, antenna, macro or logic."""
    name, master = unescape(component["name"]), component["master"]
    if name.startswith("spare_"):
        return "tie" if master in TIE_TYPES else "spare"
    if REV_ALT.match(name):
        return "rev_alt"
    found = macros.get(master)
    kind = found["class"].split() if found else []
    if FILL.match(master) or "SPACER" in kind:
        return "fill"
    if "WELLTAP" in kind or TAP.search(master) or name.startswith("TAP_"):
        return "tap"
    if "ANTENNACELL" in kind or ANTENNA.search(master) or name.startswith("ANTENNA_"):
        return "antenna"
    if found is None:
        if master.startswith("sg13g2_"):
            raise DefError(f"no size of {master} ({name}) in the LEF")
        return "macro"
    if not kind or kind[0] != "CORE":
        return "macro"
    return "logic"


def check_used(components, used, path):
    """Problems of a record of used spares against the components of a DEF."""
    masters = {unescape(component["name"]): component["master"] for component in components}
    problems = []
    for name, entry in used.items():
        where = f"{path}:{entry['line']}"
        if name not in masters:
            problems.append(f"{where}: {name} is not in the DEF")
        elif masters[name] != entry["master"]:
            problems.append(f"{where}: {name} is {masters[name]} in the DEF, {entry['master']} in the record")
        elif not (name.startswith("spare_") or REV_ALT.match(name)):
            problems.append(f"{where}: {name} is no spare_* or rev_alt_* cell")
    return problems


def nearest(logic, spares):
    """Manhattan and Euclidean distance from every logic cell to its nearest spare, by blocks
    of logic cells against all the spares of a type."""
    manhattan = numpy.empty(len(logic))
    euclidean = numpy.empty(len(logic))
    step = max(1, (1 << 20) // max(1, len(spares)))
    for first in range(0, len(logic), step):
        dx = numpy.abs(logic[first:first + step, 0, None] - spares[None, :, 0])
        dy = numpy.abs(logic[first:first + step, 1, None] - spares[None, :, 1])
        manhattan[first:first + step] = (dx + dy).min(axis=1)
        dx *= dx
        dy *= dy
        dx += dy
        euclidean[first:first + step] = numpy.sqrt(dx.min(axis=1))
    return manhattan, euclidean


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [lines[0], "  ".join("-" * width for width in widths)] + lines[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for cell sizes (repeatable)")
    parser.add_argument("--types", nargs="*", default=None,
                        help="spare types that must be present (names, comma or space separated; "
                             "default: the ten types of the spare groups; none with the option alone)")
    parser.add_argument("--max-um", type=float, help="bound (um) on the farthest Manhattan distance of every spare type "
                             "(of the tie cells only when --types names them)")
    parser.add_argument("--used", help="record of the used spare cells, which count as logic cells")
    parser.add_argument("--out", help="TSV report")
    args = parser.parse_args()
    required = SPARE_TYPES if args.types is None else [name for item in args.types for name in item.split(",") if name]

    try:
        macros = read_lef(args.lef)
        layout = read_def(args.def_path)
        units, level = layout["units"], layout["design"] or args.def_path
        used = read_used(args.used) if args.used else {}
        problems = check_used(layout["components"], used, args.used)
        if problems:
            raise DefError("; ".join(problems))
        groups = {"logic": [], "spare": {}, "tie": {}}
        counts = {}
        for component in layout["components"]:
            kind = "used" if unescape(component["name"]) in used else classify(component, macros)
            counts[kind] = counts.get(kind, 0) + 1
            if kind in ("fill", "tap", "antenna", "macro"):
                continue
            if component["x"] is None:
                raise DefError(f"{kind} cell {unescape(component['name'])} ({component['master']}) is not placed")
            if kind in ("logic", "used"):
                groups["logic"].append(component)
            elif kind in ("spare", "tie"):
                groups[kind].setdefault(component["master"], []).append(component)
        if not groups["logic"]:
            raise DefError(f"{args.def_path} has no logic cell")
        logic = numpy.array([centre(component, macros, units) for component in groups["logic"]])
        names = [unescape(component["name"]) for component in groups["logic"]]
    except (DefError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"spare distance: FAIL, {error}")
        return 1

    odd = sorted(unescape(component["name"]) for kind in ("spare", "tie") for found in groups[kind].values()
                 for component in found if not SPARE.match(unescape(component["name"])))
    print(f"spare distance: {level}, {len(names):,} logic cells; {counts.get('spare', 0)} spares, "
          f"{counts.get('tie', 0)} spare ties, {counts.get('rev_alt', 0)} rev_alt cells; not counted "
          + ", ".join(f"{counts.get(kind, 0):,} {kind}" for kind in ("fill", "tap", "antenna", "macro"))
          + (f"; {counts.get('used', 0)} used spares of {args.used} counted as logic" if used else ""))
    if odd:
        print(f"spare distance: note, {len(odd)} spare_* names outside spare_gNN_K and its ties, the first {odd[0]}")

    problems, report = [], []
    order = [("spare", master) for master in required if master not in TIE_TYPES]
    order += [("spare", master) for master in sorted(groups["spare"]) if master not in required]
    order += [("tie", master) for master in sorted(TIE_TYPES | set(groups["tie"]))]
    for kind, master in order:
        found = groups[kind].get(master, [])
        row = {"kind": kind, "type": master, "spares": len(found)}
        bounded = kind == "spare" or master in required
        if not found:
            row["status"] = "missing" if bounded else "-"
            if bounded:
                problems.append(f"{level} has no spare of type {master}")
            report.append(row)
            continue
        spares = numpy.array([centre(component, macros, units) for component in found])
        manhattan, euclidean = nearest(logic, spares)
        far, far_euclidean = int(manhattan.argmax()), int(euclidean.argmax())
        row.update({"farthest_um": manhattan[far], "farthest_cell": names[far],
                    "p95_um": numpy.percentile(manhattan, 95), "mean_um": manhattan.mean(),
                    "farthest_euclidean_um": euclidean[far_euclidean], "farthest_euclidean_cell": names[far_euclidean],
                    "p95_euclidean_um": numpy.percentile(euclidean, 95)})
        row["status"] = "ok" if bounded else "-"
        if args.max_um is not None and bounded and row["farthest_um"] > args.max_um:
            row["status"] = "over"
            problems.append(f"type {master}: logic cell {names[far]} is {row['farthest_um']:.1f} um (Manhattan) "
                            f"from its nearest spare, over the bound of {args.max_um:g} um")
        report.append(row)

    columns = [("kind", "kind", "s"), ("type", "type", "s"), ("spares", "spares", "d"),
               ("farthest_um", "farthest um", ".1f"), ("farthest_cell", "farthest logic cell", "s"),
               ("p95_um", "p95 um", ".1f"), ("mean_um", "mean um", ".1f"),
               ("farthest_euclidean_um", "farthest euclid um", ".1f"), ("p95_euclidean_um", "p95 euclid um", ".1f")]
    rows = [[title for _, title, _ in columns]]
    for row in report:
        rows.append([format(row[key], style) if key in row else "-" for key, _, style in columns])
    print(f"spare distance: Manhattan distance (um) from the centre of each logic cell to the centre of the "
          f"nearest spare of each type" + (f", bound {args.max_um:g} um" if args.max_um is not None else ""))
    for line in table(rows):
        print(f"  {line}")
    if args.out:
        fields = [(key, style) for key, _, style in columns] + [("farthest_euclidean_cell", "s"), ("status", "s")]
        with open(args.out, "w") as out:
            out.write(f"# Generated by scripts/spare_distance.py from {args.def_path}"
                      + (f", bound {args.max_um:g} um" if args.max_um is not None else "") + "\n")
            out.write("\t".join(key for key, _ in fields) + "\n")
            for row in report:
                out.write("\t".join(format(row[key], style) if key in row else "-" for key, style in fields) + "\n")
        print(f"spare distance: wrote {args.out}")
    if problems:
        for problem in problems:
            print(f"spare distance: FAIL, {problem}")
        return 1
    print(f"spare distance: PASS, {len(report)} types" + (f" within {args.max_um:g} um" if args.max_um is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
