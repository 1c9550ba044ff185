#!/usr/bin/env python3
"""Tasks that take the four channels' state to unknown and back, for tests/sim/standby_tb.sv."""

import argparse
import re
import sys

import netlist

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])\w*$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
SRAM = re.compile(r"^RM_IHPSG13_1P_(\d+)x(\d+)_\w+$")
CHANNELS = ["u_ch0", "u_ch1", "u_ch2", "u_ch3"]


def flops_below(modules, module, path, found):
    """Paths of every flop and latch in module, through its submodules."""
    for cell, name in modules[module].instances:
        here = path + [name]
        if SEQUENTIAL.match(cell):
            found.append(here)
        elif cell in modules:
            flops_below(modules, cell, here, found)
    return found


def hierarchical(path):
    return ".".join(netlist.reference(name) for name in path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top-level netlist")
    parser.add_argument("--channel", required=True, help="channel netlist")
    parser.add_argument("--scope", default="dut")
    parser.add_argument("--also", default="", help="regular expression of top-level flops that go unknown too")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = netlist.read([args.top, args.channel])
    for name in ("tullow_exc", "tullow_channel"):
        if name not in modules:
            sys.exit(f"power_probes: no module {name} in the netlists")
    channel = modules["tullow_channel"]

    # Channel contents
    flops = []
    gates = []
    srams = []
    for cell, name in channel.instances:
        if SEQUENTIAL.match(cell):
            flops.append(name)
        elif CLOCK_GATE.match(cell):
            gates.append(name)
        elif SRAM.match(cell):
            srams.append((name, int(SRAM.match(cell).group(1))))
        elif not cell.startswith("sg13g2_"):
            sys.exit(f"power_probes: the channel holds {cell} {name}, which is neither a kit cell nor an SRAM")
    outputs = [(name, width) for direction, name, width in channel.ports if direction == "output"]
    if not flops or not srams or not outputs:
        sys.exit(f"power_probes: the channel has {len(flops)} flops, {len(srams)} SRAMs and {len(outputs)} outputs")

    # The four copies, one level below the top
    placed = [netlist.plain(name) for cell, name in modules["tullow_exc"].instances if cell == "tullow_channel"]
    if sorted(placed) != CHANNELS:
        sys.exit(f"power_probes: the top places {placed or 'no'} channels, expected {CHANNELS}")

    # Top flops named by a self-test
    extra = []
    if args.also:
        pattern = re.compile(args.also)
        for path in flops_below(modules, "tullow_exc", [], []):
            if pattern.search(".".join(netlist.plain(name) for name in path)):
                extra.append(path)
        if not extra:
            sys.exit(f"power_probes: no top-level flop matches {args.also}")

    off = []
    on = []
    for instance in CHANNELS:
        scope = f"{args.scope}.{instance}"
        for name in flops:
            pin = f"{scope}.{netlist.reference(name)}"
            off.append(f"    force {pin}.Q = 1'bx;")
            on.append(f"    release {pin}.Q;")
            on.append(f"    {pin}.notifier = {pin}.notifier === 1'b1 ? 1'b0 : 1'b1;")
        # A clock gate's latch loses its state too
        for name in gates:
            latch = f"{scope}.{netlist.reference(name)}"
            off.append(f"    force {latch}.int_fwire_int_GATE = 1'bx;")
            on.append(f"    release {latch}.int_fwire_int_GATE;")
            on.append(f"    {latch}.notifier = {latch}.notifier === 1'b1 ? 1'b0 : 1'b1;")
        for name, width in outputs:
            port = f"{scope}.{netlist.reference(name)}"
            off.append(f"    force {port} = {{{width}{{1'bx}}}};")
            on.append(f"    release {port};")
        for name, words in srams:
            core = f"{scope}.{netlist.reference(name)}.i_SRAM_1P_behavioral_bm_bist"
            for lines in (off, on):
                lines.append(f"    for (word = 0; word < {words}; word = word + 1)")
                lines.append(f"      {core}.memory[word] = 'x;")
                lines.append(f"    {core}.dr_r = 'x;")
    # Every forced flop and every cleared word must read unknown
    witnesses = [f"{args.scope}.{instance}.{netlist.reference(flops[0])}.Q" for instance in CHANNELS]
    witnesses += [f"{args.scope}.{instance}.{netlist.reference(srams[0][0])}.i_SRAM_1P_behavioral_bm_bist.memory[0][0]"
                  for instance in CHANNELS]
    off.append(f"    if ({{{', '.join(witnesses)}}} !== {{{len(witnesses)}{{1'bx}}}})")
    off.append("      probes_missed = probes_missed + 1;")
    for path in extra:
        pin = f"{args.scope}.{hierarchical(path)}"
        off.append(f"    force {pin}.Q = 1'bx;")
        on.append(f"    release {pin}.Q;")

    with open(args.out, "w") as handle:
        handle.write(f"// Generated by tests/sim/power_probes.py from {args.top} and {args.channel}\n")
        handle.write(f"localparam integer PROBED_FLOPS = {len(flops)};\n")
        handle.write(f"localparam integer PROBED_GATES = {len(gates)};\n")
        handle.write(f"localparam integer PROBED_SRAMS = {len(srams)};\n")
        handle.write(f"localparam integer PROBED_OUTPUTS = {len(outputs)};\n")
        handle.write(f"localparam integer PROBED_TOP_FLOPS = {len(extra)};\n")
        handle.write("integer probes_missed = 0;\n\n")
        for task, lines in (("channels_off", off), ("channels_on", on)):
            handle.write(f"task {task};\n  integer word;\n  begin\n")
            handle.write("\n".join(lines))
            handle.write("\n  end\nendtask\n\n")
    print(f"power_probes: {len(flops)} flops, {len(gates)} clock gates, {len(srams)} SRAMs and {len(outputs)} outputs in each channel, "
          f"{len(extra)} top-level flops")


if __name__ == "__main__":
    main()
