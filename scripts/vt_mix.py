#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells in a placed or routed DEF."""

import argparse
import os
import re
import sys

from spare_check import CheckError, Spares, read_def, read_lefs

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(masters):
    counts = dict.fromkeys(FLAVORS.values(), 0)
    for master in masters:
        match = CELL.search(master)
        if match is None or PHYSICAL.match(master):
            continue
        counts[FLAVORS[match.group(1)]] += 1
    return counts


def print_table(counts):
    total = sum(counts.values())
    shares = {flavor: 100.0 * number / total for flavor, number in counts.items()}
    print(f"{'flavor':8} {'cells':>8} {'share':>8}")
    for flavor, number in counts.items():
        print(f"{flavor:8} {number:8d} {shares[flavor]:7.1f}%")
    print(f"{'total':8} {total:8d}")
    return shares


def kit_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        return []
    return [f"{home}/platforms/asap7/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in FLAVORS]


def judge(shares, args):
    failed = False
    if shares["SLVT"] > args.slvt_max:
        print(f"FAIL: SLVT is {shares['SLVT']:.1f}% of the cells, over the limit of {args.slvt_max:.0f}%")
        failed = True
    if shares["RVT"] < args.rvt_target:
        print(f"FAIL: RVT is {shares['RVT']:.1f}% of the cells, under the target of {args.rvt_target:.0f}%")
        failed = True
    else:
        print(f"RVT is {shares['RVT']:.1f}% of the cells, meeting the target of {args.rvt_target:.0f}%")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--rvt-target", type=float, default=30.0, help="least RVT share in percent")
    parser.add_argument("--lef", action="append", help="LEF of the cells' pins, by default the kit's of $FLOW_HOME")
    args = parser.parse_args()

    try:
        lefs = args.lef or kit_lefs()
        if not lefs:
            raise CheckError("no LEF given and no FLOW_HOME set")
        macros = read_lefs(lefs)
        layout = read_def(args.def_file)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"vt mix: FAIL, {error}")
        return 1
    counts = count(master for master, _ in layout.components.values())
    if sum(counts.values()) == 0:
        print(f"vt mix: no standard cells found in {args.def_file}")
        return 1

    failed = judge(print_table(counts), args)

    # the same without the spares, which are RVT until a fix uses them, judged alike
    spares = Spares(layout, macros).cells
    print(f"{len(spares)} spare cells, known by their connections")
    print("without spares")
    base = count(master for name, (master, _) in layout.components.items() if name not in spares)
    failed = judge(print_table(base), args) or failed
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
