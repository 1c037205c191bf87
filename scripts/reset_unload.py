#!/usr/bin/env python3
"""Reset state unload through the scan chains"""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_description  # noqa: E402
import scan_shift  # noqa: E402

PARTITION = "mrc_channel"
FLOP_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")
RESET_CELLS = {"$adff": "ARST_VALUE", "$adffe": "ARST_VALUE", "$aldff": "AD", "$aldffe": "AD"}
PLAIN_CELLS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
SIGNAL = re.compile(r"\s*(?:(\{)|(\})|([\\$]\S+)(?:\s+\[(\d+)(?::(\d+))?\])?|(\d+)'([01xzm-]*)|(-?\d+))")
RANGE = re.compile(r"\[(-?\d+):(-?\d+)\]")


LOG = []


class UnloadError(Exception):
    pass


def log(message):
    line = f"reset unload: {message}"
    print(line, flush=True)
    for output in LOG:
        output.write(line + "\n")
        output.flush()


# RTL reset state

def wire_name(word):
    return word[1:] if word.startswith("\\") else word


def signal_bits(text, widths):
    """Bits of an RTLIL signal, least significant first: (wire, raw index) or a constant '0', '1' or 'x'."""
    stack = [[]]
    at = 0
    while at < len(text):
        found = SIGNAL.match(text, at)
        if not found or found.end() == at:
            if text[at:].strip():
                raise UnloadError(f"can't read the RTLIL signal '{text}'")
            break
        at = found.end()
        opening, closing, wire, high, low, size, bits, number = found.groups()
        if opening:
            stack.append([])
            continue
        if closing:
            chunks = stack.pop()
            stack[-1].append([bit for chunk in reversed(chunks) for bit in chunk])
            continue
        if wire is not None:
            wire = wire_name(wire)
            if wire not in widths:
                raise UnloadError(f"the RTLIL signal '{text}' names an undeclared wire")
            if high is None:
                chunk = [(wire, index) for index in range(widths[wire])]
            else:
                first = int(low if low is not None else high)
                chunk = [(wire, index) for index in range(first, int(high) + 1)]
        elif size is not None:
            chunk = [bit if bit in "01" else "x" for bit in reversed(bits)]
            chunk += [chunk[-1] if chunk else "0"] * (int(size) - len(chunk))
        else:
            chunk = ["1" if int(number) >> index & 1 else "0" for index in range(32)]
        stack[-1].append(chunk)
    if len(stack) != 1:
        raise UnloadError(f"unbalanced braces in the RTLIL signal '{text}'")
    return [bit for chunk in reversed(stack[0]) for bit in chunk]


def unpacked_arrays(tree, top):
    """Unpacked arrays of the elaborated RTL: dotted path to (packed ranges, unpacked ranges)."""
    arrays = {}

    def walk(node, path):
        if isinstance(node, list):
            for item in node:
                walk(item, path)
            return
        if not isinstance(node, dict):
            return
        kind = node.get("kind")
        if kind == "Instance":
            inner = [] if node["name"] == top and not path else path + [node["name"]]
            walk(node.get("body", {}).get("members", []), inner)
            return
        if kind == "GenerateBlockArray":
            for block in node.get("members", []):
                if block.get("kind") != "GenerateBlock" or block.get("isUninstantiated"):
                    continue
                index = next((member.get("value") for member in block.get("members", [])
                              if member.get("kind") == "Parameter"), None)
                walk(block.get("members", []), path + [f"{node['name']}[{index}]"])
            return
        if kind == "GenerateBlock":
            if not node.get("isUninstantiated"):
                walk(node.get("members", []), path + ([node["name"]] if node.get("name") else []))
            return
        if kind == "Variable" and "$" in node.get("type", ""):
            packed, unpacked = node["type"].split("$", 1)
            arrays[".".join(path + [node["name"]])] = (
                [(int(left), int(right)) for left, right in RANGE.findall(packed)],
                [(int(left), int(right)) for left, right in RANGE.findall(unpacked)])
        walk(node.get("members", []), path)

    walk(tree, [])
    return arrays


def bit_name(wire, raw, declarations, arrays):
    """Name of one register bit as synthesis writes it (line_i[2][11], phase[5], valid)."""
    width, offset, upto = declarations[wire]
    if wire not in arrays:
        if width == 1 and offset == 0:
            return wire
        return f"{wire}[{offset + (width - 1 - raw if upto else raw)}]"

    packed, unpacked = arrays[wire]
    count = 1
    for left, right in unpacked:
        count *= abs(left - right) + 1
    element = width // count
    if element * count != width:
        raise UnloadError(f"{wire} is {width} bits wide, which doesn't divide into {count} elements")

    # The element at the left bound takes the most significant bits
    position, within = count - 1 - raw // element, raw % element
    indices = []
    for left, right in reversed(unpacked):
        size = abs(left - right) + 1
        step = position % size
        position //= size
        indices.insert(0, left + step if left <= right else left - step)
    name = wire + "".join(f"[{index}]" for index in indices)
    if len(packed) == 1:
        left, right = packed[0]
        return f"{name}[{right + within if left >= right else right - within}]"
    if element == 1 and not packed:
        return name
    return f"{name}[{within}]"


def rtl_resets(level, rtl_files, libs, out):
    """Reset value of every register bit of the level's RTL, None for a bit without an asynchronous reset,
    and the indexed names of one-bit registers."""
    missing = [path for path in rtl_files + libs if not os.path.isfile(path)]
    if missing:
        raise UnloadError(f"missing RTL or library file {missing[0]}")
    rtlil = os.path.join(out, f"{level}_rtl.il")
    script = os.path.join(out, f"{level}_rtl.ys")
    with open(script, "w") as commands:
        for lib in libs:
            commands.write(f"read_liberty -lib {lib}\n")
        commands.write(f"read_slang --ignore-assertions --top {level} --dump-ast {' '.join(rtl_files)}\n")
        commands.write(f"hierarchy -top {level}\nproc\nflatten\nwrite_rtlil {rtlil}\n")

    # RTLIL flattens an unpacked array into one wire, so take the array bounds
    # from the elaborated tree, which is all that yosys -q prints
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(out, f"{level}_rtl.log"), "-s", script],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0:
        raise UnloadError(f"yosys failed on the RTL (exit {run.returncode}), see {os.path.join(out, level + '_rtl.log')}")
    start = run.stdout.find('{\n  "name": "$root"')
    if start < 0:
        raise UnloadError("yosys printed no elaborated tree")
    tree, _ = json.JSONDecoder().raw_decode(run.stdout, start)
    arrays = unpacked_arrays(tree, level)

    declarations, cells = {}, []
    cell = None
    for line in open(rtlil):
        words = line.split()
        if not words:
            continue
        if words[0] == "wire":
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            offset = int(words[words.index("offset") + 1]) if "offset" in words else 0
            declarations[wire_name(words[-1])] = (width, offset, "upto" in words)
        elif words[0] == "cell":
            cell = {"type": words[1], "name": words[2], "parameters": {}, "connections": {}}
        elif cell is not None and words[0] == "parameter":
            cell["parameters"][words[1][1:]] = " ".join(words[2:])
        elif cell is not None and words[0] == "connect":
            cell["connections"][words[1][1:]] = line.split(None, 2)[2].strip()
        elif cell is not None and words[0] == "end":
            cells.append(cell)
            cell = None

    widths = {wire: width for wire, (width, _, _) in declarations.items()}
    resets, aliases = {}, {}
    for cell in cells:
        kind = cell["type"]
        if kind not in RESET_CELLS and kind not in PLAIN_CELLS:
            if kind.startswith("$") and re.search(r"ff|latch", kind):
                raise UnloadError(f"register cell {cell['name']} is a {kind}, which the unload can't judge")
            continue
        outputs = signal_bits(cell["connections"]["Q"], widths)
        if kind in PLAIN_CELLS:
            values = [None] * len(outputs)
        elif RESET_CELLS[kind] == "AD":
            values = signal_bits(cell["connections"]["AD"], widths)
        else:
            values = signal_bits(cell["parameters"]["ARST_VALUE"], widths)
        if len(values) != len(outputs):
            raise UnloadError(f"register cell {cell['name']} has {len(outputs)} outputs and {len(values)} reset bits")
        for output, value in zip(outputs, values):
            if not isinstance(output, tuple):
                continue
            if value not in ("0", "1", None):
                raise UnloadError(f"register cell {cell['name']} resets {output[0]} to {value}, not a constant")
            name = bit_name(output[0], output[1], declarations, arrays)
            resets[name] = value
            if declarations[output[0]][0] == 1:
                aliases[f"{name}[{declarations[output[0]][1]}]"] = name
    if not resets:
        raise UnloadError(f"the RTL of {level} has no register")
    return resets, aliases


# Netlist side

def register_polarity(table):
    """Synthesis's register record: flop instance to True where the flop holds the register inverted."""
    if not os.path.isfile(table):
        raise UnloadError(f"missing register record {table}")
    polarity = {}
    with open(table) as rows:
        lines = [line for line in rows if not line.startswith("# generated")]
    header = lines[0].lstrip("# ").rstrip("\n").split("\t")
    for row in csv.DictReader(lines[1:], fieldnames=header, delimiter="\t"):
        if row["instance"] and row["instance"] != "-":
            polarity[row["instance"]] = row["polarity"] == "inverted"
    if not polarity:
        raise UnloadError(f"register record {table} lists no flop")
    return polarity


def trace(level, netlists, tables, lefs, spare_lists=(), used=None, used_path=None):
    for path in netlists + tables + lefs + list(spare_lists):
        if not os.path.isfile(path):
            raise UnloadError(f"missing file {path}")
    modules = {}
    for path in netlists:
        modules.update(scan_description.Reader(path).modules())
    if level not in modules:
        raise UnloadError(f"no module {level} in {', '.join(netlists)}")
    directions = scan_description.lef_directions(lefs)
    partition_chains, partition_lengths = None, None
    if level != PARTITION:
        if PARTITION not in modules or len(tables) < 2:
            raise UnloadError(f"{level} needs the netlist and scan_chains.tsv of {PARTITION}")
        partition = modules[PARTITION]
        scan_description.connect(partition, directions, None)
        partition_chains, on_chain = scan_description.trace_chains(partition)
        scan_description.check_table(partition_chains, tables[1])
        partition_spares = set()
        if len(spare_lists) > 1:
            partition_spares = scan_description.check_spares(partition, spare_lists[1])
            scan_description.check_spares_off_chain(partition, partition_spares, on_chain, spare_lists[1])
        scan_description.check_loose(partition, on_chain, partition_spares)
        partition_lengths = {chain: len(found["order"]) for chain, found in partition_chains.items()}
    module = modules[level]
    scan_description.connect(module, directions, modules.get(PARTITION) if level != PARTITION else None)
    chains, on_chain = scan_description.trace_chains(module, partition_chains)
    scan_description.check_table(chains, tables[0], partition_lengths)
    if used:
        scan_description.check_used(module, used, used_path)
        scan_description.check_used_on_chain(module, used, on_chain, used_path)
    spares = set()
    if spare_lists:
        spares = scan_description.check_spares(module, spare_lists[0], used or {})
        scan_description.check_spares_off_chain(module, spares, on_chain, spare_lists[0])
    scan_description.check_loose(module, on_chain, spares)
    return chains


def check_used_registers(used, resets, aliases, path):
    """Each register of the used spare record in the RTL, with the record's reset value."""
    problems = []
    for name, entry in used.items():
        register = entry["register"]
        if register is None:
            continue
        bit = register if register in resets else aliases.get(register, register)
        if bit not in resets:
            problems.append(f"{path}:{entry['line']}: the RTL has no register {register} for {name}")
        elif resets[bit] != entry["reset"]:
            problems.append(f"{path}:{entry['line']}: {register} resets to {resets[bit] or 'nothing'} in the RTL, "
                            f"to {entry['reset'] or 'nothing'} in the record")
    if problems:
        raise UnloadError("; ".join(problems))


def flop_plan(chains, resets, aliases, polarity, used=None):
    """Every flop in chain order with its RTL bit, polarity and expected value after the reset pulse.
    A used spare flop of the level takes its register and polarity from the used spare record."""
    plan = {}
    unmapped = []
    used = used or {}
    for chain, found in sorted(chains.items()):
        rows = []
        for position, (flop, inverted) in enumerate(found["order"], 1):
            instance, _, own = flop.rpartition("/")
            table = polarity[PARTITION if instance else ""]
            spare = used.get(flop)
            bit = spare["register"] if spare else FLOP_SUFFIX.sub("", flop).replace("/", ".")
            bit = aliases.get(bit, bit) if bit not in resets else bit
            if bit not in resets:
                unmapped.append(f"{flop} (no register bit {bit} in the RTL)")
                continue
            if not spare and own not in table:
                unmapped.append(f"{flop} (not in the register record)")
                continue
            rows.append({"chain": chain, "position": position, "flop": flop, "bit": bit, "path_inverted": inverted,
                         "register_inverted": spare["inverted"] if spare else table[own], "reset": resets[bit]})
        plan[chain] = rows
    if unmapped:
        listed = "; ".join(unmapped[:10]) + (f"; and {len(unmapped) - 10} more" if len(unmapped) > 10 else "")
        raise UnloadError(f"{len(unmapped)} flops can't be mapped to the RTL: {listed}")
    return plan


# Testbench

def testbench(level, ports, chains, cycles, load_file):
    resets = [name for direction, name, _ in ports if direction == "input" and name.startswith("rst")]
    if not resets:
        raise UnloadError(f"{level} has no reset port")
    connections = []
    for direction, name, width in ports:
        if name in scan_shift.CLOCKS:
            connections.append(f".{name}(clk)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in resets:
            connections.append(f".{name}(reset_n)")
        elif direction == "input":
            value = "1'b1" if name in scan_shift.HELD_HIGH else f"{max(width, 1)}'d0"
            connections.append(f".{name}({value})")
    return f"""`timescale 1ns/10ps
module reset_unload_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  logic clk = 1'b0;
  logic reset_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] load [CYCLES];

  {level} dut ({", ".join(connections)});

  task automatic shift_edge;
    #10 clk = 1'b1;
    #20 clk = 1'b0;
    #10;
  endtask

  initial begin
    $readmemb("{load_file}", load);
    #100;

    // Load with scan_en and test_mode high and the resets released
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = load[cycle];
      shift_edge();
      if (cycle % 500 == 0) $display("reset unload: load cycle %0d of %0d", cycle, CYCLES);
    end
    scan_in = '0;

    // Pulse every reset port with the clocks stopped low
    #100 reset_n = 1'b0;
    $display("reset unload: resets asserted at %0d ns", $time);
    #200 reset_n = 1'b1;
    $display("reset unload: resets released at %0d ns", $time);
    #200;

    // Unload the reset state and shift the load pattern in behind it
    for (int cycle = 0; cycle < 2 * CYCLES; cycle++) begin
      $display("unload %0d %b", cycle, scan_out);
      scan_in = cycle < CYCLES ? load[cycle] : '0;
      shift_edge();
    end
    $display("reset unload: simulation done");
    $finish;
  end
endmodule
"""


def simulate(level, netlists, models, simulator, plan, chains, out):
    lengths = {chain: len(found["order"]) for chain, found in chains.items()}
    count = max(lengths) + 1
    if sorted(lengths) != list(range(count)):
        raise UnloadError(f"chains {sorted(lengths)} are not numbered from 0")
    cycles = max(lengths.values())

    # Load each flop with the complement of its expected state. The bit sent in
    # cycle c ends at position cycles - c, so a short chain takes its last bits.
    load = [["0"] * count for _ in range(cycles)]
    for chain, rows in plan.items():
        for row in rows:
            expected = int(row["reset"] or "0") ^ row["register_inverted"]
            row["loaded"] = 1 - expected
            load[cycles - row["position"]][chain] = str(row["loaded"] ^ row["path_inverted"])
    load_file = os.path.abspath(os.path.join(out, "load.mem"))
    with open(load_file, "w") as vectors:
        vectors.writelines("".join(reversed(bits)) + "\n" for bits in load)

    ports = scan_shift.module_ports(netlists[0], level)
    bench = os.path.join(out, "reset_unload_tb.sv")
    with open(bench, "w") as text:
        text.write(testbench(level, ports, count, cycles, load_file))
    files = os.path.join(out, "files.f")
    for path in models:
        if not os.path.isfile(path):
            raise UnloadError(f"missing model {path}")
    with open(files, "w") as listing:
        listing.write("\n".join(models + netlists + [bench]) + "\n")

    log(f"{level}, simulating {count} chains of up to {cycles} flops")
    started = time.time()
    command = shlex.split(simulator) + ["-f", files, "--top", "reset_unload_tb"]
    log_path = os.path.join(out, "simulation.log")
    with open(log_path, "w") as output:
        run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, text=True)
    seen = {}
    for line in open(log_path):
        if line.startswith("unload "):
            _, cycle, bits = line.split()
            seen[int(cycle)] = bits
        elif line.startswith("reset unload:") and "load cycle" not in line:
            log(line.rstrip()[len("reset unload: "):])
    log(f"simulation took {time.time() - started:.0f} s")
    if run.returncode != 0:
        raise UnloadError(f"the simulator exited {run.returncode}, see {log_path}")
    if sorted(seen) != list(range(2 * cycles)) or any(len(bits) != count for bits in seen.values()):
        raise UnloadError(f"the simulation printed {len(seen)} of {2 * cycles} unload cycles, see {log_path}")
    return cycles, {chain: [seen[cycle][count - 1 - chain] for cycle in range(2 * cycles)] for chain in range(count)}


# Judgement

def judge(plan, chains, cycles, samples, out):
    failed = False
    mismatches = []
    rows_out = []
    for chain, rows in sorted(plan.items()):
        length = len(chains[chain]["order"])
        flip = int(chains[chain]["inverted"])
        bits = samples[chain]

        # The load pattern must come out behind the reset state, or the chain did not shift
        shifted = 0
        for row in rows:
            sent = row["loaded"] ^ row["path_inverted"]
            shifted += bits[cycles - row["position"] + length] == str(sent ^ flip)
        broken = shifted != len(rows)

        compared = unreset = wrong = 0
        for row in rows:
            seen = bits[length - row["position"]]
            if seen in "01":
                register = int(seen) ^ row["path_inverted"] ^ flip ^ row["register_inverted"]
                row["read"] = str(register)
            else:
                row["read"] = "x"
            if row["reset"] is None:
                unreset += 1
                log(f"chain {chain} position {row['position']} {row['flop']} has no reset in the RTL, read {row['read']}")
            else:
                compared += 1
                if row["read"] != row["reset"]:
                    wrong += 1
                    mismatches.append(row)
            rows_out.append(row)
        state = "BROKEN" if broken else "shifts"
        log(f"chain {chain}: {length} flops, {compared} compared, {wrong} mismatching, {unreset} without reset, "
            f"{state} ({shifted} of {len(rows)} load bits seen)")
        failed |= broken or wrong > 0

    with open(os.path.join(out, "flops.tsv"), "w") as table:
        table.write("chain\tposition\tflop\tregister bit\tinverted\treset\tread\n")
        for row in rows_out:
            table.write(f"{row['chain']}\t{row['position']}\t{row['flop']}\t{row['bit']}\t{int(row['register_inverted'])}\t"
                        f"{row['reset'] if row['reset'] is not None else '-'}\t{row['read']}\n")
    for row in mismatches:
        log(f"MISMATCH chain {row['chain']} position {row['position']} {row['flop']}: "
            f"expected {row['reset']}, read {row['read']}")
    return failed, mismatches


def unload(args, netlists, out):
    """One run on the given netlists: (failed, mismatching flops)."""
    os.makedirs(out, exist_ok=True)
    rtl = args.rtl.split()
    used = scan_description.read_used(args.used) if args.used else {}
    if args.resets is None:
        args.resets = rtl_resets(args.level, rtl, args.libs.split(), out)
    resets, aliases = args.resets
    check_used_registers(used, resets, aliases, args.used)
    log(f"RTL of {args.level}: {sum(value is not None for value in resets.values())} register bits with a reset, "
        f"{sum(value is None for value in resets.values())} without")
    chains = trace(args.level, netlists, args.chains, args.lef, args.spares, used, args.used)
    log(f"{args.level}, {len(chains)} chains traced, {sum(len(found['order']) for found in chains.values())} flops")

    polarity = {"": register_polarity(args.registers[0])}
    if args.level != PARTITION:
        if len(args.registers) < 2:
            raise UnloadError(f"{args.level} needs the register record of {PARTITION}")
        polarity[PARTITION] = register_polarity(args.registers[1])
    plan = flop_plan(chains, resets, aliases, polarity, used)
    if used:
        log(f"{sum(entry['register'] is not None for entry in used.values())} used spare flops stand for their "
            f"registers in {args.used}")

    # List the register bits that no scan flop holds, such as the synchronizers' first stages
    chained = {row["bit"] for rows in plan.values() for row in rows}
    registers = {}
    for bit in sorted(set(resets) - chained):
        register = re.sub(r"(\[\d+\])+$", "", bit)
        registers[register] = registers.get(register, 0) + 1
    if registers:
        log(f"{sum(registers.values())} register bits of the RTL are on no chain and not checked:")
        for register, count in registers.items():
            log(f"  {register} ({count} bit{'s' if count > 1 else ''})")
    cycles, samples = simulate(args.level, netlists, args.models.split(), args.simulator, plan, chains, out)
    return judge(plan, chains, cycles, samples, out)


# Mutants

def tie_reset(netlists, register, out):
    """Copy the netlist that holds the register with RESET_B of each of its flops tied high."""
    pattern = re.compile(r"(\n\s*\w+\s+\\(" + re.escape(register) + r"(?:\[\d+\])*\$_[A-Za-z0-9_]+)\s+\((?:[^;]*?))"
                         r"\.RESET_B\([^)]*\)")
    for index, path in enumerate(netlists):
        text = open(path).read()
        tied = [found.group(2) for found in pattern.finditer(text)]
        if tied:
            copy = os.path.join(out, os.path.basename(path))
            with open(copy, "w") as netlist:
                netlist.write(pattern.sub(r"\1.RESET_B(1'b1)", text))
            return netlists[:index] + [copy] + netlists[index + 1:], tied
    raise UnloadError(f"no flop of {register} with a RESET_B pin in {', '.join(netlists)}")


def mutants(args):
    rows = []
    for register in args.mutant:
        folder = os.path.join(args.out, register)
        os.makedirs(folder, exist_ok=True)
        netlists, tied = tie_reset(args.netlist, register, folder)
        log(f"mutant {register}: RESET_B tied high on {len(tied)} flops")
        _, mismatches = unload(args, netlists, folder)
        names = {row["flop"].rpartition("/")[2] for row in mismatches}
        seen = sum(flop in names for flop in tied)
        verdict = f"caught ({seen} of {len(tied)} flops)" if seen else "not caught"
        log(f"mutant {register}: {verdict}")
        rows.append(f"{register}\t{args.level}\t{len(tied)}\t{verdict}\n")
    with open(os.path.join(args.out, "mutants.tsv"), "w") as table:
        table.writelines(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["mrc_channel", "mrc_top"])
    parser.add_argument("--netlist", action="append", required=True, help="routed netlists, the level's first")
    parser.add_argument("--chains", action="append", required=True, help="scan_chains.tsv of the level, then the partition's")
    parser.add_argument("--registers", action="append", required=True,
                        help="synth_registers.tsv of the level, then the partition's")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--rtl", required=True, help="RTL files, space separated")
    parser.add_argument("--libs", required=True, help="Liberty files of the cells and macros that the RTL instantiates")
    parser.add_argument("--models", required=True, help="cell and SRAM models, space separated")
    parser.add_argument("--simulator", required=True, help="simulator command that takes a file list with -f")
    parser.add_argument("--mutant", action="append", default=[], help="register whose flops lose their reset")
    parser.add_argument("--spares", action="append", default=[],
                        help="spare lists of the level, then the partition's: their flops are on no chain by design")
    parser.add_argument("--used", help="record of the level's used spare cells: each used flop holds the register "
                                       "that the record names, with its polarity")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.resets = None

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    LOG.append(open(os.path.join(args.out, "reset_unload.log"), "w"))
    try:
        if args.mutant:
            mutants(args)
            log(f"{len(args.mutant)} mutants of {args.level} in {time.time() - started:.0f} s")
            return 0
        failed, mismatches = unload(args, args.netlist, args.out)
    except (UnloadError, scan_description.TraceError, OSError, ValueError, KeyError) as error:
        log(f"error, {error}")
        log("FAIL")
        return 1
    log(f"{args.level}, {len(mismatches)} mismatching flops, {time.time() - started:.0f} s")
    log("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
