"""Every name in the UPF against the top's netlist and layout."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# UPF commands as records
# tclsh sources the UPF with one stub for each UPF command that it may hold.
# Every stub prints what it names as tab-separated records, and any other
# command, option or malformed argument stops the run with an error.
UPF_READER = r"""
proc emit {args} {
    puts [join $args \t]
}

proc options {command spec arguments} {
    set result [dict create positional {}]
    while {[llength $arguments]} {
        set arguments [lassign $arguments word]
        if {[string index $word 0] ne "-" || [llength $word] != 1 || [string is double -strict $word]} {
            dict lappend result positional $word
            continue
        }
        if {![dict exists $spec $word]} {
            error "$command: option $word is not read here"
        }
        switch [dict get $spec $word] {
            flag {dict set result $word 1}
            value {
                if {![llength $arguments]} {error "$command: $word has no value"}
                set arguments [lassign $arguments value]
                dict set result $word $value
            }
            repeated {
                if {![llength $arguments]} {error "$command: $word has no value"}
                set arguments [lassign $arguments value]
                dict lappend result $word $value
            }
        }
    }
    return $result
}

proc single {command parsed} {
    set positional [dict get $parsed positional]
    if {[llength $positional] != 1} {
        error "$command: expected one name, got {$positional}"
    }
    return [lindex $positional 0]
}

proc upf_version {version} {
    emit version $version
}

proc set_design_top {top} {
    emit top $top
}

proc set_design_attributes {args} {
    set parsed [options set_design_attributes {-models value -elements value -is_hard_macro value -is_soft_macro value -attribute repeated} $args]
    if {[dict exists $parsed -models]} {
        foreach model [dict get $parsed -models] {emit model $model}
    }
    if {[dict exists $parsed -elements]} {
        foreach element [dict get $parsed -elements] {emit instance $element}
    }
}

proc create_power_domain {args} {
    set parsed [options create_power_domain {-elements value -include_scope flag -supply repeated} $args]
    set name [single create_power_domain $parsed]
    emit domain $name
    if {[dict exists $parsed -elements]} {
        foreach element [dict get $parsed -elements] {emit domain_element $name $element}
    }
}

proc create_supply_port {args} {
    set parsed [options create_supply_port {-direction value -domain value} $args]
    emit supply_port [single create_supply_port $parsed]
}

proc create_supply_net {args} {
    set parsed [options create_supply_net {-domain value} $args]
    emit supply_net [single create_supply_net $parsed]
}

proc connect_supply_net {args} {
    set parsed [options connect_supply_net {-ports value} $args]
    set net [single connect_supply_net $parsed]
    foreach port [dict get $parsed -ports] {emit supply_connect $net $port}
}

proc create_supply_set {args} {
    set parsed [options create_supply_set {-function repeated} $args]
    set name [single create_supply_set $parsed]
    emit supply_set $name
    foreach function [dict get $parsed -function] {
        if {[llength $function] != 2} {error "create_supply_set: bad -function {$function}"}
        emit supply_function $name {*}$function
    }
}

proc associate_supply_set {args} {
    set parsed [options associate_supply_set {-handle value} $args]
    emit handle [single associate_supply_set $parsed] [dict get $parsed -handle]
}

proc add_power_state {args} {
    set parsed [options add_power_state {-state value -update flag} $args]
    set positional [dict get $parsed positional]
    set object [lindex $positional 0]
    set state [dict get $parsed -state]
    emit state $object $state
    foreach definition [lrange $positional 1 end] {
        foreach {kind expression} $definition {
            switch -- $kind {
                -supply_expr {set side supply}
                -logic_expr {set side logic}
                default {error "add_power_state: $kind is not read here"}
            }
            set compared [regexp -all -inline {([^\s()&|!=]+)\s*==\s*([^\s()&|]+)} $expression]
            if {![llength $compared]} {error "add_power_state: no comparison in {$expression}"}
            foreach {whole left right} $compared {
                emit compare $side $object $state $left $right
            }
        }
    }
}

proc set_isolation {args} {
    set parsed [options set_isolation {
        -domain value -elements value -applies_to value -clamp_value value
        -isolation_supply value -isolation_signal value -isolation_sense value
        -location value -instance value -no_isolation flag
    } $args]
    set name [single set_isolation $parsed]
    foreach option {-domain -applies_to -clamp_value -isolation_supply -isolation_signal -isolation_sense -location} {
        set $option [expr {[dict exists $parsed $option] ? [dict get $parsed $option] : "-"}]
    }
    set none [dict exists $parsed -no_isolation]
    emit isolation $name ${-domain} ${-applies_to} ${-clamp_value} ${-isolation_supply} \
        ${-isolation_signal} ${-isolation_sense} ${-location} $none
    foreach element [dict get $parsed -elements] {emit isolation_element $name $element}
    if {[dict exists $parsed -instance]} {
        foreach pair [dict get $parsed -instance] {
            if {[llength $pair] != 2} {error "set_isolation: bad -instance pair {$pair}"}
            emit isolation_instance $name {*}$pair
        }
    }
}

source [lindex $argv 0]
"""

BUFFER = re.compile(r"^sg13g2_buf_\d+$")


class Failures:
    def __init__(self):
        self.count = 0

    def __call__(self, rule, message):
        self.count += 1
        print(f"FAIL {rule}: {message}")


def read_upf(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(UPF_READER)
        reader = handle.name
    try:
        result = subprocess.run(["tclsh", reader, path], capture_output=True, text=True, timeout=120)
    finally:
        os.unlink(reader)
    if result.returncode != 0:
        message = (result.stderr.strip() or result.stdout.strip() or f"exit {result.returncode}").splitlines()[0]
        raise ValueError(f"tclsh could not read {path}: {message}")
    return [line.split("\t") for line in result.stdout.splitlines() if line]


# Verilog netlist
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<string>"[^"]*")
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:#=])
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}
SKIPPED = {"parameter", "localparam", "defparam", "timescale"}


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"unexpected text on line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


def constant_bits(text):
    if "'" not in text:
        return list(bin(int(text))[2:].zfill(32)[-32:])
    size, value = text.replace(" ", "").split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(digit * width if digit in "xz?" else bin(int(digit, 16))[2:].zfill(width) for digit in digits)
    size = int(size) if size else len(bits)
    return list(bits.rjust(size, "0")[-size:])


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.nets = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end" or (expected is not None and item[1] != expected):
            raise ValueError(f"expected {expected!r} near token {self.index}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word == "module":
                module = self.module()
                result[module.name] = module
            elif word.startswith("`") or word in SKIPPED:
                self.skip_statement()
        return result

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_balanced(self):
        depth = 0
        while True:
            word = self.take()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word in DECLARATIONS:
                    continue
                if word == "[":
                    self.index -= 1
                    self.range()
                    continue
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in DECLARATIONS:
                self.take()
                while self.peek()[1] in DECLARATIONS or self.peek()[1] in ("signed",):
                    self.take()
                bounds = self.range()
                while True:
                    name = self.take()
                    if name not in module.nets or bounds is not None:
                        module.nets[name] = bounds
                    if self.peek()[1] == "=":
                        self.take()
                        module.assigns.append((("ref", name, None, None), self.expression()))
                    separator = self.take()
                    if separator == ";":
                        break
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    module.assigns.append((left, self.expression()))
                    if self.take() == ";":
                        break
            elif word in SKIPPED:
                self.skip_statement()
            else:
                module.instances.append(self.instance())

    def instance(self):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        name = self.take()
        connections = {}
        self.take("(")
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] == ".":
                self.take()
                pin = self.take()
                self.take("(")
                connections[pin] = self.expression() if self.peek()[1] != ")" else ("concat", [])
                self.take(")")
            else:
                connections[position] = self.expression()
                position += 1
        self.take(")")
        self.take(";")
        return (cell, name, connections)

    def expression(self):
        kind, word = self.peek()
        if word == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            self.take()
            return ("const", constant_bits(word))
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take())
                second = None
                if self.peek()[1] == ":":
                    self.take()
                    second = int(self.take())
                self.take("]")
                return ("ref", word, first, second)
            return ("ref", word, None, None)
        raise ValueError(f"unexpected {word!r} in an expression near token {self.index}")


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Design:
    """Netlist flattened to leaf cells and bit nets, for flat or hierarchical input."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = []
        self.names = {}
        self.leaves = {}
        self.hierarchy = set()
        self.constants = {value: self.new() for value in "01xz?"}
        self.top = top
        self.top_ports = {}
        self.elaborate(top, "", {})

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, module, local, path, expression):
        kind = expression[0]
        if kind == "const":
            return [self.constants[value] for value in expression[1]]
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(module, local, path, part)]
        if kind == "repeat":
            return self.bits(module, local, path, expression[2]) * expression[1]
        _, name, first, second = expression
        if name not in module.nets:
            module.nets[name] = None
            self.declare(local, path, name, None)
        bounds = module.nets[name]
        if first is None:
            indices = [None] if bounds is None else span(*bounds)
        elif second is None:
            indices = [first]
        else:
            indices = span(first, second)
        if bounds is None and first is not None:
            raise ValueError(f"{module.name}: {name} is a scalar but is indexed")
        return [local[(name, index)] for index in indices]

    def declare(self, local, path, name, bounds):
        for index in ([None] if bounds is None else span(*bounds)):
            net = self.new()
            local[(name, index)] = net
            self.names[f"{path}{bit_name(name, index)}"] = net

    def elaborate(self, module_name, path, connections):
        module = self.modules[module_name]
        local = {}
        for name, bounds in list(module.nets.items()):
            self.declare(local, path, name, bounds)
        for position, port in enumerate(module.ports):
            if port not in module.nets:
                raise ValueError(f"{module_name}: port {port} is not declared")
            own = self.bits(module, local, path, ("ref", port, None, None))
            if not path:
                self.top_ports[port] = own
            outside = connections.get(port, connections.get(position))
            if outside is None:
                continue
            if len(outside) != len(own):
                raise ValueError(f"{path or module_name}: port {port} has {len(own)} bits, connected to {len(outside)}")
            for inner, outer in zip(own, outside):
                self.union(inner, outer)
        for left, right in module.assigns:
            left_bits = self.bits(module, local, path, left)
            right_bits = self.bits(module, local, path, right)
            right_bits = right_bits[-len(left_bits):] if len(right_bits) >= len(left_bits) else \
                [self.constants["0"]] * (len(left_bits) - len(right_bits)) + right_bits
            for first, second in zip(left_bits, right_bits):
                self.union(first, second)
        for cell, name, pins in module.instances:
            full = f"{path}{name}"
            bits = {pin: self.bits(module, local, path, expression) for pin, expression in pins.items()}
            if cell in self.modules:
                self.hierarchy.add(full)
                self.elaborate(cell, f"{full}/", bits)
            else:
                self.leaves[full] = (cell, bits)

    def net(self, name):
        net = self.names.get(name)
        return None if net is None else self.find(net)


# LEF and DEF
def read_lef(paths):
    """Pins of every macro: name -> pin -> (direction, use)."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro][pin] = ["INOUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    macros[macro][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    macros[macro][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return macros


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    pins = {}
    section = re.search(r"^PINS\b.*?^END PINS", text, re.M | re.S)
    for statement in (section.group(0).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if match:
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            pins[match.group(1)] = (match.group(2), use.group(1) if use else "SIGNAL")
    special = {}
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.M | re.S)
    for statement in (section.group(0).split(";")[1:] if section else []):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        head = match.group(2).split(" + ")[0]
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        special[match.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "connections": set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)),
        }
    return (design.group(1) if design else None), pins, special


# Checks
def split_port(name):
    """u_ch0/lane_data[3] -> (u_ch0, lane_data, 3); VDD -> (None, VDD, None)"""
    instance, _, pin = name.rpartition("/")
    match = re.fullmatch(r"(.+?)\[(\d+)\]", pin)
    base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
    return (instance or None), base, index, pin


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--upf", required=True)
    arguments.add_argument("--netlist", required=True, help="top netlist, flat or hierarchical")
    arguments.add_argument("--def", dest="layout", required=True, help="top layout, for the supply nets and pins")
    arguments.add_argument("--lef", action="append", required=True, help="kit cells and the channel abstract")
    arguments.add_argument("--clamps", required=True, help="pattern of the netlist's clamp cells")
    options = arguments.parse_args()

    fail = Failures()
    try:
        records = read_upf(options.upf)
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        fail("upf_read", str(error))
        return 1
    try:
        with open(options.netlist) as handle:
            modules = Parser(handle.read()).modules()
        macros = read_lef(options.lef)
        layout_design, layout_pins, special = read_def(options.layout)
    except (OSError, ValueError) as error:
        fail("input_read", str(error))
        return 1

    tops = [record[1] for record in records if record[0] == "top"]
    if len(tops) != 1:
        fail("design_top", f"the UPF sets the design top {len(tops)} times")
        return 1
    top = tops[0]
    if top not in modules:
        fail("design_top", f"{top} is not a module of {options.netlist}")
        return 1
    try:
        design = Design(modules, top)
    except (ValueError, KeyError) as error:
        fail("input_read", f"{options.netlist}: {error}")
        return 1
    if layout_design != top:
        fail("design_top", f"{options.layout} holds {layout_design}, not {top}")

    def instance(name, rule="instance"):
        if name in design.leaves or name in design.hierarchy:
            return True
        fail(rule, f"{name} is no instance of {top}")
        return False

    def logic_net(name, rule="signal"):
        net = design.net(name)
        if net is None:
            fail(rule, f"{name} is no net of {top}")
        return net

    def macro_pin(name, rule="port"):
        """(instance, pin, direction, use, net) of a pin of a leaf instance, or None"""
        owner, base, index, pin = split_port(name)
        if owner is None or not instance(owner, rule):
            return None
        if owner not in design.leaves:
            fail(rule, f"{name}: {owner} is not a leaf cell or macro")
            return None
        cell, bits = design.leaves[owner]
        if cell not in macros or pin not in macros[cell]:
            fail(rule, f"{name}: {cell} has no pin {pin} in the LEF")
            return None
        direction, use = macros[cell][pin]
        net = None
        if use == "SIGNAL":
            width = len([other for other in macros[cell] if split_port(other)[1] == base])
            connected = bits.get(base)
            if connected is None or len(connected) != width:
                fail("port", f"{name}: {owner}.{base} is connected to {0 if connected is None else len(connected)} bits, the LEF has {width}")
                return None
            net = design.find(connected[width - 1 - (index or 0)])
        return owner, pin, direction, use, net

    # Drivers of each net, for tracing through buffers
    drivers = defaultdict(list)
    for name, (cell, bits) in design.leaves.items():
        for pin, pin_bits in bits.items():
            pin_names = [pin] if len(pin_bits) == 1 else [f"{pin}[{len(pin_bits) - 1 - position}]" for position in range(len(pin_bits))]
            for pin_name, bit in zip(pin_names, pin_bits):
                if macros.get(cell, {}).get(pin_name, ["INPUT"])[0] == "OUTPUT":
                    drivers[design.find(bit)].append((name, pin_name))

    def source(net):
        """Net after walking back through buffers, and the cell pin that drives it"""
        for _ in range(256):
            driving = drivers.get(net, [])
            if len(driving) != 1:
                return net, None
            name, pin = driving[0]
            cell, bits = design.leaves[name]
            if not BUFFER.match(cell):
                return net, (name, pin)
            net = design.find(bits["A"][0])
        return net, None

    # Supplies
    supply_ports, supply_nets, supply_sets, domains = set(), set(), {}, {}
    states = defaultdict(set)
    for record in records:
        kind = record[0]
        if kind == "model":
            users = [name for name, (cell, _) in design.leaves.items() if cell == record[1]]
            if not users:
                fail("instance", f"no instance of model {record[1]} in {top}")
            if record[1] not in macros:
                fail("port", f"model {record[1]} has no LEF abstract")
        elif kind == "instance":
            instance(record[1])
        elif kind == "domain":
            domains[record[1]] = []
        elif kind == "domain_element":
            if instance(record[2]):
                domains[record[1]].append(record[2])
        elif kind == "supply_port":
            supply_ports.add(record[1])
            if layout_pins.get(record[1], (None, "SIGNAL"))[1] not in ("POWER", "GROUND"):
                fail("supply_port", f"{record[1]} is no supply pin of {options.layout}")
        elif kind == "supply_net":
            supply_nets.add(record[1])
            if record[1] not in special:
                fail("supply_net", f"{record[1]} is no supply net of {options.layout}")
        elif kind == "supply_connect":
            net, port = record[1], record[2]
            if net not in supply_nets:
                fail("supply_net", f"{net} is connected before it is created")
            if "/" not in port:
                if port not in supply_ports:
                    fail("supply_port", f"{port} is no supply port of the UPF")
                elif port in layout_pins and layout_pins[port][0] != net:
                    fail("supply_pin", f"{port} is on {layout_pins[port][0]} in {options.layout}, not on {net}")
                continue
            found = macro_pin(port, "supply_pin")
            if found is None:
                continue
            owner, pin, _, use, _ = found
            if use not in ("POWER", "GROUND"):
                fail("supply_pin", f"{port} is a {use.lower()} pin, not a supply pin")
            connections = special.get(net, {}).get("connections", set())
            if ("*", pin) not in connections and (owner, pin) not in connections:
                fail("supply_pin", f"{port} is not on {net} in {options.layout}")
        elif kind == "supply_set":
            supply_sets[record[1]] = {}
        elif kind == "supply_function":
            name, function, net = record[1:4]
            supply_sets[name][function] = net
            wanted = {"power": "POWER", "ground": "GROUND"}.get(function)
            if wanted is None:
                fail("supply_function", f"{name}: function {function} is not read here")
            elif net not in supply_nets:
                fail("supply_net", f"{name}: {net} is no supply net of the UPF")
            elif special.get(net, {}).get("use") != wanted:
                fail("supply_function", f"{name}: {net} is {special.get(net, {}).get('use')} in the layout, not {wanted}")
        elif kind == "handle":
            owner, handle = record[1], record[2]
            domain, _, _ = handle.partition(".")
            if owner not in supply_sets:
                fail("supply_set", f"{owner} is no supply set")
            if domain not in domains:
                fail("state", f"{handle}: {domain} is no power domain")
        elif kind == "state":
            states[record[1]].add(record[2])
            if record[1] not in supply_sets and record[1] not in domains:
                fail("state", f"state {record[2]} on {record[1]}, which is neither a supply set nor a domain")
        elif kind == "compare":
            side, owner, state, left, right = record[1:6]
            if side == "supply":
                if left not in supply_sets.get(owner, {}):
                    fail("supply_function", f"{owner} {state}: {left} is no function of {owner}")
            elif left in supply_sets or left in domains:
                if right not in states[left]:
                    fail("state", f"{owner} {state}: {left} has no state {right} defined before it")
            else:
                logic_net(left)
                if right not in ("0", "1"):
                    fail("state", f"{owner} {state}: {left} is compared with {right}, not 0 or 1")

    for pin, (net, use) in sorted(layout_pins.items()):
        if use in ("POWER", "GROUND") and pin not in supply_ports:
            fail("supply_port", f"{pin} on {net} in {options.layout} is no supply port of the UPF")

    # Isolation
    strategies = {}
    covered = defaultdict(list)
    declared = set()
    for record in records:
        if record[0] == "isolation":
            name, domain, applies, clamp, supply, signal, sense, location, none = record[1:10]
            strategies[name] = dict(domain=domain, applies=applies, clamp=clamp, supply=supply, signal=signal,
                                    sense=sense, none=none == "1", elements=set(), net=None)
            if domain not in domains:
                fail("state", f"{name}: {domain} is no power domain")
            if none == "1":
                continue
            if supply not in supply_sets:
                fail("supply_set", f"{name}: isolation supply {supply} is no supply set")
            if location != "parent":
                fail("isolation", f"{name}: the clamps sit in the parent, not at {location}")
            if (clamp, sense) != ("0", "low"):
                fail("isolation", f"{name}: AND clamps give 0 while their enable is low, not {clamp} while {sense}")
            strategies[name]["net"] = logic_net(signal)
        elif record[0] == "isolation_element":
            name, port = record[1], record[2]
            strategy = strategies[name]
            strategy["elements"].add(port)
            covered[port].append(name)
            owner = split_port(port)[0]
            if owner not in domains.get(strategy["domain"], []):
                fail("port", f"{name}: {port} is not on an element of {strategy['domain']}")
                continue
            found = macro_pin(port)
            if found and strategy["applies"] in ("inputs", "outputs") and found[2] != strategy["applies"][:-1].upper():
                fail("port", f"{name}: {port} is an {found[2].lower()}, the strategy applies to {strategy['applies']}")
        elif record[0] == "isolation_instance":
            name, cell_name, port = record[1:4]
            strategy = strategies[name]
            declared.add(cell_name)
            if port not in strategy["elements"]:
                fail("port", f"{name}: {cell_name} isolates {port}, which is not among the strategy's elements")
            if not instance(cell_name, "clamp_cell"):
                continue
            if cell_name not in design.leaves:
                fail("clamp_cell", f"{cell_name} is a hierarchy, not a cell")
                continue
            found = macro_pin(port)
            if found is None or found[4] is None:
                continue
            pin_net = found[4]
            cell, bits = design.leaves[cell_name]
            pins = macros.get(cell)
            if pins is None:
                fail("clamp_cell", f"{cell_name}: {cell} is not in the LEF")
                continue
            inputs = [pin for pin in bits if pins.get(pin, ["INOUT"])[0] == "INPUT"]
            outputs = [pin for pin in bits if pins.get(pin, ["INOUT"])[0] == "OUTPUT"]
            if strategy["applies"] == "inputs":
                _, driver = source(pin_net)
                if driver is None or driver[0] != cell_name:
                    driven = "several or no drivers" if driver is None else "/".join(driver)
                    fail("clamp_connection", f"{cell_name} does not drive {port} ({driven} does)")
                data = None
            else:
                data = [pin for pin in inputs if source(design.find(bits[pin][0]))[0] == pin_net]
                if not data:
                    fail("clamp_connection", f"{cell_name} takes no input from {port}")
            enables = [pin for pin in inputs if pin not in (data or [])
                       and source(design.find(bits[pin][0]))[0] == strategy["net"]]
            if strategy["net"] is not None and not enables:
                fail("clamp_enable", f"{cell_name} ({cell}) is not enabled by {strategy['signal']}")
            if not outputs:
                fail("clamp_cell", f"{cell_name}: {cell} has no output pin")

    # Completeness
    clamp_pattern = re.compile(options.clamps)
    for name in sorted(design.leaves):
        if clamp_pattern.search(name) and name not in declared:
            fail("clamp_undeclared", f"{name} is in the netlist but in no isolation strategy")
    for domain, elements in domains.items():
        for element in elements:
            if element not in design.leaves:
                continue
            cell, _ = design.leaves[element]
            for pin, (_, use) in sorted(macros.get(cell, {}).items()):
                if use == "SIGNAL" and not covered.get(f"{element}/{pin}"):
                    fail("pin_unisolated", f"{element}/{pin} of {domain} is in no isolation strategy")
    for port, names in covered.items():
        if len(names) > 1:
            fail("isolation", f"{port} is in {len(names)} strategies: {' '.join(names)}")

    counts = defaultdict(int)
    for record in records:
        counts[record[0]] += 1
    print(f"check_upf: {len(design.leaves)} leaf cells, {len(design.hierarchy)} hierarchical instances in {options.netlist}")
    print(f"check_upf: {counts['isolation']} strategies, {counts['isolation_instance']} clamp cells, "
          f"{counts['isolation_element']} channel pins, {counts['supply_connect']} supply connections read")
    print(f"check_upf: {fail.count} failures")
    if fail.count == 0:
        print("CHECK UPF PASS")
    return 1 if fail.count else 0


if __name__ == "__main__":
    sys.exit(main())
