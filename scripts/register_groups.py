#!/usr/bin/env python3
"""Register groups of one level"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

GATE_CELL = "sg13g2_slgcp_1"
GATE_SUFFIX = ".u_cell"
REGISTER_CELLS = re.compile(r"^\$(a?l?dffe?|adffe?|sdffc?e?|dffsre?|aldffe?)$")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
           f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"]


def fail(message):
    sys.exit(f"register groups: {message}")


def elaborate(top, files, blackboxes, folder):
    """Flattened netlist of the level before any optimisation."""
    netlist = os.path.join(folder, "elaborated.json")
    boxes = " ".join(f"--blackboxed-module {name}" for name in blackboxes)
    script = "; ".join([*(f"read_liberty -lib {path}" for path in LIBERTY),
                        f"read_slang --top {top} --ignore-assertions {boxes} {' '.join(files)}",
                        f"hierarchy -top {top}", "proc", f"write_json {netlist}"])
    done = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if done.returncode != 0:
        fail(f"elaboration of {top} failed:\n{done.stdout}{done.stderr}")
    return json.load(open(netlist))["modules"][top]


def part_name(signal, width, offsets, drivers):
    """Element name when the part is one whole element as the RTL indexes it, else its bit ranges."""
    size = len(offsets)
    indices = {driver.removeprefix(f"$driver${signal}") for driver in drivers}
    if (len(indices) == 1 and re.fullmatch(r"(\[\d+\])+", index := next(iter(indices)))
            and offsets[-1] - offsets[0] + 1 == size and offsets[0] % size == 0 and width % size == 0):
        return signal + index

    # Name the runs of consecutive bits, most significant first
    runs = []
    for offset in offsets:
        if runs and runs[-1][1] == offset - 1:
            runs[-1][1] = offset
        else:
            runs.append([offset, offset])
    return signal + "[" + ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs)) + "]"


def collect(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)

    # Index the drivers and the level's input ports
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = (name, cell, pin)
    ports = {net["bits"][0]: name for name, net in module["ports"].items()
             if net["direction"] == "input" and len(net["bits"]) == 1}

    def trace(bit):
        """Clock port and the gates passed on the way to it."""
        gates = []
        while bit not in ports:
            name, cell, pin = drivers.get(bit, (None, None, None))
            if cell is None:
                return None, gates
            if cell["type"] == "$buf":
                bit = cell["connections"]["A"][cell["connections"][pin].index(bit)]
            elif cell["type"] == GATE_CELL:
                gates.append(name.removesuffix(GATE_SUFFIX))
                bit = cell["connections"]["CLK"][0]
            else:
                return None, gates
        return ports[bit], gates

    # Group the flip-flops by the register signal that they drive, then by clock and gate
    parts = defaultdict(dict)
    for name, cell in module["cells"].items():
        if not REGISTER_CELLS.match(cell["type"]):
            continue
        bits = cell["connections"]["Q"]
        signals = sorted({signal for bit in bits for signal in names.get(bit, [])}, key=lambda s: (s.count("."), len(s), s))
        if not signals:
            fail(f"flip-flop {name} drives no named signal")
        signal = signals[0]
        signal_bits = module["netnames"][signal]["bits"]
        if any(bit not in signal_bits for bit in bits):
            fail(f"flip-flop {name} drives bits outside {signal}")
        clock, gates = trace(cell["connections"]["CLK"][0])
        if clock is None:
            fail(f"the clock of {signal} comes from no input port")
        part = parts[signal].setdefault((clock, gates[0] if gates else ""), {"offsets": [], "drivers": set()})
        part["offsets"].extend(signal_bits.index(bit) for bit in bits)
        part["drivers"].add(name)

    # Split a signal whose bits sit behind different clocks or gates, and mark
    # the signals of which only some bits are registers, such as an array whose
    # first element is a wire
    groups = {}
    for signal, split in parts.items():
        width = len(module["netnames"][signal]["bits"])
        for (clock, gate), part in sorted(split.items()):
            offsets = sorted(part["offsets"])
            if len(set(offsets)) != len(offsets):
                fail(f"{signal}: some of its bits are driven by two flip-flops")
            group = {"name": signal, "bits": len(offsets), "clock": clock, "gate": gate}
            if len(split) > 1:
                group["name"] = part_name(signal, width, offsets, part["drivers"])
                group["split"] = {"signal": signal, "width": width, "offsets": offsets}
            elif len(offsets) != width:
                group["width"] = width
                group["offsets"] = offsets
            if group["name"] in groups:
                fail(f"{signal}: two of its parts are both named {group['name']}")
            groups[group["name"]] = group

    # List the existing clock gates with the flops behind each
    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] != GATE_CELL:
            continue
        gate = name.removesuffix(GATE_SUFFIX)
        clock, _ = trace(cell["connections"]["CLK"][0])
        gates[gate] = {"name": gate, "clock": clock, "enable": f"{gate}.enable",
                       "bits": sum(group["bits"] for group in groups.values() if group["gate"] == gate)}
    return sorted(groups.values(), key=lambda group: group["name"]), sorted(gates.values(), key=lambda gate: gate["name"])


def wrapper(scope, clocks, groups, gates):
    """A second top that dumps the registers, enables and clocks inside the window."""
    signals = [f"{scope}.{clock}" for clock in clocks]
    dumped = dict.fromkeys(group["split"]["signal"] if "split" in group else group["name"] for group in groups)
    signals += [f"{scope}.{signal}" for signal in dumped]
    signals += [f"{scope}.{gate['enable']}" for gate in gates]
    listing = ",\n      ".join(signals)
    return f"""// Register activity dump

`timescale 1ns / 1ps

module rank_dump;

  string dump_file = "registers.vcd";
  real   from_ns   = 0.0;
  real   to_ns     = -1.0;

  initial begin
    void'($value$plusargs("rank_dump=%s", dump_file));
    void'($value$plusargs("rank_from_ns=%f", from_ns));
    void'($value$plusargs("rank_to_ns=%f", to_ns));
    $display("rank_dump: dumping to %s from %0.3f ns", dump_file, from_ns);
    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(0,
      {listing}
    );
    if (to_ns > from_ns) begin
      #(to_ns - from_ns + 1.0);
      $dumpoff;
      $display("rank_dump: dump stopped at %0.3f ns", $realtime);
    end
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the level's top and files")
    parser.add_argument("--scope", required=True, help="hierarchical name of the design under test in the testbench")
    parser.add_argument("--blackbox", action="append", default=[], help="module left out, such as a hardened partition")
    parser.add_argument("--out", required=True, help="folder for groups.json and rank_dump.sv")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    top, files = design["top"], design["files"]
    clocks = [clock["port"] for clock in design["clocks"]]
    os.makedirs(arguments.out, exist_ok=True)
    print(f"register groups: elaborating {top} from {len(files)} files")
    with tempfile.TemporaryDirectory() as folder:
        module = elaborate(top, files, arguments.blackbox, folder)
    groups, gates = collect(module)

    # Keep only the groups of the level's own clocks
    strays = sorted({group["clock"] for group in groups} - set(clocks))
    if strays:
        fail(f"registers clocked from {', '.join(strays)}, which the design description does not list as clocks")
    if not groups:
        fail(f"{top} has no register")

    boxed = [name for name, cell in module["cells"].items() if cell["type"] in arguments.blackbox]
    record = {"top": top, "scope": arguments.scope, "clocks": clocks, "left_out": sorted(boxed),
              "groups": groups, "gates": gates}
    with open(os.path.join(arguments.out, "groups.json"), "w") as output:
        json.dump(record, output, indent=1)
    with open(os.path.join(arguments.out, "rank_dump.sv"), "w") as output:
        output.write(wrapper(arguments.scope, clocks, groups, gates))
    flops = sum(group["bits"] for group in groups)
    print(f"register groups: {top}: {len(groups)} groups, {flops} flip-flops, {len(gates)} clock gates"
          + (f", left out: {', '.join(sorted(boxed))}" if boxed else ""))
    split = defaultdict(list)
    for group in groups:
        if "split" in group:
            split[group["split"]["signal"]].append(group["name"])
    for signal, parts in split.items():
        print(f"register groups: {signal} is clocked from {len(parts)} places, split into {', '.join(parts)}")


if __name__ == "__main__":
    main()
