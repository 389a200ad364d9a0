#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells in a placed or routed DEF."""

import argparse
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_masters(path):
    masters = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif in_components and words[0] == "-" and len(words) > 2:
                masters.append(words[2])
    return masters


def count(masters):
    counts = dict.fromkeys(FLAVORS.values(), 0)
    for master in masters:
        match = CELL.search(master)
        if match is None or PHYSICAL.match(master):
            continue
        counts[FLAVORS[match.group(1)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--rvt-target", type=float, default=30.0, help="RVT share in percent that recovery aims at")
    parser.add_argument("--rvt-required", action="store_true", help="fail when RVT is under its target")
    args = parser.parse_args()

    masters = read_masters(args.def_file)
    counts = count(masters)
    total = sum(counts.values())
    if total == 0:
        print(f"vt mix: no standard cells found in {args.def_file}")
        return 1

    shares = {flavor: 100.0 * number / total for flavor, number in counts.items()}
    print(f"{'flavor':8} {'cells':>8} {'share':>8}")
    for flavor, number in counts.items():
        print(f"{flavor:8} {number:8d} {shares[flavor]:7.1f}%")
    print(f"{'total':8} {total:8d}")

    failed = False
    if shares["SLVT"] > args.slvt_max:
        print(f"FAIL: SLVT is {shares['SLVT']:.1f}% of the cells, over the limit of {args.slvt_max:.0f}%")
        failed = True
    if shares["RVT"] < args.rvt_target:
        verdict = "FAIL" if args.rvt_required else "note"
        print(f"{verdict}: RVT is {shares['RVT']:.1f}% of the cells, under the target of {args.rvt_target:.0f}%")
        failed = failed or args.rvt_required
    else:
        print(f"RVT is {shares['RVT']:.1f}% of the cells, meeting the target of {args.rvt_target:.0f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
