#!/usr/bin/env python3
"""Put the wiring of the listed nets from a routed DEF into another DEF, leaving every other line as it is."""
import argparse
import sys


def net_entries(lines):
    """Map each net of the NETS section to the span of its statement."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if not inside:
            if stripped.startswith("NETS "):
                inside = True
            continue
        if stripped.startswith("END NETS"):
            break
        if start is None and stripped.startswith("- "):
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, index + 1)
            start = None
    if not inside:
        sys.exit("def_splice: no NETS section")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [name for name in open(args.nets).read().split() if name]
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    replacements = {}
    unrouted = []
    for name in names:
        if name not in base_entries:
            sys.exit(f"def_splice: {name} is not a net of {args.base}")
        if name not in routed_entries:
            sys.exit(f"def_splice: {name} is not a net of {args.routed}")
        start, end = routed_entries[name]
        statement = routed[start:end]
        if not any("ROUTED" in line for line in statement):
            unrouted.append(name)
        replacements[base_entries[name][0]] = (base_entries[name][1], statement)

    out = []
    index = 0
    while index < len(base):
        if index in replacements:
            end, statement = replacements[index]
            out.extend(statement)
            index = end
        else:
            out.append(base[index])
            index += 1
    open(args.out, "w").write("\n".join(out))
    print(f"def_splice: {len(replacements)} nets spliced, {len(unrouted)} without wiring: {' '.join(unrouted)}")


if __name__ == "__main__":
    main()
