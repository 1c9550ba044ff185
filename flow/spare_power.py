#!/usr/bin/env python3
"""Power of the spare cells from sign-off's per-instance power table (power/instances.tsv of a
run): every instance named spare_cNN_* or clkbuf_spare_cNN_* (the spare cells of cluster NN and the
clock buffers of the spare flops), against the level's own cells. Fails on a missing file, a header or row that it cannot
read, or a table with no spare cell."""

import argparse
import re
import sys

SPARE = re.compile(r"(clkbuf_)?spare_c\d+_")

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read(path):
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"spare_power: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"{path}:1: header is not {' '.join(COLUMNS)}")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            rows.append((fields[0], fields[1], values))
    if not rows:
        sys.exit(f"{path}: no instance")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()
    rows = read(args.table)
    spares = [row for row in rows if SPARE.match(row[0])]
    if not spares:
        sys.exit(f"{args.table}: no instance named spare_cNN_*")
    total = sum(row[2][3] for row in rows)
    share = [sum(row[2][index] for row in spares) for index in range(4)]
    flops = sum(1 for row in spares if row[1].startswith("sg13g2_sdf"))
    print(f"spare power {args.level}: {share[3] * 1e3:.4f} mW of the level's own cells' {total * 1e3:.3f} mW "
          f"({100 * share[3] / total:.3f}%), {len(spares)} instances, {flops} flops; "
          f"internal {share[0] * 1e3:.4f}, switching {share[1] * 1e3:.4f}, leakage {share[2] * 1e6:.3f} uW")


if __name__ == "__main__":
    main()
