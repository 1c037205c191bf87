"""Clock network of a routed level"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_description import (BUFFER, CLOCK_GATES, INVERTER, PARTITION, Reader, TraceError,  # noqa: E402
                              connect, lef_directions, pin_net)

CLOCK_PORTS = ("clk_core", "clk_dec", "clk_reg")
FLOP = re.compile(r"sg13g2_s?df\w*_\d+$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")
ANTENNA = re.compile(r"sg13g2_antenna\w*$")
DEFINITION = ("The clock network of a level is every buffer, inverter and clock gate that a clock port reaches "
              "through buffers, inverters and the gates' CLK pins, up to the flops, SRAMs and partition clock pins. "
              "The top's own holds none of the cells inside its partitions.")


class Network:
    def __init__(self, level):
        self.level = level
        self.buffers = set()
        self.gates = set()
        self.flops = {}
        self.srams = set()
        self.partitions = set()
        self.others = []

    @property
    def cells(self):
        return self.buffers | self.gates

    def gated(self):
        return sorted(flop for flop, gate in self.flops.items() if gate is not None)


def plain(name):
    return name.replace("\\", "")


def read_levels(netlists, lefs):
    """Modules of the level netlists, each with its nets' drivers and loads."""
    directions = lef_directions(lefs)
    modules = {}
    for path in netlists:
        modules.update(Reader(path).modules())
    partition = modules.get(PARTITION)
    if partition is not None:
        connect(partition, directions, None)
    for name, module in modules.items():
        if name != PARTITION:
            if partition is None:
                raise TraceError(f"{name} needs the netlist of {PARTITION}")
            connect(module, directions, partition)
    return modules


def trace(module, ports=CLOCK_PORTS):
    """Walk each clock port's net forward through buffers, inverters and clock gates."""
    network = Network(module.name)
    found = [port for port in ports if module.ports.get(port) == "input"]
    if not found:
        raise TraceError(f"{module.name} has none of the clock ports {', '.join(ports)}")

    # Carry the innermost gate along each branch
    pending = [(port, None) for port in found]
    seen = set()
    while pending:
        net, gate = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in module.loads.get(net, []):
            if instance is None:
                continue
            master = module.instances[instance][0]
            if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                network.buffers.add(instance)
                output = pin_net(module, instance, "Y" if INVERTER.match(master) else "X")
                if output is not None:
                    pending.append((output, gate))
            elif master in CLOCK_GATES and pin == "CLK":
                network.gates.add(instance)
                output = pin_net(module, instance, "GCLK")
                if output is not None:
                    pending.append((output, instance))
            elif FLOP.match(master) and pin == "CLK":
                network.flops[instance] = gate
            elif SRAM.match(master) and pin.endswith("_CLK"):
                network.srams.add(instance)
            elif master == PARTITION and pin in ports:
                network.partitions.add(instance)
            elif not ANTENNA.match(master):
                network.others.append((instance, master, pin))
    if not network.flops:
        raise TraceError(f"no clock port of {module.name} reaches a flop")
    return network


def unclocked_flops(module, network):
    return sorted(name for name, (master, _) in module.instances.items()
                  if FLOP.match(master) and name not in network.flops)


def read_instance_power(path):
    """Instance to (cell, watts) from sign-off's power/instances.tsv."""
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise TraceError(f"{path} has the columns {', '.join(header)}, not instance, cell, ..., total_w")
        total = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise TraceError(f"{path}:{number}: {len(fields)} columns, the header has {len(header)}")
            try:
                rows[plain(fields[0])] = (fields[1], float(fields[total]))
            except ValueError:
                raise TraceError(f"{path}:{number}: unreadable power {fields[total]}")
    if not rows:
        raise TraceError(f"{path} lists no instance")
    return rows


def network_power(network, rows, path):
    """Watts of the network's cells, each of which must be in the power report."""
    missing = sorted(name for name in network.cells if plain(name) not in rows)
    if missing:
        raise TraceError(f"{len(missing)} clock network cells of {network.level} are not in {path}, "
                         f"the first {missing[0]}")
    return sum(rows[plain(name)][1] for name in network.cells)
