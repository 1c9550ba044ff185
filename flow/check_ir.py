"""Static IR drop of both levels against their shares of the whole path."""

import argparse
import json
import re
import sys
import tomllib

# "0.12183 % (at most 0.6), 1.46 mV at clkbuf_leaf_239_clk_regs (1355, 189.302)"
DROP = re.compile(r"^(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) % \(at most [\d.]+\), (\d+(?:\.\d+)?) mV")


def share(limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise ValueError(f"{limits_path} sets no [limits] ir_drop_pct")
    return float(value)


def drops(report_path, level):
    """Drop in percent of the supply for each rail, from one level's report."""
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        raise ValueError(f"{report_path} is the report of {report.get('top')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{report_path} has no ir check (was it run?)")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{report_path}: the ir check ended {check.get('status')}")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{report_path}: can't read {name}: {item.get('text')!r}")
        found[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "REPORT", "LIMITS", "RAILS"),
                        help="a level, its report.json, its limits file and its rails (comma-separated)")
    parser.add_argument("--path-pct", type=float, required=True,
                        help="bar on the sum of the levels' drops on one rail")
    args = parser.parse_args()

    failures = 0

    def judge(rule, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
        failures += not ok

    totals = {}
    missing = {}
    for name, report, limits, rails in args.level:
        for rail in rails.split(","):
            totals.setdefault(rail, [])
            missing.setdefault(rail, []).append(name)
        try:
            bar = share(limits)
            found = drops(report, name)
        except (OSError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            judge("report", False, f"{name}: {error}")
            continue
        for rail in rails.split(","):
            if rail not in found:
                judge("rail", False, f"{name} {rail}: no drop figure in {report}")
                continue
            percent, millivolts = found[rail]
            judge("share", percent <= bar, f"{name} {rail}: {percent:.3f}% ({millivolts:.2f} mV), share {bar}%")
            totals[rail].append((name, percent))
            missing[rail].remove(name)
        for rail in sorted(set(found) - set(rails.split(","))):
            judge("rail", False, f"{name} {rail}: a rail the plan does not name")

    # Each rail's drops add up along the path from the top's taps to the cells
    for rail, parts in sorted(totals.items()):
        if missing[rail]:
            judge("path", False, f"{rail}: no figure from {', '.join(missing[rail])}")
            continue
        total = sum(percent for name, percent in parts)
        terms = " + ".join(f"{percent:.3f}% {name}" for name, percent in parts)
        judge("path", total <= args.path_pct, f"{rail}: {terms} = {total:.3f}%, bar {args.path_pct}%")

    print(f"check_ir: {failures} failures")
    if failures:
        sys.exit(1)
    print("CHECK IR PASS")


if __name__ == "__main__":
    main()
