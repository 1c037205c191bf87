#!/usr/bin/env python3
# Floorplan and scan check of the placed levels

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
KIT_LEFS = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef",
            SRAM_DIR / "lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef", SRAM_DIR / "lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"]
SCAN_FLOP = "sg13g2_sdfrbpq_1"
PLAIN_FLOP = re.compile(r"sg13g2_dfrbpq?_\d$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = "sg13g2_slgcp_1"
# Spare flops are tied off and on no chain
SPARE = re.compile(r"spare_g\d+_\d+$")
TOLERANCE = 0.01


def tcl_words(text):
    """Split a Tcl list, keeping braced words whole."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    return words + [word] if word else words


def read_settings(path):
    settings, pending = {}, None
    for line in Path(path).read_text().splitlines():
        if pending:
            pending[1] += "\n" + line
        elif match := re.match(r"set (\w+) (.*)", line):
            pending = [match[1], match[2]]
        else:
            continue
        if pending[1].count("{") == pending[1].count("}"):
            value = pending[1].strip()
            settings[pending[0]] = value[1:-1] if value.startswith("{") and value.endswith("}") else value
            pending = None
    return settings


def read_lefs(paths):
    masters, layers, current, pin = {}, [], None, None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and current is None and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and current is None:
                layers.append(layer)
            elif words[0] == "MACRO":
                current = masters.setdefault(words[1], {"pins": {}, "size": (0, 0), "class": ""})
            elif current is not None and words[0] == "CLASS" and pin is None:
                current["class"] = words[1]
            elif current is not None and words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif current is not None and words[0] == "PIN":
                pin = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                current["pins"][pin] = words[1]
            elif pin is not None and words[:2] == ["END", pin]:
                pin = None
            elif current is not None and words[0] == "END" and len(words) == 2 and words[1] in masters:
                current = None
    return masters, layers


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"dbu": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    scale = design["dbu"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / scale for value in die.groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return match[1] if match else ""

    design["components"] = {}
    for match in re.finditer(r"- (\S+) (\S+)(?: \+ \w+(?: \w+)?)*? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                             section("COMPONENTS")):
        name, master, status, x, y, orient = match.groups()
        design["components"][name] = (master, int(x) / scale, int(y) / scale, orient, status)
    design["pins"] = {}
    for block in ("\n" + section("PINS")).split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        design["pins"][name] = {
            "use": (re.search(r"\+ USE (\w+)", block) or [None, "SIGNAL"])[1],
            "direction": (re.search(r"\+ DIRECTION (\w+)", block) or [None, ""])[1],
            "layers": set(re.findall(r"\+ LAYER (\S+)", block)),
            "layer": layer[1] if layer else None,
            "at": (int(place[1]) / scale, int(place[2]) / scale) if place else None}
    design["nets"] = {}
    for block in ("\n" + section("NETS")).split("\n    - ")[1:]:
        name, _, rest = block.partition(" ")
        rest = rest.split(" + ")[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", rest)
    design["blockages"] = [[int(value) / scale for value in match.groups()] for match in
                           re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"))]
    return design


class Check:
    def __init__(self):
        self.passed, self.failed = 0, 0

    def judge(self, name, problems):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {'; '.join(problems[:5])}" + (f" and {len(problems) - 5} more" if len(problems) > 5 else ""))
        else:
            self.passed += 1
            print(f"PASS {name}")


def box(design, masters, name):
    master, x, y, orient, _ = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(first, second):
    return first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE and \
        first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE


def side(design, point):
    x, y = point
    x0, y0, x1, y1 = design["die"]
    return "south" if y - y0 < 1 else "north" if y1 - y < 1 else "west" if x - x0 < 1 else "east" if x1 - x < 1 else "inside"


def matching(names, patterns):
    return [name for name in names if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)]


class Netlist:
    """Connectivity of the placed design, for tracing chains, enables and clocks."""

    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.net_of = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.net_of[inst, pin] = net

    def master(self, inst):
        return self.design["components"][inst][0]

    def direction(self, inst, pin):
        return self.masters.get(self.master(inst), {"pins": {}})["pins"].get(pin, "")

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return "PIN", pin
            elif self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads_through_buffers(self, net, inverted=False, seen=None):
        """Loads of a net with their polarity, looking through buffers and inverters."""
        seen = seen if seen is not None else set()
        found = []
        for inst, pin in self.design["nets"].get(net, []):
            master = "" if inst == "PIN" else self.master(inst)
            passing = BUFFER.match(master) or INVERTER.match(master)
            if passing and self.direction(inst, pin) == "INPUT":
                output = self.net_of.get((inst, "X" if BUFFER.match(master) else "Y"))
                if output and output not in seen:
                    seen.add(output)
                    found += self.loads_through_buffers(output, inverted ^ bool(INVERTER.match(master)), seen)
            elif inst == "PIN" or self.direction(inst, pin) == "INPUT":
                found.append((inst, pin, inverted))
        return found

    def root(self, net, gates=True):
        """The port behind a net and whether it arrives inverted, through
        buffers, inverters and (with gates) clock gates."""
        inverted = False
        for _ in range(100):
            driver = self.driver(net)
            if driver is None:
                return None, inverted
            inst, pin = driver
            if inst == "PIN":
                return pin, inverted
            master = self.master(inst)
            if gates and master == CLOCK_GATE:
                net = self.net_of.get((inst, "CLK"))
            elif BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.net_of.get((inst, "A"))
            else:
                return None, inverted
        return None, inverted


def check_chains(check, design, masters, settings, expected_clocks=None):
    netlist = Netlist(design, masters)
    chains = dict(zip(tcl_words(settings["scan_chains"])[::2], tcl_words(settings["scan_chains"])[1::2]))
    skip = [re.compile(pattern) for pattern in tcl_words(settings["scan_skip"])]
    flops = {name for name, item in design["components"].items()
             if item[0] == SCAN_FLOP and not SPARE.match(unescape(name))}
    plain = {name for name, item in design["components"].items() if PLAIN_FLOP.match(item[0])}
    problems = [f"{unescape(name)} is a plain flop but no synchronizer's first stage"
                for name in sorted(plain) if not any(pattern.search(unescape(name)) for pattern in skip)]
    problems += [f"{unescape(name)} is a synchronizer's first stage in a chain"
                 for name in sorted(flops) if any(pattern.search(unescape(name)) for pattern in skip)]
    check.judge("scan flops", problems)

    problems, stitched, clocks, lengths = [], {}, {}, {}
    for chain, clock in chains.items():
        net, order = netlist.net_of.get(("PIN", f"scan_in[{chain}]")), []
        while net is not None:
            loads = netlist.loads_through_buffers(net)
            if ("PIN", f"scan_out[{chain}]", False) in loads:
                break
            following = [inst for inst, pin, inverted in loads if pin == "SCD" and inst != "PIN" and not inverted]
            if len(following) != 1:
                problems.append(f"chain {chain} forks, stops or inverts after {len(order)} flops ({len(following)} next)")
                break
            if following[0] in stitched:
                problems.append(f"chain {chain} reaches {unescape(following[0])} of chain {stitched[following[0]]}")
                break
            stitched[following[0]] = chain
            order.append(following[0])
            net = netlist.net_of.get((following[0], "Q"))
        else:
            problems.append(f"chain {chain} has no path from scan_in[{chain}]")
        roots = {netlist.root(netlist.net_of.get((flop, "CLK")))[0] for flop in order}
        clocks[chain], lengths[chain] = roots, len(order)
        if roots != {clock}:
            problems.append(f"chain {chain} runs on {sorted(map(str, roots))}, set for {clock}")
        if expected_clocks and expected_clocks.get(chain) != clock:
            problems.append(f"chain {chain} is set for {clock}, the constraints time it on {expected_clocks.get(chain)}")
    problems += [f"{unescape(name)} is in no chain" for name in sorted(flops - stitched.keys())]
    for clock in set(chains.values()):
        counts = [lengths[chain] for chain, own in chains.items() if own == clock]
        if max(counts) - min(counts) > 1:
            problems.append(f"chains on {clock} are uneven: {counts}")
    check.judge("scan chains", problems)
    print(f"     chains: " + ", ".join(f"{chain} {lengths[chain]} on {chains[chain]}" for chain in chains))

    enables = [unescape(flop) for flop in sorted(flops)
               if netlist.root(netlist.net_of.get((flop, "SCE")), gates=False) != ("scan_en", False)]
    check.judge("scan enable", [f"{name} has SCE off scan_en" for name in enables])


def check_layers(check, design, limits, settings, layers):
    top, supply = limits["routing"]["top_layer"], limits["routing"]["top_supply_layer"]
    highest = settings["signal_layers"].split("-")[-1]
    problems = [] if highest == top else [f"the flow routes signals up to {highest}, the limit is {top}"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] and max(layers.index(layer) for layer in pin["layers"]) != layers.index(supply):
                problems.append(f"supply pin {name} is on {sorted(pin['layers'])}, not {supply}")
        elif pin["layer"] is None or layers.index(pin["layer"]) > layers.index(top):
            problems.append(f"pin {name} is on {pin['layer']}, above {top}")
    check.judge("routing layers", problems)


def check_channel(check, design, masters, settings, build):
    x0, y0, x1, y1 = design["die"]
    margin_x, margin_y = float(settings["margin_x"]), float(settings["margin_y"])
    core = (x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    report = dict(line.split(maxsplit=1) for line in (build / "reports/floorplan.txt").read_text().splitlines())
    synthesized = sum(map(float, report["synth_area_um2"].split()))
    start = synthesized / core_area
    placed = sum(masters[item[0]]["size"][0] * masters[item[0]]["size"][1] for item in design["components"].values())
    problems = []
    if abs(core_height - core_width / float(settings["aspect"])) > 3.78:
        problems.append(f"core is {core_width:.2f} x {core_height:.2f} um, not {settings['aspect']}:1")
    if abs(start - float(settings["utilization"])) > 0.005:
        problems.append(f"starting utilization {start:.3f}, set for {settings['utilization']}")
    if placed / core_area > 0.70:
        problems.append(f"placed utilization {placed / core_area:.3f} is over 0.70")
    check.judge("utilization", problems)
    print(f"     core {core_width:.2f} x {core_height:.2f} um, starting {start:.3f}, placed {placed / core_area:.3f}")

    srams = sorted(name for name, item in design["components"].items() if item[0] == settings["sram_master"])
    width, height = masters[settings["sram_master"]]["size"]
    end, gap, channel = (float(settings[key]) for key in ("sram_end", "sram_gap", "sram_channel"))
    west, north = core[0] + end, core[3]
    boxes = {name: box(design, masters, name) for name in srams}
    orients = {name: design["components"][name][3] for name in srams}
    problems = [] if len(srams) == 2 else [f"{len(srams)} SRAMs, not 2"]
    if core_width >= 2 * width + gap + 2 * end:
        arrangement = "side by side"
        first, second = sorted(srams, key=lambda name: boxes[name][0])
        wanted = {first: (west, north - height, "N"), second: (west + width + gap, north - height, "N")}
    else:
        arrangement = "stacked"
        upper, lower = sorted(srams, key=lambda name: -boxes[name][1])
        wanted = {upper: (west, north - height, "N"), lower: (west, north - 2 * height - channel, "FS")}
        if boxes[upper][1] - boxes[lower][3] < 40 - TOLERANCE:
            problems.append(f"the channel between the banks is {boxes[upper][1] - boxes[lower][3]:.2f} um")
    for name, (x, y, orient) in wanted.items():
        if abs(boxes[name][0] - x) > 0.01 or abs(boxes[name][1] - y) > 0.01:
            problems.append(f"{unescape(name)} is at ({boxes[name][0]:.2f}, {boxes[name][1]:.2f}), not ({x:.2f}, {y:.2f})")
        if orients[name] != orient:
            problems.append(f"{unescape(name)} is turned {orients[name]}, not {orient}")
    check.judge(f"macros ({arrangement})", problems)

    halo = float(settings["sram_halo"])
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    cells = [name for name, item in design["components"].items() if masters[item[0]]["class"] == "CORE"]
    problems = [f"{unescape(name)} lies in an SRAM's halo" for name in cells
                if any(overlaps(box(design, masters, name), keepout) for keepout in keepouts)]
    problems += [f"{unescape(name)} lies outside the core" for name in cells
                 if not (core[0] - TOLERANCE <= box(design, masters, name)[0] and box(design, masters, name)[2] <= core[2] + TOLERANCE)]
    check.judge("keep-outs", problems)

    middle, problems = (x0 + x1) / 2, []
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signals.items():
        if pin["at"] is None or side(design, pin["at"]) != "south":
            problems.append(f"{name} is not on the south edge")
    for name in matching(signals, tcl_words(settings["west_pins"])):
        if signals[name]["at"][0] > x0 + (x1 - x0) / 4:
            problems.append(f"{name} is outside the west quarter")
    for name in matching(signals, tcl_words(settings["middle_pins"])):
        if abs(signals[name]["at"][0] - middle) > float(settings["middle_reach"]):
            problems.append(f"{name} is over {settings['middle_reach']} um from the middle")
    if abs(signals["clk_core"]["at"][0] - middle) > 1:
        problems.append("clk_core is not at the middle of the south edge")
    check.judge("pin sides", problems)


def check_top(check, design, masters, settings):
    x0, y0, x1, y1 = design["die"]
    partition = masters[settings["partition_master"]]["size"]
    keepout = float(settings["edge_keepout"])
    problems = []
    entries = tcl_words(settings["partitions"])
    boxes = {}
    for name, row, column, orient in zip(entries[::4], entries[1::4], entries[2::4], entries[3::4]):
        if name not in design["components"]:
            problems.append(f"{name} is missing")
            continue
        boxes[name] = box(design, masters, name)
        wanted = {"R0": "N", "MX": "FS"}[orient]
        if design["components"][name][3] != wanted:
            problems.append(f"{name} is turned {design['components'][name][3]}, not {wanted}")
        edge = boxes[name][1] - y0 if row == "south" else y1 - boxes[name][3]
        flank = boxes[name][0] - x0 if column == "west" else x1 - boxes[name][2]
        if min(edge, flank) < keepout - TOLERANCE:
            problems.append(f"{name} is {min(edge, flank):.2f} um from the die edge")
    west = [b for name, b in boxes.items() if b[0] - x0 < (x1 - x0) / 2]
    east = [b for name, b in boxes.items() if b[0] - x0 >= (x1 - x0) / 2]
    channel = min(b[0] for b in east) - max(b[2] for b in west) if west and east else None
    if channel is None:
        problems.append("the partitions do not stand in two columns")
    elif channel > float(settings["centre_channel"]) + TOLERANCE:
        problems.append(f"the centre channel is {channel:.2f} um, over {settings['centre_channel']} um")
    elif channel < TOLERANCE:
        problems.append(f"the partition columns overlap by {-channel:.2f} um")
    spine = (min(b[0] for b in boxes.values()), max(b[3] for b in boxes.values() if b[1] < (y0 + y1) / 2),
             max(b[2] for b in boxes.values()), min(b[1] for b in boxes.values() if b[1] >= (y0 + y1) / 2))
    check.judge("partitions", problems)
    print(f"     die {x1 - x0:.2f} x {y1 - y0:.2f} um, partition {partition[0]:.2f} x {partition[1]:.2f} um, "
          f"spine {spine[2] - spine[0]:.2f} x {spine[3] - spine[1]:.2f} um")
    if channel is not None:
        print(f"     centre channel {channel:.2f} um (at most {settings['centre_channel']} um)")

    srams = [name for name, item in design["components"].items() if item[0] == settings["sram_master"]]
    width, height = masters[settings["sram_master"]]["size"]
    channel = float(settings["sram_channel"])
    problems = [] if len(srams) == 2 else [f"{len(srams)} SRAMs, not 2"]
    if spine[3] - spine[1] < 2 * height + channel + 2 * float(settings["sram_rows"]) - TOLERANCE:
        problems.append("the spine is too low for the SRAM stack and its rows")
    if len(srams) == 2:
        upper, lower = sorted(srams, key=lambda name: -box(design, masters, name)[1])
        for name, orient in ((upper, "N"), (lower, "FS")):
            if design["components"][name][3] != orient:
                problems.append(f"{unescape(name)} is turned {design['components'][name][3]}, its pins not facing the channel")
        upper_box, lower_box = box(design, masters, upper), box(design, masters, lower)
        if abs(upper_box[1] - lower_box[3] - channel) > 0.01:
            problems.append(f"the channel between the SRAMs is {upper_box[1] - lower_box[3]:.2f} um, not {channel}")
        if abs((upper_box[1] + lower_box[3]) / 2 - (spine[1] + spine[3]) / 2) > 2:
            problems.append("the SRAM stack is not centred in the spine's height")
        east_gap = spine[2] - upper_box[2]
        if abs(east_gap - float(settings["sram_east_margin"])) > 0.01 or abs(upper_box[0] - lower_box[0]) > 0.01:
            problems.append(f"the SRAM stack is {east_gap:.2f} um from the spine's east end, not {settings['sram_east_margin']}")
        if upper_box[0] < (x0 + x1) / 2:
            problems.append("the SRAM stack reaches into the west half of the spine")
    check.judge("macros", problems)

    cells = [name for name, item in design["components"].items() if masters[item[0]]["class"] == "CORE"]
    channels = design["blockages"]
    problems = [] if len(channels) >= 2 else ["the centre channels have no placement blockages"]
    problems += [f"{unescape(name)} lies in a channel" for name in cells
                 if any(overlaps(box(design, masters, name), channel) for channel in channels)]
    problems += [f"{unescape(name)} lies outside the spine" for name in cells
                 if not (spine[1] - TOLERANCE <= box(design, masters, name)[1] and box(design, masters, name)[3] <= spine[3] + TOLERANCE)]
    check.judge("keep-outs", problems)

    middle, problems = (x0 + x1) / 2, []
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for group, wanted in (("north_pins", "north"), ("west_pins", "west"), ("east_pins", "east")):
        for name in matching(signals, tcl_words(settings[group])):
            at = signals[name]["at"]
            if at is None or side(design, at) != wanted:
                problems.append(f"{name} is not on the {wanted} edge")
            elif wanted == "north" and abs(at[0] - middle) > float(settings["north_reach"]):
                problems.append(f"{name} is over {settings['north_reach']} um from the middle")
            elif wanted != "north" and not spine[1] <= at[1] <= spine[3]:
                problems.append(f"{name} is beside a partition, not the spine")
    if abs(signals["clk_core"]["at"][0] - middle) > 1:
        problems.append("clk_core is not at the middle of the north edge")
    check.judge("pin sides", problems)


def check_level(check, build, def_file):
    level = build.name
    settings = read_settings(f"flow/{level}/setup.tcl")
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
    extra = [Path(settings["partition_lef"])] if "partition_lef" in settings else []
    masters, layers = read_lefs(KIT_LEFS + extra)
    def_file = def_file or build / "3_place.def"
    print(f"{level}: {def_file}")
    design = read_def(def_file)
    # Tops of both products, mrc_top and mrc_top_deep, stand on the same rules
    if level.startswith("mrc_top"):
        check_top(check, design, masters, settings)
        sdc = Path(f"constraints/{level}.sdc").read_text()
        listed = tcl_words(re.search(r"set scan_chain_clocks \{([^}]*)\}", sdc)[1])
        expected = {str(16 + index): clock for index, clock in enumerate(listed)}
    else:
        check_channel(check, design, masters, settings, build)
        expected = None
    check_layers(check, design, limits, settings, layers)
    check_chains(check, design, masters, settings, expected)


def main():
    parser = argparse.ArgumentParser(description="Hold placed levels to their floorplan and scan targets.")
    parser.add_argument("builds", nargs="+", type=Path, help="a level's build folder, such as build/mrc_channel")
    parser.add_argument("--def", dest="def_file", type=Path, help="check this DEF in place of the level's placed one")
    arguments = parser.parse_args()
    check = Check()
    for build in arguments.builds:
        try:
            check_level(check, build, arguments.def_file)
        except (OSError, KeyError, ValueError, TypeError, IndexError) as error:
            check.judge(f"{build.name} inputs", [f"{type(error).__name__}: {error}"])
    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
