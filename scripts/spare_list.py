#!/usr/bin/env python3
"""Spare-cell list of a routed level"""

import argparse
import re
import sys

from scan_description import read_used
from spare_distance import REV_ALT, SPARE, TIE_TYPES, DefError, check_used, read_def, read_lef, unescape

COLUMNS = ["instance", "type", "x_um", "y_um", "orientation", "group", "inputs", "output", "used", "register"]


def is_spare(name):
    return name.startswith("spare_") or REV_ALT.match(name) is not None


def group_of(name):
    found = SPARE.match(name)
    if found:
        return f"g{found.group(1)}"
    return "rev_alt" if REV_ALT.match(name) else "-"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def micrometres(value, units):
    decimals = max(0, len(str(units)) - 1)
    return f"{value / units:.{decimals}f}"


def spare_rows(def_path, lef_paths, used=None, used_path=None):
    macros = read_lef(lef_paths)
    layout = read_def(def_path, nets=True, keep_net=lambda pairs: any(is_spare(name) for name, _ in pairs))
    used = used or {}
    problems = check_used(layout["components"], used, used_path)
    if problems:
        return layout, [], problems, []
    units = layout["units"]
    masters = {unescape(component["name"]): component["master"] for component in layout["components"]}
    spares = [component for component in layout["components"] if is_spare(unescape(component["name"]))]
    pin_nets = {}
    for net, pairs in layout["nets"].items():
        for name, pin in pairs:
            if is_spare(name):
                pin_nets[(name, pin)] = net

    rows, notes = [], []
    for component in sorted(spares, key=lambda component: natural(unescape(component["name"]))):
        name, master = unescape(component["name"]), component["master"]
        if component["x"] is None:
            problems.append(f"spare {name} ({master}) is not placed")
            continue
        if master not in macros:
            problems.append(f"spare {name}: no {master} in the LEF")
            continue
        inputs, outputs = [], []
        for pin, info in sorted(macros[master]["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_nets.get((name, pin))
            if info["direction"] == "input":
                if net is None:
                    problems.append(f"spare {name} ({master}): input {pin} is on no net")
                    continue
                drivers = [other for other, other_pin in layout["nets"][net]
                           if masters.get(other) in TIE_TYPES and other != name]
                if not drivers and name not in used:
                    notes.append(f"input {pin} of {name} is on {net}, which no tie cell drives")
                inputs.append(f"{pin}={net}")
            elif info["direction"] == "output":
                open_pin = net is None or len(layout["nets"][net]) == 1
                outputs.append((pin, "-" if open_pin else net))
            else:
                problems.append(f"spare {name} ({master}): pin {pin} is {info['direction']}, not input or output")
        if not outputs:
            problems.append(f"spare {name} ({master}) has no output pin in the LEF")
            continue
        output = outputs[0][1] if len(outputs) == 1 else ";".join(f"{pin}={net}" for pin, net in outputs)
        entry = used.get(name)
        if entry and output == "-":
            problems.append(f"spare {name} ({master}) is used for {entry['term']}, but its output drives nothing")
        elif not entry and group_of(name) not in ("-", "rev_alt") and master not in TIE_TYPES and output != "-":
            notes.append(f"the output of {name} drives {output}, so it is no longer spare")
        rows.append([name, master, micrometres(component["x"], units), micrometres(component["y"], units),
                     component["orient"], group_of(name), ";".join(inputs) or "-", output,
                     entry["term"] if entry else "-", (entry["register"] or "-") if entry else "-"])
    if not spares:
        problems.append(f"{def_path} has no spare_* or rev_alt_* instance")
    return layout, rows, problems, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions (repeatable)")
    parser.add_argument("--used", help="record of the used spare cells, which are marked with their term and register")
    parser.add_argument("--out", help="TSV list (default: standard output)")
    args = parser.parse_args()

    log = sys.stdout if args.out else sys.stderr
    try:
        used = read_used(args.used) if args.used else {}
        layout, rows, problems, notes = spare_rows(args.def_path, args.lef, used, args.used)
    except (DefError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"spare list: FAIL, {error}", file=log)
        return 1
    for note in notes[:10]:
        print(f"spare list: note, {note}", file=log)
    if len(notes) > 10:
        print(f"spare list: note, and {len(notes) - 10} more", file=log)
    if problems:
        for problem in problems[:20]:
            print(f"spare list: FAIL, {problem}", file=log)
        if len(problems) > 20:
            print(f"spare list: FAIL, and {len(problems) - 20} more", file=log)
        return 1
    lines = [f"# Generated by scripts/spare_list.py from {args.def_path}", "\t".join(COLUMNS)]
    lines += ["\t".join(row) for row in rows]
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
    groups = {row[5] for row in rows} - {"-", "rev_alt"}
    types = {}
    for row in rows:
        types[row[1]] = types.get(row[1], 0) + 1
    revision = sum(1 for row in rows if row[5] == "rev_alt")
    summary = (f"spare list: {layout['design']}, {len(rows)} rows, {len(groups)} spare groups"
               + (f" and {revision} rev_alt cells" if revision else "") + ": "
               + ", ".join(f"{count} {master}" for master, count in sorted(types.items()))
               + (f"; {sum(row[8] != '-' for row in rows)} used, from {args.used}" if args.used else "")
               + (f"; wrote {args.out}" if args.out else ""))
    print(summary, file=log)
    return 0


if __name__ == "__main__":
    sys.exit(main())
