#!/usr/bin/env python3
"""Chain lengths from the flow's scan reports, or traced through the netlists, as an include
for tests/sim/scan_tb.sv. Traced through netlists, the include also lists the chain positions of
scan flops whose reset pin is held by a tie cell (spare flops), which no reset clears."""

import argparse
import re
import sys
from collections import defaultdict

CHAIN = re.compile(r"^chain (\d+): (\d+) flops, \d+ um of hops, \S+ to \S+$")
TOTAL = re.compile(r"^total: (\d+) flops, \d+ um of hops$")


def lengths(path):
    chains = []
    total = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            chain = CHAIN.match(line)
            summary = TOTAL.match(line)
            if chain and total is None:
                if int(chain.group(1)) != len(chains):
                    sys.exit(f"{path}:{number}: chain {chain.group(1)} out of order")
                chains.append(int(chain.group(2)))
            elif summary and total is None:
                total = int(summary.group(1))
            else:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
    if not chains or total != sum(chains) or min(chains) < 1:
        sys.exit(f"{path}: {len(chains)} chains of {sum(chains)} flops against a total of {total}")
    return chains


# Netlists
# A netlist given in place of a report (NAME.v) is traced from each scan_in
# port through buffers, delay cells and the isolation AND gates to the SCD
# pin of the next scan flop, on from its Q, into and out of each channel
# instance, and must end at the scan_out port of the same index.
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate\w*|and2)_\d+$")
MODULE = re.compile(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
TOKEN = re.compile(r"\\(\S+)|(\d+'[bhd][\w]+)|([A-Za-z_][\w$]*)(?:\s*\[(\d+)(?::(\d+))?\])?")
HOPS_MAX = 16


TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)$")


class Netlist:
    def __init__(self):
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.tied = set()


def bus(name, high, low):
    step = -1 if int(high) >= int(low) else 1
    return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]


def bits(text, widths):
    """Nets of a connection, least significant bit first (None for a constant)."""
    nets = []
    for escaped, constant, name, high, low in TOKEN.findall(text):
        if escaped:
            nets.append(escaped)
        elif constant:
            nets.append(None)
        elif not high and name in widths:
            nets.extend(bus(name, *widths[name]))
        elif not high:
            nets.append(name)
        else:
            nets.extend(bus(name, high, low or high))
    return nets[::-1]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for name, body in MODULE.findall(text):
            netlist = modules.setdefault(name, Netlist())
            for statement in body.split(";")[1:]:
                if statement.strip().startswith("assign"):
                    sys.exit(f"{path}: module {name} has an assign, which the trace does not follow")
                declaration = DECLARATION.match(statement)
                if declaration:
                    kind, high, low, names = declaration.groups()
                    for net in names.split(","):
                        net = net.strip().lstrip("\\")
                        if high is not None:
                            netlist.widths[net] = (high, low)
                        if kind != "wire":
                            netlist.ports[net] = kind
                    continue
                instance = INSTANCE.match(statement)
                if not instance:
                    continue
                master, label, pins = instance.groups()
                label = label.strip().lstrip("\\")
                starts = list(PIN.finditer(pins))
                connections = {}
                for index, start in enumerate(starts):
                    end = starts[index + 1].start() if index + 1 < len(starts) else len(pins) + 1
                    connections[start.group(1)] = bits(pins[start.end():end - 1].rstrip().rstrip(",")[:-1],
                                                       netlist.widths)
                netlist.instances[label] = (master, connections)
                if TIE_CELL.match(master):
                    netlist.tied.update(net for nets in connections.values() for net in nets if net is not None)
                for pin, nets in connections.items():
                    for bit, net in enumerate(nets):
                        if net is not None:
                            netlist.loads[net].append((label, pin, bit))
    return modules


def next_stop(modules, netlist, net, what):
    """The next scan flop, channel scan input or scan_out port after a net."""
    found = set()
    frontier = [net]
    seen = {net}
    for _ in range(HOPS_MAX):
        following = []
        for current in frontier:
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port and netlist.ports.get("scan_out") == "output":
                found.add(("port", int(port.group(1)), 0))
            for label, pin, bit in netlist.loads[current]:
                master, connections = netlist.instances[label]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.add(("flop", label, 0))
                elif master in modules and pin == "scan_in":
                    found.add(("macro", label, bit))
                elif PASS_CELL.match(master) and pin in ("A", "B"):
                    for output in connections.get("X", []):
                        if output is not None and output not in seen:
                            seen.add(output)
                            following.append(output)
        frontier = following
    if len(found) != 1:
        sys.exit(f"{what}: cannot trace past {net}, {len(found)} scan loads within {HOPS_MAX} cells")
    return found.pop()


def trace(modules, name, start, what):
    """Scan flops from scan_in[start] of a module to its scan_out: (flops, scan_out index), each
    flop True if its reset pin is on a tie cell or a constant."""
    netlist = modules[name]
    net = f"scan_in[{start}]"
    flops = []
    while True:
        kind, label, bit = next_stop(modules, netlist, net, f"{what}: {name} chain {start}")
        if kind == "port":
            return flops, label
        master, connections = netlist.instances[label]
        if kind == "flop":
            reset = connections.get("RESET_B", [None])[0]
            flops.append(reset is None or reset in netlist.tied)
            net = connections["Q"][0]
        else:
            inner, end = trace(modules, master, bit, what)
            flops += inner
            net = connections["scan_out"][end]
        if len(flops) > sum(len(module.instances) for module in modules.values()):
            sys.exit(f"{what}: {name} chain {start} runs in a loop")


def netlist_lengths(top, channel):
    """Chain lengths, and for each chain the positions from scan_in of its reset-less flops."""
    paths = [path for path in (top, channel) if path]
    modules = read_netlists(paths)
    name = "tullow_exc" if top else "tullow_channel"
    if name not in modules or "tullow_channel" not in modules or "scan_in" not in modules[name].widths:
        sys.exit(f"{' and '.join(paths)}: no {name} with a scan_in bus, or no tullow_channel")
    high, low = modules[name].widths["scan_in"]
    chains = []
    unreset = []
    for start in range(abs(int(high) - int(low)) + 1):
        flops, end = trace(modules, name, start, " and ".join(paths))
        if end != start:
            sys.exit(f"{' and '.join(paths)}: chain {start} ends at scan_out[{end}]")
        chains.append(len(flops))
        unreset.append([position for position, tied in enumerate(flops) if tied])
    if min(chains) < 1:
        sys.exit(f"{' and '.join(paths)}: a chain holds no flop")
    return chains, unreset


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel", required=True, help="scan report or netlist (.v) of the channel")
    parser.add_argument("--top", help="scan report or netlist of the top, whose chains come first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.channel.endswith(".v") != (args.top or args.channel).endswith(".v"):
        sys.exit("give the top and the channel both as scan reports or both as netlists")
    unreset = None
    if args.channel.endswith(".v"):
        chains, unreset = netlist_lengths(args.top, args.channel)
    else:
        chains = lengths(args.top) if args.top else []
        chains += lengths(args.channel) * (4 if args.top else 1)
    sources = " and ".join(path for path in (args.top, args.channel) if path)

    with open(args.out, "w") as handle:
        handle.write(f"// Generated by tests/sim/scan_chains.py from {sources}\n")
        handle.write(f"localparam integer CHAINS = {len(chains)};\n")
        handle.write("function integer chain_length(input integer chain);\n  case (chain)\n")
        for index, length in enumerate(chains):
            handle.write(f"    {index}: chain_length = {length};\n")
        handle.write("    default: chain_length = 0;\n  endcase\nendfunction\n")
        # Reset-less flops, by chain and position from scan_in (none from scan reports)
        handle.write("function integer unreset(input integer chain, input integer position);\n"
                     "  unreset = 0;\n")
        for index, positions in enumerate(unreset or []):
            for position in positions:
                handle.write(f"  if (chain == {index} && position == {position}) unreset = 1;\n")
        handle.write("endfunction\n")
    held = sum(len(positions) for positions in unreset or [])
    print(f"scan_chains: {len(chains)} chains, {min(chains)} to {max(chains)} flops, "
          f"{held if unreset is not None else 'no trace of'} flops with a tied reset")


if __name__ == "__main__":
    main()
