"""Antenna ratios from the strict run of the kit's antenna deck, by gate."""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Every rule that the deck writes, and the ratio that each item of it carries
RULES = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for metal, ratio in zip(METALS, METAL_SUMS):
    RULES[f"Ant.b_{metal}"] = ratio
    RULES[f"Ant.e_{metal}"] = ratio
for via, ratio in zip(VIAS, VIA_SUMS):
    RULES[f"Ant.d_{via}"] = ratio
    RULES[f"Ant.f_{via}"] = ratio

POLYGON = re.compile(r"^polygon: \((.*)\)$")
PROPERTY = re.compile(r"^\[#(\w+)\] float: (\S+)$")
COMPONENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_report(path):
    root = ET.parse(path).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError(f"{path} has no categories or items")
    names = {category.findtext("name").strip("'") for category in categories}
    missing = sorted(set(RULES) - names)
    if missing:
        raise ValueError(f"{path} lacks the rules {', '.join(missing)}: the deck did not run to its end")
    gates = {}
    for item in items:
        rule = item.findtext("category").strip("'")
        if rule not in RULES:
            raise ValueError(f"{path}: unknown rule {rule}")
        cell = item.findtext("cell")
        polygon = None
        ratios = {}
        for value in item.find("values"):
            text = value.text or ""
            match = POLYGON.match(text)
            if match:
                points = [tuple(float(number) for number in pair.split(",")) for pair in match.group(1).split(";")]
                polygon = points
                continue
            match = PROPERTY.match(text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
                continue
            raise ValueError(f"{path}: can't read the value {text!r} of a {rule} item")
        if polygon is None:
            raise ValueError(f"{path}: a {rule} item has no polygon")
        x = sum(point[0] for point in polygon) / len(polygon)
        y = sum(point[1] for point in polygon) / len(polygon)
        key = (cell, round(x, 3), round(y, 3))
        ratio = ratios.get(RULES[rule]) if RULES[rule] else None
        gate = gates.setdefault(key, {"rules": [], "worst": None})
        gate["rules"].append(rule)
        if ratio is not None and (gate["worst"] is None or ratio > gate["worst"][1]):
            gate["worst"] = (rule, ratio)
    return gates


def read_lefs(paths):
    """Cell sizes, and the input pins' centres of every macro of class BLOCK."""
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        block = False
        pin = None
        direction = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    block = False
                elif words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"] and block:
                    pin = words[1]
                    direction = None
                elif words[:1] == ["DIRECTION"] and pin:
                    direction = words[1]
                elif words[:1] == ["RECT"] and pin and direction == "INPUT":
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    pins.setdefault(macro, {}).setdefault(pin, ((x1 + x2) / 2, (y1 + y2) / 2))
                elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                    pin = None
    return sizes, pins


class Def:
    """Placed components and the nets of their pins, from a DEF."""

    def __init__(self, path, sizes):
        self.units = 1000
        self.cells = []
        self.pins = {}
        section = None
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS":
                    section = "nets"
                elif words[0] == "END" and words[1:2] in (["COMPONENTS"], ["NETS"]):
                    section = None
                elif section == "components":
                    match = COMPONENT.match(line.strip())
                    if match and match.group(2) in sizes:
                        name, master, x, y, orient = match.groups()
                        width, height = sizes[master]
                        if orient in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x = int(x) / self.units
                        y = int(y) / self.units
                        self.cells.append((name, master, x, y, x + width, y + height, orient))
                elif section == "nets":
                    if words[0] == "-":
                        net = words[1]
                    for instance, pin in CONNECTION.findall(line):
                        self.pins.setdefault(instance, []).append((pin, net))

    def find(self, x, y):
        return [cell for cell in self.cells if cell[2] <= x <= cell[4] and cell[3] <= y <= cell[5]]


def local(cell, x, y):
    name, master, x1, y1, x2, y2, orient = cell
    return (x - x1 if orient in ("N", "FS") else x2 - x, y - y1 if orient in ("N", "FN") else y2 - y)


def describe(design, cell, x, y, macro_pins, prefix=""):
    """A cell and the nets of its pins; for a macro, its input pins nearest in x."""
    name, master = cell[0], cell[1]
    nets = dict(design.pins.get(name, []))
    if master in macro_pins:
        local_x = local(cell, x, y)[0]
        nearest = sorted(macro_pins[master].items(), key=lambda item: abs(item[1][0] - local_x))[:4]
        pins = [(pin, nets.get(pin, "-")) for pin, point in nearest]
    else:
        pins = sorted(nets.items())
    return f"{prefix}{name} ({master}) " + " ".join(f"{pin}={net}" for pin, net in pins)


def locate(design, block_def, block, x, y, macro_pins):
    """The cell at a point, inside a block instance if the point lies in one."""
    found = []
    for cell in design.find(x, y):
        if cell[1] == block and block_def is not None:
            local_x, local_y = local(cell, x, y)
            for inner in block_def.find(local_x, local_y):
                found.append(describe(block_def, inner, local_x, local_y, macro_pins, f"{cell[0]}/"))
        else:
            found.append(describe(design, cell, x, y, macro_pins))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="lyrdb of the strict run")
    parser.add_argument("--log", required=True, help="log of the strict run")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", help="the level's final DEF, to name the cells")
    parser.add_argument("--block", nargs=2, metavar=("MASTER", "DEF"), help="a hardened block and its final DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs for the cells' sizes")
    parser.add_argument("--stand", type=float, required=True,
                        help="cumulative metal ratios up to this are listed, not failed")
    args = parser.parse_args()

    with open(args.log) as handle:
        log = handle.read()
    if "Executing rule Ant.i" not in log:
        raise SystemExit(f"FAIL antenna {args.level}: the run did not reach its last rule, see {args.log}")
    if "ERROR" in log:
        raise SystemExit(f"FAIL antenna {args.level}: the run reported an error, see {args.log}")
    gates = read_report(args.report)

    sizes, macro_pins = read_lefs(args.lef)
    top_def = Def(args.def_file, sizes) if args.def_file else None
    block_def = Def(args.block[1], sizes) if args.block else None

    failed = 0
    for (cell, x, y), gate in sorted(gates.items(), key=lambda entry: -(entry[1]["worst"] or ("", 0))[1]):
        worst = gate["worst"]
        figure = f"{worst[1]:.1f} at {worst[0]}" if worst else ", ".join(sorted(set(gate["rules"])))
        where = ""
        if top_def is not None and cell == args.level:
            found = locate(top_def, block_def, args.block[0] if args.block else None, x, y, macro_pins)
            where = "; ".join(found) or "no cell"
        elif block_def is not None and cell == args.block[0]:
            found = [describe(block_def, inner, x, y, macro_pins, f"{cell}/") for inner in block_def.find(x, y)]
            where = "; ".join(found) or "no cell"
        # A gate over the metal ratio alone, up to the standing bar, is listed;
        # any other rule fails it.
        standing = all(rule.startswith("Ant.b_") for rule in gate["rules"]) and worst[1] <= args.stand
        failed += not standing
        verdict = "OVER" if standing else "FAIL"
        print(f"{verdict} antenna {args.level}: gate at ({x:.3f},{y:.3f}) in {cell}, ratio {figure}; {where}")
    print(f"antenna {args.level}: {len(gates)} gate shapes over a limit, {failed} of them over {args.stand:g} or on another rule")
    if failed:
        sys.exit(1)
    print(f"PASS antenna {args.level}: no gate shape over {args.stand:g}")


if __name__ == "__main__":
    main()
