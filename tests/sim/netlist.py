"""Modules, ports and instances of a structural netlist from Yosys or OpenROAD."""

import re

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*[(;]", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = []


def read(paths):
    modules = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                if current is None:
                    match = MODULE.match(line)
                    if match:
                        current = Module(match.group(1))
                        if current.name in modules:
                            raise SystemExit(f"{path}: module {current.name} is defined twice")
                        modules[current.name] = current
                    continue
                if line.strip().startswith("endmodule"):
                    current = None
                    continue
                match = PORT.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    width = abs(int(high) - int(low)) + 1 if high is not None else 1
                    current.ports.append((direction, name, width))
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    current.instances.append((match.group(1), match.group(2).strip()))
        if current is not None:
            raise SystemExit(f"{path}: module {current.name} has no endmodule")
    return modules


def reference(name):
    """An escaped name needs a space before the next path separator."""
    return name + " " if name.startswith("\\") else name


def plain(name):
    return name[1:] if name.startswith("\\") else name
