#!/usr/bin/env python3
"""Check that every spare flip-flop used by a metal change is on a scan chain of its own clock domain."""

import argparse
import re
import sys

FLOP = re.compile(r"^SDF")


class UsedError(Exception):
    pass


def parse_domains(entries):
    domains = {}
    for entry in entries:
        name, _, chains = entry.partition(":")
        if not name or not chains:
            raise UsedError(f"cannot read the domain entry '{entry}' (domain:first-last,...)")
        for part in chains.split(","):
            first, _, last = part.partition("-")
            if not first.isdigit() or (last and not last.isdigit()):
                raise UsedError(f"cannot read the chains '{part}' of domain {name}")
            for chain in range(int(first), int(last or first) + 1):
                if chain in domains:
                    raise UsedError(f"chain {chain} is given to both {domains[chain]} and {name}")
                domains[chain] = name
    return domains


def read_order(path):
    chains = {}
    place = {}
    with open(path) as handle:
        if handle.readline().split("\t")[:3] != ["chain", "position", "flop"]:
            raise UsedError(f"{path}: the header does not start with chain, position, flop")
        for line in handle:
            chain, position, flop = line.rstrip("\n").split("\t")[:3]
            chains[int(chain)] = chains.get(int(chain), 0) + 1
            place[flop] = (int(chain), int(position))
    return chains, place


def read_used(path):
    used = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("instance", "master", "role", "domain"):
            if column not in header:
                raise UsedError(f"{path}: no column {column}")
        for line in handle:
            if line.strip():
                fields = dict(zip(header, line.rstrip("\n").split("\t")))
                used.append(fields)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("order", help="the tracer's chains in shift order (chain, position, flop, ...)")
    parser.add_argument("used", help="the metal change's used spares (instance, master, ..., role, kind, domain)")
    parser.add_argument("--domain", action="append", required=True, help="clock domain and its chains, e.g. clk:0-14")
    args = parser.parse_args()

    try:
        domains = parse_domains(args.domain)
        lengths, place = read_order(args.order)
        used = read_used(args.used)
    except (UsedError, OSError, ValueError) as error:
        print(f"scan_used: FAIL, {error}")
        return 1

    failures = []
    if sorted(lengths) != sorted(domains):
        failures.append(f"the tracer found chains {sorted(lengths)}, the domains give {sorted(domains)}")
    flops = [row for row in used if FLOP.match(row["master"])]
    if not flops:
        failures.append(f"no used spare flip-flop in {args.used}")

    # used flops by chain
    found = {}
    for row in flops:
        name = row["instance"]
        if name not in place:
            failures.append(f"{name} ({row['role']}, {row['domain']}) is on no chain")
            continue
        chain, position = place[name]
        if domains.get(chain) != row["domain"]:
            failures.append(f"{name} ({row['role']}) is on chain {chain} of {domains.get(chain, 'no domain')}, "
                            f"not on a chain of {row['domain']}")
        found.setdefault(chain, []).append(f"{name} at {position} ({row['role']})")

    for chain in sorted(lengths):
        note = f", used {', '.join(found[chain])}" if chain in found else ""
        print(f"chain {chain:2d} ({domains.get(chain, '?')}): {lengths[chain]} flops{note}")

    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        print(f"scan_used: FAIL, {len(failures)} failures")
        return 1
    print(f"scan_used: PASS, {len(flops)} used spare flip-flops on chains of their own domains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
