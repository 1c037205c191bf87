#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist"""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys

CLOCKS = {"clk_core", "clk_dec", "clk_reg"}
HELD_HIGH = {"rst_n", "rst_core_n", "rst_dec_n", "rst_reg_n", "test_mode", "scan_en"}
TAIL_CYCLES = 160
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
GATE_INSTANCE = re.compile(r"\b(" + "|".join(CLOCK_GATES) + r")\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)


def chain_lengths(table, offset=0, repeat=1):
    """Chain number to flop count, from a placement stage's scan_chains.tsv."""
    lengths = {}
    with open(table) as rows:
        for row in csv.DictReader(rows, delimiter="\t"):
            for copy in range(repeat):
                lengths[int(row["chain"]) + offset * copy] = int(row["flops"])
    return lengths


def module_ports(netlist, module):
    """(direction, name, width) of each port of a module in a netlist."""
    text = open(netlist).read()
    found = re.search(rf"^module {module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        sys.exit(f"scan shift: no module {module} in {netlist}")
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", found.group(2), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 0
        for name in names.split(","):
            ports.append((direction, name.strip().lstrip("\\"), width))
    if not ports:
        sys.exit(f"scan shift: module {module} declares no ports")
    return ports


def hold_gate_pins(netlist, pins, out):
    """Copy of a netlist with the given inputs of every clock gate tied to 0, and the gate count."""
    count = 0

    def tie(found):
        nonlocal count
        body = found.group(3)
        for pin in pins:
            body, done = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}(1'b0)", body)
            if done != 1:
                sys.exit(f"scan shift: clock gate {found.group(2).strip()} in {netlist} has no pin {pin}")
        count += 1
        return f"{found.group(1)} {found.group(2)} ({body});"

    text = GATE_INSTANCE.sub(tie, open(netlist).read())
    with open(out, "w") as copy:
        copy.write(text)
    return count


def testbench(module, ports, lengths):
    chains = max(lengths) + 1
    if sorted(lengths) != list(range(chains)):
        sys.exit(f"scan shift: chains {sorted(lengths)} are not numbered from 0")
    cycles = max(lengths.values()) + TAIL_CYCLES
    connections = []
    for direction, name, width in ports:
        if name in CLOCKS:
            connections.append(f".{name}(clk)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f".{name}(scan_out)")
        elif direction == "input":
            value = "1'b1" if name in HELD_HIGH else f"{max(width, 1)}'d0"
            connections.append(f".{name}({value})")
    length_list = ", ".join(str(lengths[chain]) for chain in range(chains))
    return f"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr = 32'h1d872b41;
  int failed = 0;

  {module} dut ({", ".join(connections)});

  always #20 clk = ~clk;

  // Drive and sample on the falling edge, half a period from the shift, so
  // that a chain of L flops shows each bit L cycles after it was sent
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        scan_in[chain] = lfsr[0];
      end
      sent[cycle] = scan_in;
      if (cycle % 200 == 0) $display("scan shift: cycle %0d of %0d", cycle, CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int first = -1;
      automatic int delay = -1;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - LENGTH[chain]][chain]) begin
          wrong++;
          if (first < 0) first = cycle;
        end
      end
      if (wrong == 0)
        $display("scan shift: chain %0d passes, %0d flops", chain, LENGTH[chain]);
      else begin
        // Find the length that the chain shows, if any
        for (int length = 1; length < CYCLES - 32 && delay < 0; length++) begin
          automatic bit same = 1;
          for (int cycle = length; cycle < CYCLES; cycle++)
            if (seen[cycle][chain] !== sent[cycle - length][chain]) same = 0;
          if (same) delay = length;
        end
        $display("scan shift: chain %0d BROKEN, %0d of %0d bits wrong from cycle %0d, shifts as %0d flops",
                 chain, wrong, CYCLES - LENGTH[chain], first, delay);
        failed++;
      end
    end
    if (failed != 0) $error("scan shift: %0d chains broken", failed);
    else $display("scan shift: all %0d chains pass", CHAINS);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["mrc_channel", "mrc_top"])
    parser.add_argument("--netlist", action="append", required=True, help="routed netlists, the level's first")
    parser.add_argument("--chains", action="append", required=True, help="scan_chains.tsv of the level, then the partition's")
    parser.add_argument("--models", required=True, help="cell and SRAM models, space separated")
    parser.add_argument("--simulator", required=True, help="simulator command that takes a file list with -f")
    parser.add_argument("--gate-low", action="append", default=[], metavar="PIN",
                        help="input of every clock gate to hold at 0, such as GATE, so that only SCE opens them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlists = args.netlist
    if args.gate_low:
        netlists = []
        gates = 0
        for index, netlist in enumerate(args.netlist):
            copy = os.path.join(args.out, f"netlist{index}.v")
            count = hold_gate_pins(netlist, args.gate_low, copy)
            print(f"scan shift: {' and '.join(args.gate_low)} held at 0 on {count} clock gates of {netlist}")
            gates += count
            netlists.append(copy)
        if gates == 0:
            print("scan shift: FAIL, no clock gate to hold in the netlists")
            return 1
    if args.level == "mrc_channel":
        lengths = chain_lengths(args.chains[0])
    else:
        lengths = chain_lengths(args.chains[1], offset=4, repeat=4)
        lengths.update(chain_lengths(args.chains[0]))
    ports = module_ports(args.netlist[0], args.level)
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(args.level, ports, lengths))
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as out:
        out.write("\n".join(args.models.split() + netlists + [bench]) + "\n")
    print(f"scan shift: {args.level}, {len(lengths)} chains of up to {max(lengths.values())} flops")

    command = shlex.split(args.simulator) + ["-f", files, "--top", "scan_shift_tb"]
    log_path = os.path.join(args.out, "scan_shift.log")
    with open(log_path, "w") as log:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(run.stdout)
    verdicts = [line for line in run.stdout.splitlines() if "chain" in line and "scan shift" in line]
    print("\n".join(verdicts))
    passed = sum("passes" in line for line in verdicts)
    if run.returncode != 0 or passed != len(lengths):
        print(f"scan shift: FAIL, {passed} of {len(lengths)} chains pass (exit {run.returncode}, log {log_path})")
        return 1
    print(f"scan shift: pass, {passed} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
