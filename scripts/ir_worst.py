#!/usr/bin/env python3
"""ir_worst.py SIGNOFF_OUT [--supply 0.7] [--count 8] [--watch REGEX]"""
import argparse
import csv
import re
import sys
from pathlib import Path


def read_nodes(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row["Instance"], row["Terminal"], row["Layer"], float(row["X location"]),
                             float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"FAIL: {path}:{number}: unparsed line {row}")
    if not rows:
        sys.exit(f"FAIL: {path}: no nodes")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--watch", default=r"^(clkbuf_0_clk|.*_sram_clkbuf\d+)$")
    args = parser.parse_args()
    watch = re.compile(args.watch)

    for net in ("VDD", "VSS"):
        path = args.out / "ir" / f"{net}.voltage.csv"
        if not path.exists():
            sys.exit(f"FAIL: {path} is missing")
        rows = read_nodes(path)

        # drop below the supply on VDD, rise above ground on VSS
        if net == "VDD":
            drop = {id(row): args.supply - row[5] for row in rows}
        else:
            drop = {id(row): row[5] for row in rows}
        rows.sort(key=lambda row: -drop[id(row)])

        print(f"{net}: {len(rows)} nodes, worst {drop[id(rows[0])] * 1000:.2f} mV "
              f"({drop[id(rows[0])] / args.supply * 100:.2f}% of {args.supply} V)")
        for row in rows[:args.count]:
            print(f"  {drop[id(row)] * 1000:6.2f} mV  {row[0]}/{row[1]} {row[2]} ({row[3]:.2f}, {row[4]:.2f}) um")
        watched = [row for row in rows if watch.match(row[0])]
        if not watched:
            sys.exit(f"FAIL: {net}: no node of an instance matching {args.watch}")
        print(f"  clock buffers watched: {len(watched)}")
        for row in sorted(watched, key=lambda row: row[0]):
            rank = rows.index(row) + 1
            print(f"  {drop[id(row)] * 1000:6.2f} mV  {row[0]}/{row[1]} ({row[3]:.2f}, {row[4]:.2f}) um, "
                  f"rank {rank} of {len(rows)}")


if __name__ == "__main__":
    main()
