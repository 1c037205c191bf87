#!/usr/bin/env python3
"""Spare-cell plan of a level"""

import argparse
import math
import re
import sys

# One group of spares, chosen from the fix shapes of this design (see the
# integration notes, Spare cells). The tie cells are added by the stage.
GROUP = [
    "sg13g2_inv_2", "sg13g2_inv_2",
    "sg13g2_nand2_1", "sg13g2_nor2_1",
    "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_a22oi_1",
    "sg13g2_xnor2_1", "sg13g2_mux2_1",
    "sg13g2_sdfrbpq_1",
]
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)_\d+$|sg13g2_antennanp$|^RM_IHPSG13|^mrc_channel$")
SPARE = re.compile(r"^(spare_|rev_alt_)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_def(path, sizes):
    """Units, die, rows and placed components as (name, master, x, y, w, h) in um."""
    units, die, rows, components = None, None, [], []
    section = None
    pending = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            rows.append((x / units, y / units, (x + count * step) / units))
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            section = None
        elif section == "components":
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
            pending = ""
            if not match:
                continue
            name, master, _, x, y, orient = match.groups()
            if master not in sizes:
                sys.exit(f"spare plan: no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            components.append((name, master, float(x) / units, float(y) / units, width, height))
    if units is None or die is None or not rows or not components:
        sys.exit(f"spare plan: {path} lacks units, die, rows or components")
    return die, rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pitch-um", type=float, required=True)
    parser.add_argument("--budget", type=float, required=True,
                        help="spare cells, ties included, as a share of the logic cells")
    parser.add_argument("--cover", choices=["logic", "rows"], default="logic",
                        help="bring every logic cell, or every point of the rows, within a pitch of a group")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    pitch = arguments.pitch_um

    print(f"spare plan: reading {arguments.def_path}")
    sizes = read_lef_sizes(arguments.lef)
    die, rows, components = read_def(arguments.def_path, sizes)
    blocks = [(x - 10, y - 10, x + w + 10, y + h + 10) for _, master, x, y, w, h in components
              if master.startswith("RM_IHPSG13") or master.startswith("mrc_channel")]
    logic = [(x + w / 2, y + h / 2, w * h) for name, master, x, y, w, h in components
             if not NOT_LOGIC.search(master) and not SPARE.match(name)]
    row_low = min(row[1] for row in rows)
    row_high = max(row[1] for row in rows)
    row_left = min(row[0] for row in rows)
    row_right = max(row[2] for row in rows)

    def in_rows(x, y):
        if not (row_left + 20 <= x <= row_right - 20 and row_low + 10 <= y <= row_high - 10):
            return False
        return not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocks)

    def logic_near(x, y, reach):
        return sum(1 for cx, cy, _ in logic if abs(cx - x) + abs(cy - y) <= reach)

    # Base grid: every point of the rows lies within one pitch (Manhattan) of a group
    anchors = []
    columns = max(1, math.ceil((row_right - row_left) / pitch))
    lines = max(1, math.ceil((row_high - row_low) / pitch))
    step_x = (row_right - row_left) / columns
    step_y = (row_high - row_low) / lines
    for j in range(lines):
        for i in range(columns):
            x = row_left + (i + 0.5) * step_x
            y = row_low + (j + 0.5) * step_y
            if in_rows(x, y) and (arguments.cover == "rows" or logic_near(x, y, pitch / 2) > 0):
                anchors.append((x, y, "grid"))
    print(f"spare plan: {len(anchors)} groups on a grid of {step_x:.0f} x {step_y:.0f} um")

    # Cover the logic that the grid leaves far away, beside macros and at the
    # edges: a group at the farthest logic cell until every cell is within
    # the reach, which leaves room for the spread of a group in the fill.
    # Covering the rows also reaches the buffers that repair adds after the
    # spares are placed.
    targets = [(cx, cy, area) for cx, cy, area in logic]
    if arguments.cover == "rows":
        for row_x0, row_y, row_x1 in rows:
            x = row_x0 + 5.0
            while x < row_x1:
                if in_rows(x, row_y):
                    targets.append((x, row_y, 0.0))
                x += 10.0
        print(f"spare plan: {len(targets) - len(logic)} points of the rows to cover beside the logic")
    reach = pitch
    while True:
        farthest, where = 0.0, None
        for cx, cy, _ in targets:
            distance = min(abs(cx - ax) + abs(cy - ay) for ax, ay, _ in anchors)
            if distance > farthest:
                farthest, where = distance, (cx, cy)
        if farthest <= reach:
            break
        anchors.append((where[0], where[1], "reach"))
    print(f"spare plan: {sum(1 for a in anchors if a[2] == 'reach')} groups more to bring every "
          f"{'logic cell' if arguments.cover == 'logic' else 'logic cell and point of the rows'} "
          f"within {reach:g} um of a group")

    # Dense bins: the half-pitch bins of most logic area get a group of their
    # own, densest first, until the budget is spent
    group_cells = len(GROUP) + 2
    budget_groups = int(arguments.budget * len(logic) / group_cells)
    half = pitch / 2
    bins = {}
    for cx, cy, area in logic:
        key = (int((cx - row_left) // half), int((cy - row_low) // half))
        bins[key] = bins.get(key, 0.0) + area
    mean = sum(bins.values()) / len(bins)
    extra = 0
    for (i, j), area in sorted(bins.items(), key=lambda item: -item[1]):
        if len(anchors) >= budget_groups or area < mean:
            break
        x = row_left + (i + 0.5) * half
        y = row_low + (j + 0.5) * half
        if not in_rows(x, y):
            continue
        if min(abs(x - ax) + abs(y - ay) for ax, ay, _ in anchors) < half:
            continue
        anchors.append((x, y, "dense"))
        extra += 1
    print(f"spare plan: {extra} more groups in the densest bins, up to {budget_groups} groups in all")

    with open(arguments.out, "w") as handle:
        handle.write(f"# Spare plan of {arguments.level}, generated by scripts/spare_plan.py from {arguments.def_path} "
                     f"at a pitch of {pitch:g} um, covering the {arguments.cover}; regenerate, don't edit\n")
        handle.write("group\tx_um\ty_um\tkind\tcells\n")
        for index, (x, y, kind) in enumerate(sorted(anchors, key=lambda a: (round(a[1]), a[0]))):
            handle.write(f"g{index:02d}\t{x:.1f}\t{y:.1f}\t{kind}\t{','.join(GROUP)}\n")
    cells = len(anchors) * group_cells
    print(f"spare plan: {len(anchors)} groups, {cells} cells with their tie cells, against "
          f"{len(logic)} logic cells ({100.0 * cells / len(logic):.1f}%)")
    print(f"spare plan: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
