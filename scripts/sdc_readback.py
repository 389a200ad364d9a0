#!/usr/bin/env python3
"""Read a hand-off SDC view back in OpenSTA started clean, with the delivered netlist, and judge what it prints.

It fails on any error or warning while the view is read (an unmatched object is a warning), on any warning of the
timer's check of the constraints (unconstrained endpoints, unclocked registers, ports without a delay, several
clocks, loops), unless the only warnings are unconstrained endpoints and all of them are constrained once the
integrated clock gates' test enables alone are held at 0 (this timer passes no edge through a gate whose test
enable is held at 1, as shift mode holds it); on a clk period other than the one expected; on a view that sources a
file or names a variable of the flow or the sign-off helper; and on a run that does not reach its end."""

import argparse
import os
import re
import subprocess
import sys

FORBIDDEN = re.compile(r"^\s*source\b|/opt/|at_mean_arrival|mean_clock_arrival|\$clk_period|\$::")
MARKS = ["readback: reading", "readback: read", "readback: checked", "readback: released", "readback: released checked",
         "readback: done"]


def sections(lines):
    """lines after each mark up to the next, by the mark that opens them (the longest mark that a line starts with)"""
    found = {}
    current = None
    for line in lines:
        marks = [mark for mark in MARKS if line == mark or line.startswith(mark + " ")]
        if marks:
            current = max(marks, key=len)
            found.setdefault(current, [])
            continue
        if current is not None:
            found[current].append(line)
    return found


def parse_check(lines, tied, what, failures):
    """unconstrained endpoints counted and listed, and unclocked register pins, of one check of the constraints;
    any other warning, a count that differs from its list, or an unclocked pin that no tie cell drives fails"""
    count = 0
    expected = 0
    unconstrained = []
    unclocked = []
    listing = None
    for line in lines:
        if line.startswith("  "):
            if listing is None:
                failures.append(f"{what}, unparsed: {line}")
            else:
                listing.append(line.strip())
            continue
        match = re.match(r"Warning: There (?:are|is) (\d+) (unconstrained endpoints?|unclocked register/latch pins?)\.$",
                         line)
        if match and match.group(2).startswith("unconstrained"):
            count = int(match.group(1))
            listing = unconstrained
        elif match:
            expected = int(match.group(1))
            listing = unclocked
        else:
            listing = []
            failures.append(f"{what}: {line}")
    if len(unconstrained) != count:
        failures.append(f"{what}: {count} unconstrained endpoints counted, {len(unconstrained)} listed")
    if len(unclocked) != expected:
        failures.append(f"{what}: {expected} unclocked register pins counted, {len(unclocked)} listed")
    untied = [pin for pin in unclocked if pin not in tied]
    if untied:
        failures.append(f"{what}: {len(untied)} unclocked register pins not on a tie cell's net: {', '.join(untied[:5])}")
    return count, unconstrained, unclocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--period", type=float, help="expected clk period in ps")
    parser.add_argument("--corner", help="the corner of the Liberty read, for the verdict line")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    failures = []
    with open(args.view) as handle:
        for number, line in enumerate(handle, 1):
            if FORBIDDEN.search(line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""):
                failures.append(f"{args.view} line {number} names a file or a variable of the flow: {line.strip()[:80]}")

    env = dict(os.environ, READBACK_LIBS=" ".join(args.lib), READBACK_NETLIST=args.netlist,
               READBACK_SDC=args.view, READBACK_TOP=args.top)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_readback.tcl")
    try:
        run = subprocess.run(["sta", "-no_splash", "-exit", script], env=env, capture_output=True, text=True,
                             timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: the timer did not run to its end: {error}")
        return 1
    text = run.stdout + run.stderr
    with open(args.log, "w") as handle:
        handle.write(text)
    lines = text.splitlines()
    if run.returncode != 0:
        failures.append(f"the timer exited with {run.returncode}")
    missing = [mark for mark in MARKS if not any(line == mark or line.startswith(mark + " ") for line in lines)]
    if missing:
        failures.append(f"the timer stopped before '{missing[0]}'")
    parts = sections(lines)

    reading = [line for line in parts.get("readback: reading", []) if line.strip()]
    for line in reading:
        failures.append(f"while reading the view: {line}")

    checked = [line for line in parts.get("readback: read", []) if line.strip()]
    tied = set()
    for line in parts.get("readback: checked", []) + parts.get("readback: released checked", []):
        if line.startswith("readback: tied "):
            tied.add(line.split()[2])
        elif not line.startswith("readback: clock ") and line.strip():
            failures.append(f"unexpected: {line}")
    # the first check on the view as written, the second with the gates' test enables at 0 against the 1 that the
    # view gives them in shift mode (Warning 1521 says so for each)
    count, unconstrained, unclocked = parse_check(checked, tied, "check of the constraints", failures)
    released = [line for line in parts.get("readback: released", []) if line.strip()
                and not line.startswith("Warning 1521:")]
    left, _, _ = parse_check(released, tied, "check with the clock gates' test enables at 0", failures)
    if left:
        failures.append(f"{left} unconstrained endpoints with the clock gates' test enables at 0")

    periods = {}
    for line in lines:
        match = re.match(r"readback: clock (\S+) period ([-0-9.eE+]+)$", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    if "clk" not in periods:
        failures.append("no clock clk in the view")
    elif args.period is not None and abs(periods["clk"] - args.period) > 0.01:
        failures.append(f"clk period {periods['clk']:.3f} ps, expected {args.period:g} ps")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    clocks = ", ".join(f"{name} {period:.1f} ps" for name, period in sorted(periods.items()))
    note = (f"; {count} endpoints untimed by this timer behind clock gates whose test enable is held at 1, "
            "none once only the gates' test enables are at 0") if count else "; no unconstrained endpoint"
    if unclocked:
        note += f"; {len(unclocked)} register clock pins unclocked, each on a net that a tie cell drives"
    corner = f" at {args.corner}" if args.corner else ""
    print(f"PASS sdc-readback: {args.view} on {args.netlist}{corner}: read without a message, clocks {clocks}{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
