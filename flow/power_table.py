#!/usr/bin/env python3
"""Power tables by kind and unit from the sign-off power results of both levels.

Each level's folder of a make signoff run holds power/instances.tsv (the
power of every leaf cell at the typical corner under the sign-off
workload), power/clocks.log (the cells that the sign-off counts as clock
network and as sequential) and report.json (the level's figures). The top
places the four channels as cells of zero power; the block is the top's own
cells and four times the channel.

One run:      power_table.py --signoff DIR --label LABEL --out FILE.rst
Two runs:     power_table.py --before DIR --after DIR [--before-label L] [--after-label L] --out FILE.rst

The script fails on a missing file or column, a line that it cannot read,
a power that is not a number, a level whose cells do not sum to its
report.json power within 0.1 %, and a split by kind that differs from
report.json by more than 0.05 mW.
"""

import argparse
import json
import math
import os
import re
import sys

CHANNEL = "tullow_channel"
TOP = "tullow_exc"
LEVELS = (CHANNEL, TOP)
CHANNELS = ["u_ch0", "u_ch1", "u_ch2", "u_ch3"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_COLUMNS = COLUMNS[2:]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TOTAL_LIMIT = 0.001
SPLIT_LIMIT_MW = 0.05

KINDS = ["clock network", "registers", "combinational", "macros"]
REPORT_KIND = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
               "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
REGISTER = re.compile(r"^sg13g2_(sdf|df|dl[lh])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
MACRO = re.compile(r"^RM_IHPSG13_")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
UNNAMED = re.compile(r"^_\d+_(_\d+)?$")
UNIT = re.compile(r"^([ug]_[A-Za-z0-9_]*)(\[\d+\])?$")
HIER = re.compile(r"[./]")


class InputError(Exception):
    pass


def clock_by_name(name, cell):
    """The clock network as the cell names tell it."""
    return (name.startswith("clkbuf") or name.startswith("clkload") or name.endswith("_root")
            or bool(CLOCK_GATE.match(cell)))


def number(text, where, column):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {column} '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: {column} '{text}' is not a finite number")
    return value


def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: missing column {', '.join(missing)} in the header")
        index = {column: header.index(column) for column in COLUMNS}
        for number_, line in enumerate(handle, start=2):
            where = f"{path}:{number_}"
            line = line.rstrip("\n")
            fields = line.split("\t")
            if len(fields) != len(header):
                raise InputError(f"{where}: cannot parse the line, {len(fields)} fields where the header has "
                                 f"{len(header)}: '{line[:80]}'")
            name = fields[index["instance"]]
            cell = fields[index["cell"]]
            if not name or not cell:
                raise InputError(f"{where}: cannot parse the line, no instance or cell name")
            if name in cells:
                raise InputError(f"{where}: instance {name} is listed twice")
            power = {column: number(fields[index[column]], where, column) for column in POWER_COLUMNS}
            parts = power["internal_w"] + power["switching_w"] + power["leakage_w"]
            if abs(parts - power["total_w"]) > 1e-9 + 1e-6 * abs(power["total_w"]):
                raise InputError(f"{where}: total_w {power['total_w']} is not the sum of its parts {parts}")
            cells[name] = (cell, power["total_w"] * 1e3)
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells


def read_groups(path, cells):
    """Cells that the sign-off counts as clock network and as sequential."""
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    groups = {"clock": set(), "sequential": set()}
    finished = False
    with open(path) as handle:
        for number_, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("GROUP "):
                fields = line.split(" ", 2)
                if len(fields) != 3 or fields[1] not in groups or not fields[2]:
                    raise InputError(f"{path}:{number_}: cannot parse '{line[:80]}'")
                if fields[2] not in cells:
                    raise InputError(f"{path}:{number_}: {fields[2]} is not in instances.tsv")
                groups[fields[1]].add(fields[2])
            elif line == "SCRIPT FINISHED":
                finished = True
    if not finished:
        raise InputError(f"{path}: the clock report did not finish")
    if not groups["clock"]:
        raise InputError(f"{path}: no clock network cells")
    return groups


def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: cannot parse: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    values = {}
    for key in FIGURES + ["registers"]:
        if key not in figures:
            raise InputError(f"{path}: no figures.{key}")
        if isinstance(figures[key], bool) or not isinstance(figures[key], (int, float)) \
                or not math.isfinite(figures[key]):
            raise InputError(f"{path}: figures.{key} '{figures[key]}' is not a number")
        values[key] = float(figures[key])
    return values


def unit_of(name):
    """Unit key: the first component of the name when it is u_* or g_*, indices of a generate loop dropped."""
    first = HIER.split(name, 1)[0]
    if first == name:
        return None, None
    match = UNIT.match(first)
    if not match:
        return None, None
    index = int(match.group(2)[1:-1]) if match.group(2) else None
    return match.group(1), index


class Level:
    def __init__(self, folder, level):
        self.level = level
        base = os.path.join(folder, level)
        self.cells = read_instances(os.path.join(base, "power", "instances.tsv"))
        self.groups = read_groups(os.path.join(base, "power", "clocks.log"), self.cells)
        self.report = read_report(os.path.join(base, "report.json"))
        self.own = "top" if level == TOP else "channel"
        self.classify()

    def classify(self):
        self.kind = {}
        self.kind_mw = {kind: 0.0 for kind in KINDS}
        self.kind_count = {kind: 0 for kind in KINDS}
        self.channels = []
        self.unit_flops = {}
        self.unit_reg_mw = {}
        self.unit_all_mw = {}
        self.unit_cells = {}
        self.unit_indices = {}
        self.clock_cells = {}
        self.outside_rule = []
        self.name_rule_mw = 0.0
        for name, (cell, mw) in self.cells.items():
            if cell == CHANNEL:
                if self.level != TOP:
                    raise InputError(f"{self.level}: holds a {CHANNEL} cell {name}")
                if mw != 0.0:
                    raise InputError(f"{self.level}: channel {name} has {mw} mW in the top's table, expected zero")
                self.channels.append(name)
                continue
            if MACRO.match(cell):
                kind = "macros"
            elif name in self.groups["clock"]:
                kind = "clock network"
            elif REGISTER.match(cell):
                kind = "registers"
            else:
                kind = "combinational"
            self.kind[name] = kind
            self.kind_mw[kind] += mw
            self.kind_count[kind] += 1
            if clock_by_name(name, cell) and kind != "macros":
                self.name_rule_mw += mw
            if kind == "clock network":
                count, total = self.clock_cells.get(cell, (0, 0.0))
                self.clock_cells[cell] = (count + 1, total + mw)
                if not clock_by_name(name, cell):
                    self.outside_rule.append((name, cell, mw))
            row = self.unit_row(name, cell, kind)
            self.unit_all_mw[row] = self.unit_all_mw.get(row, 0.0) + mw
            self.unit_cells[row] = self.unit_cells.get(row, 0) + 1
            if kind == "registers":
                self.unit_flops[row] = self.unit_flops.get(row, 0) + 1
                self.unit_reg_mw[row] = self.unit_reg_mw.get(row, 0.0) + mw
        if self.level == TOP and sorted(self.channels) != CHANNELS:
            raise InputError(f"{TOP}: the channel cells are {sorted(self.channels) or 'none'}, expected {CHANNELS}")
        self.own_mw = sum(self.kind_mw.values())
        self.flops = self.kind_count["registers"]

    def unit_row(self, name, cell, kind):
        unit, index = unit_of(name)
        if unit is not None:
            if index is not None:
                self.unit_indices.setdefault(unit, set()).add(index)
                return unit + "[]"
            return unit
        if kind == "clock network":
            return "clock tree"
        if kind == "registers":
            return f"{self.own} registers"
        if kind == "macros":
            return "macros"
        if PHYSICAL.match(cell):
            return "fill and antenna cells"
        if UNNAMED.match(name):
            return "unattributed logic"
        return "buffers and ties by the flow"

    def label(self, row):
        if row.endswith("[]"):
            indices = sorted(self.unit_indices[row[:-2]])
            if indices == list(range(indices[0], indices[-1] + 1)) and len(indices) > 1:
                return f"{row[:-2]}[{indices[0]}..{indices[-1]}]"
            return f"{row[:-2]}[{','.join(str(index) for index in indices)}]"
        return row


def check(levels):
    """Totals and split against report.json."""
    channel, top = levels[CHANNEL], levels[TOP]
    problems = []
    expected = channel.report["power_mw"]
    if abs(channel.own_mw - expected) > TOTAL_LIMIT * abs(expected):
        problems.append(f"{CHANNEL}: the cells sum to {channel.own_mw:.4f} mW, which disagrees with report.json "
                        f"power_mw {expected:.4f} mW by {100 * (channel.own_mw - expected) / expected:+.3f} % "
                        f"(limit {100 * TOTAL_LIMIT:.1f} %)")
    block = top.own_mw + len(CHANNELS) * expected
    if abs(block - top.report["power_mw"]) > TOTAL_LIMIT * abs(top.report["power_mw"]):
        problems.append(f"{TOP}: the top's cells and four channels sum to {block:.4f} mW, which disagrees with "
                        f"report.json power_mw {top.report['power_mw']:.4f} mW by "
                        f"{100 * (block - top.report['power_mw']) / top.report['power_mw']:+.3f} % "
                        f"(limit {100 * TOTAL_LIMIT:.1f} %)")
    for level in (channel, top):
        for kind in KINDS:
            mine = level.kind_mw[kind] + (len(CHANNELS) * expected if level is top and kind == "macros" else 0.0)
            theirs = level.report[REPORT_KIND[kind]]
            if abs(mine - theirs) > SPLIT_LIMIT_MW:
                problems.append(f"{level.level}: {kind} {mine:.4f} mW disagrees with report.json "
                                f"{REPORT_KIND[kind]} {theirs:.4f} mW by {mine - theirs:+.4f} mW "
                                f"(limit {SPLIT_LIMIT_MW} mW)")
        if level.flops != int(level.report["registers"]):
            problems.append(f"{level.level}: {level.flops} flops and latches disagree with report.json "
                            f"registers {int(level.report['registers'])}")
    if problems:
        raise InputError("\n".join(problems))


def load(folder):
    if not os.path.isdir(folder):
        raise InputError(f"missing folder {folder}")
    levels = {level: Level(folder, level) for level in LEVELS}
    check(levels)
    return levels


# reStructuredText

def table(headers, rows, align=None):
    """Simple table; numbers right-aligned."""
    align = align or ["l"] + ["r"] * (len(headers) - 1)
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in text)) if text else len(headers[column])
              for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if side == "l" else cell.rjust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()
    out = [rule, line(headers), rule]
    out += [line(row) for row in text]
    out.append(rule)
    return "\n".join(out) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def mw(value):
    return f"{value:.3f}"


def signed(value):
    text = f"{value:+.3f}"
    return "0.000" if text in ("+0.000", "-0.000") else text


def percent(before, after):
    if before == 0.0:
        return "n/a" if after != 0.0 else "0.0 %"
    return f"{100 * (after - before) / before:+.1f} %"


def clock_summary(level):
    buffers = sum(count for cell, (count, _) in level.clock_cells.items() if cell.startswith("sg13g2_buf_"))
    inverters = sum(count for cell, (count, _) in level.clock_cells.items() if cell.startswith("sg13g2_inv_"))
    gates = sum(count for cell, (count, _) in level.clock_cells.items() if CLOCK_GATE.match(cell))
    return buffers, inverters, gates


def short(level):
    return "Channel" if level.level == CHANNEL else "Top"


def level_title(level):
    return "Channel (tullow_channel, one copy)" if level.level == CHANNEL else "Top's own cells (tullow_exc)"


def single(levels, label, name):
    channel, top = levels[CHANNEL], levels[TOP]
    out = [f".. Generated by flow/power_table.py from {name}, label {label}. Do not edit; "
           f"make power-tables writes it again.\n\n"]
    out.append(heading(f"Power by kind and unit, {label}", "="))
    out.append(f"\nSign-off power of both levels at the typical corner under the sign-off workload "
               f"(power/instances.tsv of each level), checked against each level's report.json. "
               f"The top places the four channels as cells of zero power; the block is the top's own cells "
               f"and four times the channel.\n\n")

    out.append(heading("Block", "-"))
    block = top.own_mw + len(CHANNELS) * channel.report["power_mw"]
    out.append("\n" + table(["part", "mW", "share"], [
        ["top's own cells", mw(top.own_mw), f"{100 * top.own_mw / block:.1f} %"],
        ["four channels (4 x %.3f mW)" % channel.report["power_mw"], mw(len(CHANNELS) * channel.report["power_mw"]),
         f"{100 * len(CHANNELS) * channel.report['power_mw'] / block:.1f} %"],
        ["block total", mw(block), "100.0 %"],
        ["report.json power_mw of the top", mw(top.report["power_mw"]), ""],
        ["difference", signed(block - top.report["power_mw"]), ""],
    ]) + "\n")
    out.append(f"The top's report.json gives the four channels as macro_power_mw "
               f"{top.report['macro_power_mw']:.3f} mW.\n\n")

    for level in (channel, top):
        out.append(heading(level_title(level), "-"))
        out.append("\n" + heading(f"{short(level)}: by kind", "~"))
        rows = []
        for kind in KINDS:
            if level is top and kind == "macros":
                continue
            theirs = level.report[REPORT_KIND[kind]]
            mine = level.kind_mw[kind]
            count = level.kind_count[kind]
            rows.append([kind, count, level.flops if kind == "registers" else "", mw(mine), mw(theirs),
                         signed(mine - theirs)])
        rows.append(["total", sum(level.kind_count.values()), level.flops, mw(level.own_mw),
                     mw(level.report["power_mw"] - (len(CHANNELS) * channel.report["power_mw"]
                                                     if level is top else 0.0)),
                     signed(level.own_mw - level.report["power_mw"]
                            + (len(CHANNELS) * channel.report["power_mw"] if level is top else 0.0))])
        out.append("\n" + table(["kind", "cells", "flops", "mW", "report.json mW", "difference mW"], rows) + "\n")
        if level is top:
            out.append("The top's report.json figures for its own cells: the macro figure is the four channels and "
                       "is left out; the total is power_mw less four channels.\n\n")
        out.append(f"Registers are the cells ``sg13g2_sdf*``, ``sg13g2_df*`` and the latches ``sg13g2_dl[lh]*`` "
                   f"(report.json: {int(level.report['registers'])} registers). Fill, tap and antenna cells "
                   f"are counted as combinational.\n\n")

        out.append(heading(f"{short(level)}: clock network", "~"))
        buffers, inverters, gates = clock_summary(level)
        out.append(f"\nThe clock network is every cell with an output pin that carries a clock, as the sign-off "
                   f"counts it (power/clocks.log): {level.kind_count['clock network']} cells, "
                   f"{buffers} buffers, {inverters} inverters and {gates} clock gate{'' if gates == 1 else 's'}, "
                   f"{level.kind_mw['clock network']:.3f} mW.\n\n")
        rows = [[cell, count, mw(total)] for cell, (count, total) in
                sorted(level.clock_cells.items(), key=lambda item: (-item[1][0], item[0]))]
        out.append(table(["cell", "count", "mW"], rows) + "\n")
        outside = sorted(level.outside_rule, key=lambda item: -item[2])
        if outside:
            out.append(f"By name alone (``clkbuf*``, ``clkload*``, ``*_root`` and the clock gates) the clock network would be "
                       f"{level.name_rule_mw:.3f} mW, {level.kind_mw['clock network'] - level.name_rule_mw:.3f} mW "
                       f"less than the sign-off's figure. These {len(outside)} cells carry a clock under other "
                       f"names:\n\n")
            out.append(table(["instance", "cell", "mW"], [[name, cell, f"{value:.4f}"]
                                                          for name, cell, value in outside]) + "\n")
        sequential = {name for name in level.groups["sequential"]
                      if not MACRO.match(level.cells[name][0]) and level.cells[name][0] != CHANNEL}
        registers = {name for name, kind in level.kind.items() if kind == "registers"}
        if sequential != registers:
            out.append(f"The sign-off's sequential cells outside the macros and these registers differ in "
                       f"{len(sequential ^ registers)} cells: "
                       f"{', '.join(sorted(sequential ^ registers)[:10])}.\n\n")

        out.append(heading(f"{short(level)}: registers by unit", "~"))
        rows = []
        order = sorted(level.unit_flops, key=lambda row: -level.unit_reg_mw[row])
        for row in order:
            rows.append([level.label(row), level.unit_flops[row], mw(level.unit_reg_mw[row]),
                         f"{100 * level.unit_reg_mw[row] / level.kind_mw['registers']:.1f} %"])
        rows.append(["total", level.flops, mw(level.kind_mw["registers"]), "100.0 %"])
        out.append("\n" + table(["unit", "flops", "mW", "share"], rows) + "\n")

        out.append(heading(f"{short(level)}: all cells by unit", "~"))
        rows = []
        order = sorted(level.unit_all_mw, key=lambda row: -level.unit_all_mw[row])
        for row in order:
            rows.append([level.label(row), level.unit_cells[row], level.unit_flops.get(row, 0),
                         mw(level.unit_all_mw[row]), f"{100 * level.unit_all_mw[row] / level.own_mw:.1f} %"])
        rows.append(["total", sum(level.unit_cells.values()), level.flops, mw(level.own_mw), "100.0 %"])
        out.append("\n" + table(["unit", "cells", "flops", "mW", "share"], rows) + "\n")
    out.append(unit_notes(levels))
    return "".join(out)


def unit_notes(levels):
    return ("A unit is the first part of the instance name when it is u_* or g_*, with the copies of a generate "
            "loop in one row. Cells outside the units: the clock tree, the level's own registers, unnamed "
            "cells (``_123_``) as unattributed logic, buffers and ties that the flow named (``place*``, ``fanout*``, "
            "``hold*``, ``input*``, ``output*``, ``eco_*``, ``wire*``, ...), and fill and antenna cells. At the top, the clock tree holds "
            "the clock network outside the units; the channel clock gate is the unit u_channel_clock_gate.\n")


def compare(before, after, before_label, after_label, before_name, after_name):
    out = [f".. Generated by flow/power_table.py from {before_name} ({before_label}) and {after_name} "
           f"({after_label}). Do not edit; make power-compare writes it again.\n\n"]
    out.append(heading(f"Power by kind and unit, {before_label} against {after_label}", "="))
    out.append("\nSign-off power at the typical corner under the sign-off workload. Change is after less before.\n\n")
    headers = ["", before_label, after_label, "change mW", "change"]

    def row(name, old, new):
        return [name, mw(old), mw(new), signed(new - old), percent(old, new)]

    out.append(heading("Block", "-"))
    rows = []
    blocks = []
    for levels in (before, after):
        channel, top = levels[CHANNEL], levels[TOP]
        blocks.append((top.own_mw, len(CHANNELS) * channel.report["power_mw"],
                       top.own_mw + len(CHANNELS) * channel.report["power_mw"]))
    for index, name in enumerate(["top's own cells", "four channels", "block total"]):
        rows.append(row(name, blocks[0][index], blocks[1][index]))
    out.append("\n" + table(["part"] + headers[1:], rows) + "\n")

    for level_name in LEVELS:
        old, new = before[level_name], after[level_name]
        out.append(heading(level_title(old), "-"))
        out.append("\n" + heading(f"{short(old)}: by kind", "~"))
        rows = [row(kind, old.kind_mw[kind], new.kind_mw[kind]) for kind in KINDS
                if not (level_name == TOP and kind == "macros")]
        rows.append(row("total", old.own_mw, new.own_mw))
        out.append("\n" + table(["kind"] + headers[1:], rows) + "\n")
        counts = [["flops and latches", old.flops, new.flops, f"{new.flops - old.flops:+d}"],
                  ["clock network cells", old.kind_count["clock network"], new.kind_count["clock network"],
                   f"{new.kind_count['clock network'] - old.kind_count['clock network']:+d}"]]
        out.append(table(["count", before_label, after_label, "change"], counts) + "\n")

        out.append(heading(f"{short(old)}: registers by unit", "~"))
        units = sorted(set(old.unit_flops) | set(new.unit_flops),
                       key=lambda unit: -max(old.unit_reg_mw.get(unit, 0.0), new.unit_reg_mw.get(unit, 0.0)))
        rows = []
        for unit in units:
            label = (old if unit in old.unit_flops else new).label(unit)
            rows.append([label, old.unit_flops.get(unit, 0), new.unit_flops.get(unit, 0)]
                        + row("", old.unit_reg_mw.get(unit, 0.0), new.unit_reg_mw.get(unit, 0.0))[1:])
        rows.append(["total", old.flops, new.flops] + row("", old.kind_mw["registers"], new.kind_mw["registers"])[1:])
        out.append("\n" + table(["unit", f"flops {before_label}", f"flops {after_label}"] + headers[1:], rows) + "\n")

        out.append(heading(f"{short(old)}: all cells by unit", "~"))
        units = sorted(set(old.unit_all_mw) | set(new.unit_all_mw),
                       key=lambda unit: -max(old.unit_all_mw.get(unit, 0.0), new.unit_all_mw.get(unit, 0.0)))
        rows = []
        for unit in units:
            label = (old if unit in old.unit_all_mw else new).label(unit)
            rows.append(row(label, old.unit_all_mw.get(unit, 0.0), new.unit_all_mw.get(unit, 0.0)))
        rows.append(row("total", old.own_mw, new.own_mw))
        out.append("\n" + table(["unit"] + headers[1:], rows) + "\n")
    out.append(unit_notes(before))
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", help="folder of a sign-off run, one folder for each level")
    parser.add_argument("--label", help="label of the run, for example its commit")
    parser.add_argument("--name", help="how the file names the folder (default: the folder as given)")
    parser.add_argument("--before", help="folder of the earlier run")
    parser.add_argument("--after", help="folder of the later run")
    parser.add_argument("--before-label", default="before")
    parser.add_argument("--after-label", default="after")
    parser.add_argument("--before-name", help="how the file names the earlier folder")
    parser.add_argument("--after-name", help="how the file names the later folder")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        if args.signoff:
            if args.before or args.after:
                parser.error("give either --signoff or --before and --after")
            if not args.label:
                parser.error("--signoff needs --label")
            text = single(load(args.signoff), args.label, args.name or args.signoff)
        elif args.before and args.after:
            text = compare(load(args.before), load(args.after), args.before_label, args.after_label,
                           args.before_name or args.before, args.after_name or args.after)
        else:
            parser.error("give --signoff DIR --label LABEL, or --before DIR --after DIR")
    except InputError as error:
        for line in str(error).splitlines():
            print(f"power_table: {line}", file=sys.stderr)
        return 1
    folder = os.path.dirname(args.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"power_table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
