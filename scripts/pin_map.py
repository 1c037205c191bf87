#!/usr/bin/env python3
"""Pin map of the routed top"""

import argparse
import re
import sys
from xml.sax.saxutils import escape

# Name the top's pin groups, in legend order
GROUPS = [
    ("adc0, adc1", r"adc[01]_", "#1f77b4"),
    ("adc2, adc3", r"adc[23]_", "#17becf"),
    ("scan", r"scan_(in|out)\[", "#2ca02c"),
    ("scan_en, test_mode", r"(scan_en|test_mode)$", "#98df8a"),
    ("dec", r"dec_", "#d62728"),
    ("reg", r"reg_", "#9467bd"),
    ("clocks and resets", r"(clk|rst)_", "#ff7f0e"),
]
NAMED_GROUP = "clocks and resets"
EDGES = ("north", "west", "east", "south")
ORIENTATIONS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")


def fail(message):
    sys.exit(f"pin map: {message}")


def section(text, name):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        fail(f"the DEF has no {name} section")
    return int(found.group(1)), found.group(2)


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not units or not die or not design:
        fail(f"{path} lacks UNITS, DESIGN or a rectangular DIEAREA")
    scale = int(units.group(1))
    layout = {"design": design.group(1), "die": tuple(int(value) / scale for value in die.groups())}

    # Read placed components
    layout["components"] = []
    for name, macro, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", section(text, "COMPONENTS")[1],
            re.M):
        layout["components"].append((name.replace("\\", ""), macro, int(x) / scale, int(y) / scale, orient))

    # Read the pins
    count, body = section(text, "PINS")
    entries = re.split(r"^\s*- ", body, flags=re.M)[1:]
    if len(entries) != count:
        fail(f"PINS announces {count} pins and holds {len(entries)}")
    layout["pins"], layout["supplies"] = [], []
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not use or not place or not shapes:
            fail(f"pin {name} has no USE, no place or no shape in the DEF")
        x, y, orient = int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)
        if orient != "N":
            fail(f"pin {name} is placed {orient}; only N is read")
        if use.group(1) in ("POWER", "GROUND"):
            for layer, *corners in shapes:
                x1, y1, x2, y2 = (int(value) / scale for value in corners)
                layout["supplies"].append((name, layer, x + x1, y + y1, x + x2, y + y2))
        else:
            layout["pins"].append({"name": name, "x": x, "y": y, "layers": sorted({shape[0] for shape in shapes})})
    return layout


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                fail(f"macro {macro} in {path} has no SIZE")
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail("the LEF files hold no macro")
    return sizes


def edge_of(pin, die, tolerance):
    x1, y1, x2, y2 = die
    distances = {"west": pin["x"] - x1, "east": x2 - pin["x"], "south": pin["y"] - y1, "north": y2 - pin["y"]}
    edge = min(distances, key=distances.get)
    if not 0 <= distances[edge] <= tolerance:
        fail(f"pin {pin['name']} at ({pin['x']:.2f}, {pin['y']:.2f}) is on no edge of the die")
    return edge


def group_pins(pins, die, tolerance):
    """Each pin's group and edge. Every group must keep to one edge."""
    groups = {label: {"colour": colour, "pins": [], "edges": set()} for label, _, colour in GROUPS}
    for pin in pins:
        labels = [label for label, pattern, _ in GROUPS if re.match(pattern, pin["name"])]
        if len(labels) != 1:
            fail(f"pin {pin['name']} matches {len(labels)} pin groups, not one")
        pin["edge"] = edge_of(pin, die, tolerance)
        pin["group"] = labels[0]
        groups[labels[0]]["pins"].append(pin)
        groups[labels[0]]["edges"].add(pin["edge"])
    for label, group in groups.items():
        if len(group["edges"]) != 1:
            fail(f"group {label} has pins on {len(group['edges'])} edges: {', '.join(sorted(group['edges']))}")
        group["edge"] = group["edges"].pop()
    return groups


def boxes(components, sizes):
    """Outlines of the placed macros named in the LEF files."""
    found, placed = [], set()
    for name, macro, x, y, orient in components:
        if macro not in sizes:
            continue
        if orient not in ORIENTATIONS:
            fail(f"{name} has the orientation {orient}")
        width, height = sizes[macro]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        found.append((name, macro, orient, x, y, x + width, y + height))
        placed.add(macro)
    missing = sorted(set(sizes) - placed)
    if missing:
        fail(f"no instance of {', '.join(missing)} is placed in the DEF")
    return found


class Picture:
    """An SVG in die microns, with y upward."""

    def __init__(self, die, width_px, margin):
        self.x1, self.y1, self.x2, self.y2 = die
        self.scale = width_px / (self.x2 - self.x1)
        self.margin = margin
        self.items = []

    def point(self, x, y):
        return self.margin[0] + (x - self.x1) * self.scale, self.margin[1] + (self.y2 - y) * self.scale

    def rect(self, x1, y1, x2, y2, style):
        (left, top), (right, bottom) = self.point(x1, y2), self.point(x2, y1)
        self.items.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{right - left:.1f}" '
                          f'height="{bottom - top:.1f}" {style}/>')

    def line(self, a, b, style):
        self.items.append(f'<line x1="{a[0]:.1f}" y1="{a[1]:.1f}" x2="{b[0]:.1f}" y2="{b[1]:.1f}" {style}/>')

    def text(self, at, words, style, rotate=False):
        turn = f' transform="rotate(-90 {at[0]:.1f} {at[1]:.1f})"' if rotate else ""
        self.items.append(f'<text x="{at[0]:.1f}" y="{at[1]:.1f}" {style}{turn}>{escape(words)}</text>')


def mark(picture, pin, colour, length):
    x, y = picture.point(pin["x"], pin["y"])
    step = {"north": (0, -length), "south": (0, length), "west": (-length, 0), "east": (length, 0)}[pin["edge"]]
    picture.line((x, y), (x + step[0], y + step[1]), f'stroke="{colour}" stroke-width="1.5"')


def group_label(picture, group, label, rank):
    """Bracket and name of a group beside its edge; rank moves it outward past an overlapping one."""
    along = [pin["x"] if group["edge"] in ("north", "south") else pin["y"] for pin in group["pins"]]
    low, high = min(along), max(along)
    offset = 14 + 16 * rank
    style = f'stroke="{group["colour"]}" stroke-width="2"'
    text = f'font-size="12" fill="{group["colour"]}"'
    words = f"{label} ({len(group['pins'])})"
    if group["edge"] == "north":
        (a, y), (b, _) = picture.point(low, picture.y2), picture.point(high, picture.y2)
        picture.line((a, y - offset), (b + 0.5, y - offset), style)
        picture.text(((a + b) / 2, y - offset - 4), words, text + ' text-anchor="middle"')
    elif group["edge"] == "south":
        (a, y), (b, _) = picture.point(low, picture.y1), picture.point(high, picture.y1)
        picture.line((a, y + offset), (b + 0.5, y + offset), style)
        picture.text(((a + b) / 2, y + offset + 14), words, text + ' text-anchor="middle"')
    else:
        edge_x = picture.x1 if group["edge"] == "west" else picture.x2
        (x, a), (_, b) = picture.point(edge_x, high), picture.point(edge_x, low)
        sign = -1 if group["edge"] == "west" else 1
        picture.line((x + sign * offset, a), (x + sign * offset, b + 0.5), style)
        anchor = "end" if sign < 0 else "start"
        picture.text((x + sign * (offset + 5), (a + b) / 2 + 4), words, text + f' text-anchor="{anchor}"')


def ranks(groups):
    """Stacking rank of each group label, so that labels of one edge never share a span."""
    result = {}
    for edge in EDGES:
        taken = []
        for label, group in groups.items():
            if group["edge"] != edge:
                continue
            along = [pin["x"] if edge in ("north", "south") else pin["y"] for pin in group["pins"]]
            span = (min(along) - 15, max(along) + 15)
            rank = 0
            while any(r == rank and not (span[1] < s[0] or span[0] > s[1]) for r, s in taken):
                rank += 1
            taken.append((rank, span))
            result[label] = rank
    return result


def draw_north_inset(picture, groups, die, low, high, band):
    """The middle of the north edge, enlarged, with the clock and reset pins named."""
    picture.rect(low, die[3] - band, high, die[3], 'fill="#f2f2f2" stroke="none"')
    picture.line(picture.point(low, die[3]), picture.point(high, die[3]), 'stroke="#000" stroke-width="1.5"')
    named = {}
    for label, group in groups.items():
        inside = [pin for pin in group["pins"] if pin["edge"] == "north" and low <= pin["x"] <= high]
        for pin in inside:
            mark(picture, pin, group["colour"], 10)
            if label == NAMED_GROUP:
                named.setdefault(round(pin["x"], 2), []).append(pin["name"])
        if inside and label != NAMED_GROUP:
            a = picture.point(min(pin["x"] for pin in inside), die[3] - band)
            b = picture.point(max(pin["x"] for pin in inside), die[3] - band)
            picture.line((a[0], a[1] + 8), (b[0], b[1] + 8), f'stroke="{group["colour"]}" stroke-width="2"')
            picture.text(((a[0] + b[0]) / 2, a[1] + 22), f"{label} ({len(inside)})",
                         f'font-size="12" fill="{group["colour"]}" text-anchor="middle"')
    for x, names in sorted(named.items()):
        top = picture.point(x, die[3])
        picture.text((top[0] + 4, top[1] - 14), ", ".join(sorted(names)), 'font-size="11" fill="#000"', rotate=True)

    # Mark distances from the middle
    middle = (die[0] + die[2]) / 2
    for offset in range(-100 * int((middle - low) // 100), int(high - middle) + 1, 100):
        x, y = picture.point(middle + offset, die[3] - band)
        picture.line((x, y - 6), (x, y), 'stroke="#000"')
        words = "middle" if offset == 0 else f"{offset:+d} um"
        picture.text((x, y + 40), words, 'font-size="11" fill="#000" text-anchor="middle"')


def draw(layout, macros, groups, source, width_px, zoom):
    die = layout["die"]
    left_margin, inset_top, main_top = 190, 170, 330
    main = Picture(die, width_px, (left_margin, main_top))
    main_height = (die[3] - die[1]) * main.scale

    # Draw straps, macros and outline
    for net, layer, x1, y1, x2, y2 in layout["supplies"]:
        colour = "#f0c8c8" if net == "VDD" else "#c8cef0"
        main.rect(x1, y1, x2, y2, f'fill="{colour}"')
    for name, macro, orient, x1, y1, x2, y2 in macros:
        main.rect(x1, y1, x2, y2, 'fill="#f2f2f2" fill-opacity="0.85" stroke="#555" stroke-width="1"')
        centre = main.point((x1 + x2) / 2, (y1 + y2) / 2)
        if (x2 - x1) * main.scale > 400:
            main.text((centre[0], centre[1] + 4), f"{name} {macro} ({orient})",
                      'font-size="13" fill="#333" text-anchor="middle"')
        else:
            main.text((centre[0], centre[1] - 2), name, 'font-size="9" fill="#333" text-anchor="middle"')
            main.text((centre[0], centre[1] + 10), f"{macro} ({orient})",
                      'font-size="9" fill="#333" text-anchor="middle"')
    main.rect(*die, 'fill="none" stroke="#000" stroke-width="1.5"')

    # Mark pins and label groups
    for group in groups.values():
        for pin in group["pins"]:
            mark(main, pin, group["colour"], 8)
    stacking = ranks(groups)
    for label, group in groups.items():
        group_label(main, group, label, stacking[label])

    # Enlarge the north edge's middle
    middle = (die[0] + die[2]) / 2
    low, high = middle - zoom / 2, middle + zoom / 2
    inset = Picture((low, die[3] - zoom * 0.05, high, die[3]), width_px, (left_margin, inset_top))
    draw_north_inset(inset, groups, die, low, high, zoom * 0.05)
    for x in (low, high):
        inset.line(inset.point(x, die[3] - zoom * 0.05), main.point(x, die[3]),
                   'stroke="#999" stroke-dasharray="3 3"')
    corner = inset.point(low, die[3])
    inset.text((corner[0], 60), f"North edge from {low:.0f} to {high:.0f} um, enlarged", 'font-size="12" fill="#000"')

    # Add the legend
    legend_x = left_margin + width_px + 30
    y = main_top
    items = [f'<text x="{legend_x:.1f}" y="{y:.1f}" font-size="13" font-weight="bold">Pin groups</text>']
    for label, group in groups.items():
        y += 20
        items.append(f'<rect x="{legend_x:.1f}" y="{y - 10:.1f}" width="14" height="10" fill="{group["colour"]}"/>')
        items.append(f'<text x="{legend_x + 20:.1f}" y="{y:.1f}" font-size="12">{escape(label)}, '
                     f'{len(group["pins"])} pins, {group["edge"]}</text>')
    y += 34
    items.append(f'<text x="{legend_x:.1f}" y="{y:.1f}" font-size="13" font-weight="bold">Pin layers</text>')
    for edge in EDGES:
        layers = sorted({layer for pin in layout["pins"] if pin["edge"] == edge for layer in pin["layers"]})
        if layers:
            y += 18
            items.append(f'<text x="{legend_x:.1f}" y="{y:.1f}" font-size="12">{edge}: {", ".join(layers)}</text>')
    for net, layer in sorted({(net, layer) for net, layer, *_ in layout["supplies"]}):
        count = sum(1 for item in layout["supplies"] if item[:2] == (net, layer))
        y += 18
        items.append(f'<text x="{legend_x:.1f}" y="{y:.1f}" font-size="12">{net}: {count} {layer} straps</text>')

    width = legend_x + 260
    height = main_top + main_height + 40
    title = (f"{layout['design']}: {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
             f"{len(layout['pins'])} signal pins")
    return "\n".join([
        f"<!-- Generated by scripts/pin_map.py from the routed DEF {escape(source)}: do not edit. -->",
        f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" '
        f'viewBox="0 0 {width:.0f} {height:.0f}" font-family="sans-serif">',
        f'<rect width="{width:.0f}" height="{height:.0f}" fill="#fff"/>',
        f'<text x="{left_margin}" y="30" font-size="16" font-weight="bold">{escape(title)}</text>',
        *inset.items, *main.items, *items, "</svg>", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a macro to draw as a box")
    parser.add_argument("--out", required=True, help="SVG to write")
    parser.add_argument("--width", type=float, default=900, help="die width in the picture, in pixels")
    parser.add_argument("--zoom", type=float, default=300, help="span of the enlarged north edge, in um")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest distance of a pin from its edge, in um")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_path)
        sizes = read_sizes(args.lef)
    except OSError as error:
        fail(f"can't read {error.filename}: {error.strerror}")
    print(f"pin map: {layout['design']}, die {layout['die'][2] - layout['die'][0]:.2f} x "
          f"{layout['die'][3] - layout['die'][1]:.2f} um, {len(layout['pins'])} signal pins, "
          f"{len(layout['supplies'])} supply shapes")
    macros = boxes(layout["components"], sizes)
    print(f"pin map: {len(macros)} macros: " + ", ".join(f"{name} {orient}" for name, _, orient, *_ in macros))
    groups = group_pins(layout["pins"], layout["die"], args.tolerance)
    for label, group in groups.items():
        print(f"pin map: {label}: {len(group['pins'])} pins on the {group['edge']} edge")
    with open(args.out, "w") as out:
        out.write(draw(layout, macros, groups, args.def_path, args.width, args.zoom))
    print(f"pin map: wrote {args.out}")


if __name__ == "__main__":
    main()
