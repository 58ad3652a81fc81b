#!/usr/bin/env python3
"""Chain lengths for the scan shift simulation, from the flow's chain lists, as plusargs."""

import argparse
import re
import sys

LANE_COUNT = 4
LOCKUP_CELL = re.compile(r"^sg13g2_dllrq_[0-9]+$")
BUFFER_CELL = re.compile(r"^sg13g2_buf_[0-9]+$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_[0-9]+$")
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


class ChainError(Exception):
    pass


def plain_name(name):
    """Instance or net name without Verilog or OpenROAD escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    """Instances of a flat netlist as name: (cell, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: plain_name(net) for pin, net in CONNECTION.findall(body)}
        instances[plain_name(name)] = (cell, pins)
    if not instances:
        raise ChainError(f"{path}: no instances read")
    return instances


def net_drivers(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (name, cell, pins)
    return drivers


def clock_root(net, drivers):
    """Net at the head of a run of buffers and inverters, and whether the run inverts."""
    inverted = False
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, cell, pins = drivers[net]
        if BUFFER_CELL.match(cell):
            net = pins["A"]
        elif INVERTER_CELL.match(cell):
            net = pins["A"]
            inverted = not inverted
        else:
            break
    return net, inverted


def clock_text(root):
    net, inverted = root
    return f"{net} inverted" if inverted else net


def read_chains(path):
    """Chains of a chain list as {scan_in port: [entries]}, with (kind, name, clock) entries."""
    chains = {}
    declared = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 5:
                current = words[2]
                chains[current] = []
                declared[current] = int(words[4])
            elif words[0] in ("flop", "lockup") and len(words) == 3 and current is not None:
                chains[current].append((words[0], plain_name(words[1]), words[2]))
            elif words[0] == "end" and len(words) == 2 and current is not None:
                current = None
            else:
                raise ChainError(f"{path}:{number}: line not understood: {line.strip()}")
    if current is not None:
        raise ChainError(f"{path}: chain on {current} has no end line")
    for port, entries in chains.items():
        flops = sum(1 for entry in entries if entry[0] == "flop")
        if flops != declared[port]:
            raise ChainError(f"{path}: chain on {port} declares {declared[port]} flops and lists {flops}")
    if not chains:
        raise ChainError(f"{path}: no chains")
    return chains


def chain_length(port, entries, instances, drivers, source):
    """Shift cycles from scan_in to scan_out: one per flop. A lockup latch adds none when it is
    transparent while the clock of the flop before it is low, so it holds that flop's old value
    across the rising edge and hands it on half a cycle later."""
    previous_clock = None
    flops = 0
    for kind, name, clock in entries:
        if name not in instances:
            raise ChainError(f"{source}: {kind} {name} of chain {port} is not in the netlist")
        cell, pins = instances[name]
        if kind == "flop":
            if "SCD" not in pins or "CLK" not in pins:
                raise ChainError(f"{source}: {name} ({cell}) of chain {port} is no scan flop")
            previous_clock = clock_root(pins["CLK"], drivers)
            flops += 1
            continue
        if not LOCKUP_CELL.match(cell) or "GATE_N" not in pins:
            raise ChainError(f"{source}: lockup {name} is {cell}, not a latch that is open while its gate is low")
        if previous_clock is None:
            raise ChainError(f"{source}: lockup {name} starts chain {port}")
        gate = clock_root(pins["GATE_N"], drivers)
        if gate != previous_clock:
            raise ChainError(f"{source}: lockup {name} is gated by {clock_text(gate)}, "
                             f"the flop before it is clocked by {clock_text(previous_clock)}")
    return flops


def level_lengths(chain_path, netlist_path):
    instances = read_netlist(netlist_path)
    drivers = net_drivers(instances)
    lengths = {}
    for port, entries in read_chains(chain_path).items():
        match = re.fullmatch(r"scan_in\[([0-9]+)\]", port)
        if not match:
            raise ChainError(f"{chain_path}: chain input {port} is not a scan_in bit")
        lengths[int(match.group(1))] = chain_length(port, entries, instances, drivers, netlist_path)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--lane-chains", help="the lane's chain list, for the top")
    parser.add_argument("--lane-netlist", help="the lane's netlist, for the top")
    parser.add_argument("--output", required=True, help="plusargs file")
    arguments = parser.parse_args()

    try:
        lengths = level_lengths(arguments.chains, arguments.netlist)

        # Chains 2l and 2l+1 of the top are lane l's chains 0 and 1
        if arguments.lane_chains:
            lane_lengths = level_lengths(arguments.lane_chains, arguments.lane_netlist)
            for lane in range(LANE_COUNT):
                for chain, length in lane_lengths.items():
                    index = 2 * lane + chain
                    if index in lengths:
                        raise ChainError(f"chain {index} is both the top's and lane {lane}'s")
                    lengths[index] = length
    except (ChainError, OSError) as error:
        sys.exit(f"scan chains: {error}")

    if sorted(lengths) != list(range(len(lengths))):
        sys.exit(f"scan chains: chain numbers {sorted(lengths)} leave a gap")
    with open(arguments.output, "w") as handle:
        handle.write(f"+chains={len(lengths)}\n")
        for index in sorted(lengths):
            handle.write(f"+chain_length_{index}={lengths[index]}\n")
    print("scan chains: " + ", ".join(f"{index}: {lengths[index]}" for index in sorted(lengths)))


if __name__ == "__main__":
    main()
