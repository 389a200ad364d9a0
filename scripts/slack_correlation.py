#!/usr/bin/env python3
"""Set the recovery stage's endpoint slack against sign-off's on the same layout.

The stage's table comes from 'make recover-correlate' (setup at SS, hold at FF, in ps); sign-off's from its timing
tables of func mode at SS and FF. A positive difference means the stage reads more slack than sign-off, which the
recovery's margin has to cover.
"""
import argparse
import math
import sys


def read_stage(path):
    table = {"setup": {}, "hold": {}}
    with open(path) as stage:
        for number, line in enumerate(stage, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in table:
                sys.exit(f"FAIL: {path}:{number}: unparsed line: {line.strip()}")
            table[fields[0]][fields[1].replace("\\", "")] = float(fields[2])
    return table


def read_signoff(path, check):
    delay = "max" if check == "setup" else "min"
    slacks = {}
    with open(path) as signoff:
        for line in signoff:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[1] != delay or fields[2] not in (check, f"output {check}"):
                continue
            endpoint = fields[5].replace("\\", "")
            value = float(fields[4]) * 1000.0
            slacks[endpoint] = min(value, slacks.get(endpoint, math.inf))
    if not slacks:
        sys.exit(f"FAIL: {path}: no {check} slack rows")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("signoff_setup", help="sign-off's func SS sta.tsv")
    parser.add_argument("signoff_hold", help="sign-off's func FF sta.tsv")
    parser.add_argument("--near", type=float, default=50.0, help="ps of stage slack under which endpoints are also shown apart")
    args = parser.parse_args()

    stage = read_stage(args.stage)
    print(f"{'check':6} {'range':>12} {'endpoints':>9} {'stage worst':>11} {'sign-off':>9} {'kinder max':>10} {'kinder at':>9}  endpoint")
    for check, path in (("setup", args.signoff_setup), ("hold", args.signoff_hold)):
        signoff = read_signoff(path, check)
        ours = stage[check]
        if not ours:
            sys.exit(f"FAIL: no {check} endpoints in {args.stage}")
        missing = [name for name in ours if name not in signoff]
        if missing:
            sys.exit(f"FAIL: {len(missing)} {check} endpoints of the stage have no sign-off slack, {missing[0]} among them")
        for label, limit in (("all", math.inf), (f"< {args.near:g} ps", args.near)):
            names = [name for name in ours if ours[name] < limit]
            if not names:
                print(f"{check:6} {label:>12} {0:9d}")
                continue
            kinder = max(names, key=lambda name: ours[name] - signoff[name])
            worst = min(names, key=lambda name: ours[name])
            print(f"{check:6} {label:>12} {len(names):9d} {ours[worst]:11.1f} {min(signoff[name] for name in names):9.1f} "
                  f"{ours[kinder] - signoff[kinder]:10.1f} {ours[kinder]:9.1f}  {kinder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
