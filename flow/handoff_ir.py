"""Static IR drop of each rail for the hand-off, by level and along the whole path."""

import argparse
import csv
import json
import re
import struct
import sys
import zlib

# "0.12183 % (at most 0.6), 1.46 mV at clkbuf_leaf_239_clk_regs (1355, 189.302)"
DROP = re.compile(r"^(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) % \(at most [\d.]+\), (\d+(?:\.\d+)?) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")


def level_drops(report_path, level):
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        raise ValueError(f"{report_path} is the report of {report.get('top')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{report_path} has no ir check")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if name.startswith("drop/"):
            match = DROP.match(item.get("text", ""))
            if not match:
                raise ValueError(f"{report_path}: can't read {name}: {item.get('text')!r}")
            percent, millivolts, place, x, y = match.groups()
            found[name[len("drop/"):]] = (float(percent), float(millivolts), place, float(x), float(y))
    return check.get("status"), found


def drop_map(voltage_path, supply, ground, width):
    """Pixels of the worst drop in each cell of a grid over the points."""
    points = []
    with open(voltage_path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise ValueError(f"{voltage_path} holds no points")
    xs = [x for x, _, _ in points]
    ys = [y for _, y, _ in points]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    span = max(right - left, top - bottom, 1e-6)
    height = max(1, int(width * (top - bottom) / span) + 1)
    columns = max(1, int(width * (right - left) / span) + 1)
    grid = [[None] * columns for _ in range(height)]
    for x, y, drop in points:
        column = min(columns - 1, int((x - left) / span * width))
        row = min(height - 1, int((top - y) / span * width))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    worst = max(drop for _, _, drop in points) or 1e-12
    return grid, worst


def colour(value, worst):
    if value is None:
        return (255, 255, 255)
    level = max(0.0, min(1.0, value / worst))
    # dark blue through green and yellow to red
    stops = [(0.0, (20, 30, 120)), (0.4, (30, 160, 90)), (0.7, (240, 220, 40)), (1.0, (200, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if level <= high:
            part = (level - low) / (high - low)
            return tuple(int(a + part * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, grid, worst, scale=2):
    rows = []
    for line in grid:
        pixels = b"".join(bytes(colour(value, worst)) * scale for value in line)
        rows.extend([b"\x00" + pixels] * scale)
    height = len(grid) * scale
    width = len(grid[0]) * scale

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "REPORT", "IR_FOLDER", "RAILS"),
                        help="a level, its sign-off report.json, its ir folder and its rails (comma-separated)")
    parser.add_argument("--supply", type=float, default=1.2, help="nominal supply in volts")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="limit on the whole path at the raised load")
    parser.add_argument("--load", type=float, default=1.25, help="load over the full-load workload for the limit")
    parser.add_argument("--ground", default="VSS", help="ground rails, comma-separated")
    parser.add_argument("--width", type=int, default=160, help="drop map width in pixels before scaling")
    parser.add_argument("--out", required=True, help="folder for the reports and maps")
    args = parser.parse_args()

    grounds = set(args.ground.split(","))
    rails = {}
    statuses = {}
    try:
        for name, report, folder, level_rails in args.level:
            statuses[name], found = level_drops(report, name)
            for rail in level_rails.split(","):
                if rail not in found:
                    raise ValueError(f"{report} has no drop figure for {rail}")
                grid, worst = drop_map(f"{folder}/{rail}.voltage.csv", args.supply, rail in grounds, args.width)
                picture = f"{args.out}/ir_{rail}_{name}.png"
                write_png(picture, grid, worst)
                rails.setdefault(rail, []).append((name, found[rail], picture))
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"handoff_ir: {error}")
        sys.exit(1)

    limit_mv = args.limit_pct / 100 * args.supply * 1000
    for rail, parts in sorted(rails.items()):
        total_pct = sum(found[0] for _, found, _ in parts)
        total_mv = sum(found[1] for _, found, _ in parts)
        lines = [f"Static IR drop on {rail}, written by flow/handoff_ir.py from the sign-off runs' ir results",
                 "",
                 f"{'level':16} {'drop %':>8} {'mV':>8} {'at 1.25x mV':>12}  worst place (um)  ir check  map"]
        for name, (percent, millivolts, place, x, y), picture in parts:
            lines.append(f"{name:16} {percent:8.3f} {millivolts:8.2f} {millivolts * args.load:12.2f}  "
                         f"{place} ({x}, {y})  {statuses[name]}  {picture.split('/')[-1]}")
        raised = total_mv * args.load
        verdict = "within" if raised <= limit_mv else "over"
        lines += [f"{'whole path':16} {total_pct:8.3f} {total_mv:8.2f} {raised:12.2f}",
                  "",
                  f"At {args.load} times the full-load workload the whole path drops {raised:.2f} mV "
                  f"({total_pct * args.load:.3f}%), {verdict} the {args.limit_pct}% limit of {limit_mv:.1f} mV. "
                  "Static drop scales with the load current, so the raised figure is the full-load one times "
                  f"{args.load}. The shares of each level are judged by make check-ir."]
        with open(f"{args.out}/ir_{rail}.txt", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
