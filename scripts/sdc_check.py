#!/usr/bin/env python3
"""Check that a step read exactly the constraint files of its mode, in their order.

The mode's list is given once as the settings hold it (--mode) and once as make's stamps use it (--stamped); each
--read file lists, one a line, the files that a step read; each --stamp file is a stage stamp, whose lines after the
first are checksums and paths, and must name every file of the mode and no other constraint file."""

import argparse
import sys


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def stamp_sdc(path):
    with open(path) as handle:
        lines = handle.read().splitlines()[1:]
    files = []
    for line in lines:
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}: unparsed stamp line '{line}'")
        if fields[1].endswith(".sdc"):
            files.append(fields[1])
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, help="the mode's files as the settings hold them, space-separated")
    parser.add_argument("--stamped", required=True, help="the mode's files as make's stamps use them")
    parser.add_argument("--read", action="append", default=[], help="a list of the files that a step read")
    parser.add_argument("--stamp", action="append", default=[], help="a stage stamp")
    args = parser.parse_args()

    mode = args.mode.split()
    failures = []
    if not mode:
        failures.append("the mode's list is empty")
    if args.stamped.split() != mode:
        failures.append(f"make's list {args.stamped.split()} differs from the settings' {mode}")
    if not args.read and not args.stamp:
        failures.append("nothing to compare")
    for path in args.read:
        try:
            found = read_list(path)
        except OSError as error:
            failures.append(f"{path}: {error.strerror}")
            continue
        if found != mode:
            failures.append(f"{path}: read {found}, the mode has {mode}")
        else:
            print(f"{path}: {len(found)} files, the mode's")
    for path in args.stamp:
        try:
            found = stamp_sdc(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        if found != mode:
            failures.append(f"{path}: stamps {found}, the mode has {mode}")
        else:
            print(f"{path}: stamps the mode's {len(found)} files")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS sdc-check: {' '.join(mode)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
