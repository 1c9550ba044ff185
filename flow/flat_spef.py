"""Join the top's SPEF and its blocks' SPEFs into one flat SPEF.

We join them because OpenSTA keeps one parasitic network for each net. If
the block's SPEF is read with read_spef -path, a net that crosses into the
block keeps only one of its two parts and loses the other's wire silently.
Here the two parts become one D_NET that meets at an internal node where
the block pin was.
"""

import argparse
import sys

BLOCK_BASE = 1_000_000
JUNCTION_BASE = 90_000_000
UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class Spef:
    """One SPEF file: header, names, ports and nets with their sections."""

    def __init__(self, path=None):
        self.path = path
        self.header = []
        self.units = {}
        self.names = {}
        self.ports = []
        self.nets = []
        if path:
            self.read()

    def fail(self, number, text):
        sys.exit(f"flat_spef: {self.path}:{number}: {text}")

    def read(self):
        section = "header"
        net = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or line.startswith("//"):
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    net = {"name": self.resolve(words[1]), "cap": float(words[2]),
                           "conn": [], "cap_lines": [], "res": []}
                    section = "net"
                elif key == "*R_NET" or key == "*RC":
                    self.fail(number, "reduced nets are not read")
                elif section in ("net", "*CONN", "*CAP", "*RES") and key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    self.nets.append(net)
                    net = None
                    section = "body"
                elif section == "header":
                    self.header.append(line.rstrip("\n"))
                    if key in UNITS:
                        self.units[key] = " ".join(words[1:])
                elif section == "names":
                    self.names[key] = words[1]
                elif section == "ports":
                    self.ports.append((self.resolve(words[0]), words[1]))
                elif section == "*CONN":
                    if key not in ("*P", "*I"):
                        self.fail(number, f"unexpected connection {key}")
                    net["conn"].append((key, self.resolve(words[1]), words[2], words[3:]))
                elif section == "*CAP":
                    nodes = [self.resolve(word) for word in words[1:-1]]
                    net["cap_lines"].append((nodes, words[-1]))
                elif section == "*RES":
                    net["res"].append(([self.resolve(word) for word in words[1:3]], words[3]))
                elif section != "body":
                    self.fail(number, f"unexpected line in {section}: {line.strip()}")
        if net is not None:
            self.fail(number, f"net {net['name']} has no *END")
        for key in ("*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
            if key not in self.units:
                self.fail(0, f"no {key}")

    def resolve(self, token):
        if not token.startswith("*"):
            return token
        index, colon, rest = token.partition(":")
        if index not in self.names:
            sys.exit(f"flat_spef: {self.path}: {index} is not in the name map")
        return self.names[index] + colon + rest


def split_node(node):
    """Split a node into its owner and the part after the last plain colon."""
    for position in range(len(node) - 1, -1, -1):
        if node[position] == ":" and (position == 0 or node[position - 1] != "\\"):
            return node[:position], node[position + 1:]
    return node, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", help="the top's SPEF")
    parser.add_argument("--design", default="tullow_exc", help="the top's name, when it has no SPEF")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=SPEF",
                        help="a block instance and its SPEF, once for each instance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    blocks = {}
    parsed = {}
    for entry in args.block:
        instance, _, path = entry.partition("=")
        if not path:
            sys.exit(f"flat_spef: --block {entry} is not INSTANCE=SPEF")
        parsed.setdefault(path, Spef(path))
        blocks[instance] = parsed[path]
    if args.top:
        top = Spef(args.top)
    else:
        # Blocks alone, while the top has no extraction. Its drivers are
        # then left bare, which the timing run reports.
        if not blocks:
            sys.exit("flat_spef: neither --top nor --block")
        first = next(iter(parsed.values()))
        top = Spef()
        top.header = [f'*DESIGN "{args.design}"' if line.startswith("*DESIGN ") else line
                      for line in first.header]
        top.units = first.units
    for spef in parsed.values():
        for key in ("*C_UNIT", "*R_UNIT", "*DELIMITER"):
            if spef.units.get(key) != top.units.get(key):
                sys.exit(f"flat_spef: {spef.path} has {key} {spef.units.get(key)}, the top {top.units.get(key)}")
        # A flat block may name its hierarchy with another divider, since it
        # has none. Its names then join the top's under the top's divider.
        if spef.units.get("*DIVIDER") != top.units.get("*DIVIDER"):
            own = spef.units.get("*DIVIDER")
            for net in spef.nets:
                if own in net["name"].replace("\\" + own, ""):
                    sys.exit(f"flat_spef: {spef.path} has *DIVIDER {own}, the top {top.units.get('*DIVIDER')}, "
                             f"and its net {net['name']} is hierarchical")
    divider = top.units["*DIVIDER"]

    # Block pins on top nets, and block nets on block ports
    joined = {}
    for net in top.nets:
        for kind, node, direction, rest in net["conn"]:
            owner, pin = split_node(node)
            if kind == "*I" and owner in blocks:
                if (owner, pin) in joined:
                    sys.exit(f"flat_spef: {owner}:{pin} is on two top nets")
                joined[(owner, pin)] = net["name"]
    port_nets = {}
    net_ports = {}
    for path, spef in parsed.items():
        port_nets[path] = {}
        net_ports[path] = {}
        for net in spef.nets:
            ports = [node for kind, node, direction, rest in net["conn"] if kind == "*P"]
            if len(ports) > 1:
                sys.exit(f"flat_spef: {path}: net {net['name']} reaches ports {ports}; feedthroughs are not joined")
            if ports:
                port_nets[path][ports[0]] = net
                net_ports[path][net["name"]] = ports[0]

    # Node names in the flat design
    ordinal = {}

    def junction(instance, pin):
        key = (instance, pin)
        if key not in ordinal:
            ordinal[key] = len(ordinal)
        return f"{joined[key]}:{JUNCTION_BASE + ordinal[key]}"

    copy_index = {instance: number for number, instance in enumerate(blocks)}

    def top_node(node):
        owner, pin = split_node(node)
        if pin is not None and (owner, pin) in joined:
            return junction(owner, pin)
        return node

    def block_node(instance, spef, node):
        owner, pin = split_node(node)
        if pin is None:
            if (instance, owner) in joined:
                return junction(instance, owner)
            # A block port with nothing on it at the top: its node stays
            # inside the block's net.
            port_net = port_nets[spef.path].get(owner)
            if port_net is None:
                sys.exit(f"flat_spef: {spef.path}: port node {owner} is on no net")
            return f"{instance}{divider}{port_net['name']}:{JUNCTION_BASE}"
        port = net_ports[spef.path].get(owner)
        if port is not None and (instance, port) in joined and pin.isdigit():
            number = int(pin)
            if number >= BLOCK_BASE:
                sys.exit(f"flat_spef: {spef.path}: node {node} is numbered too high to rename")
            return f"{joined[(instance, port)]}:{BLOCK_BASE * (copy_index[instance] + 1) + number}"
        return f"{instance}{divider}{owner}:{pin}"

    for net in top.nets:
        for owner_pin in net["cap_lines"] + net["res"]:
            for node in owner_pin[0]:
                owner, pin = split_node(node)
                if pin is not None and pin.isdigit() and int(pin) >= BLOCK_BASE:
                    sys.exit(f"flat_spef: {top.path}: node {node} is numbered too high to keep")

    # Block nets that join a top net, by that net
    attached = {}
    for instance, spef in blocks.items():
        for port, net in port_nets[spef.path].items():
            if (instance, port) in joined:
                attached.setdefault(joined[(instance, port)], []).append((instance, spef, net))

    with open(args.out, "w") as out:
        for line in top.header:
            if line.startswith("*PROGRAM"):
                line = '*PROGRAM "flow/flat_spef.py"'
            out.write(line + "\n")
        if top.ports:
            out.write("\n*PORTS\n")
            for name, direction in top.ports:
                out.write(f"{name} {direction}\n")

        def write_net(name, parts):
            conn = []
            caps = []
            resistors = []
            total = 0.0
            for rename, net, keep in parts:
                total += net["cap"]
                for kind, node, direction, rest in net["conn"]:
                    if keep(kind, node):
                        conn.append(" ".join([kind, rename(node), direction] + rest))
                for nodes, value in net["cap_lines"]:
                    caps.append(" ".join([rename(node) for node in nodes] + [value]))
                for nodes, value in net["res"]:
                    resistors.append(" ".join([rename(node) for node in nodes] + [value]))
            out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            out.writelines(line + "\n" for line in conn)
            out.write("*CAP\n")
            out.writelines(f"{number} {line}\n" for number, line in enumerate(caps, 1))
            out.write("*RES\n")
            out.writelines(f"{number} {line}\n" for number, line in enumerate(resistors, 1))
            out.write("*END\n")

        def top_keep(kind, node):
            owner, pin = split_node(node)
            return not (kind == "*I" and (owner, pin) in joined)

        def block_rename(instance, spef):
            return lambda node: block_node(instance, spef, node)

        def block_keep(kind, node):
            return kind == "*I"

        for net in top.nets:
            parts = [(top_node, net, top_keep)]
            for instance, spef, block_net in attached.get(net["name"], []):
                parts.append((block_rename(instance, spef), block_net, block_keep))
            write_net(net["name"], parts)
        for instance, spef in blocks.items():
            for net in spef.nets:
                ports = [node for kind, node, direction, rest in net["conn"] if kind == "*P"]
                if ports and (instance, ports[0]) in joined:
                    continue
                write_net(f"{instance}{divider}{net['name']}",
                          [(block_rename(instance, spef), net, block_keep)])

    print(f"flat_spef: {len(top.nets)} top nets, {len(blocks)} blocks, {len(joined)} block pins joined")


if __name__ == "__main__":
    main()
