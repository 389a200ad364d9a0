#!/usr/bin/env python3
"""Power of one sign-off run split into the SRAMs' Liberty power, the constant that sign-off adds for them, the
clock network, sequential and combinational cells, with the SRAM clock pulses a cycle of the workload."""

import argparse
import csv
import json
import re
import sys

FIGURES = ("power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw")
ACTIVITY = re.compile(r'^set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}$')


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read_figures(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_instances(path, macro):
    sram = {"total": 0.0, "leakage": 0.0, "count": 0}
    gates = {"total": 0.0, "count": 0}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "leakage_w", "total_w"):
            if field not in (rows.fieldnames or []):
                fail(f"{path} has no column {field}")
        for row in rows:
            try:
                total = float(row["total_w"]) * 1e3
                leakage = float(row["leakage_w"]) * 1e3
            except (TypeError, ValueError):
                fail(f"{path}: unreadable row {row}")
            if row["cell"] == macro:
                sram["total"] += total
                sram["leakage"] += leakage
                sram["count"] += 1
            elif row["cell"].startswith("ICG") and re.search(r"\.u_sram_(lo|hi)\.u_gate\.", row["instance"]):
                gates["total"] += total
                gates["count"] += 1
    if sram["count"] == 0:
        fail(f"{path} lists no {macro}")
    return sram, gates


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            # the table ends where the code that applies it begins
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            rates[match.group(1)] = float(match.group(2))
    if "clk" not in rates or rates["clk"] <= 0:
        fail(f"{path} gives no activity of clk")
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--instances", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off activity/activity.tcl")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--gated", action="store_true", help="the SRAMs are clocked through gates of their own")
    args = parser.parse_args()

    figures = read_figures(args.report)
    sram, gates = read_instances(args.instances, args.macro)
    rates = read_activity(args.activity)

    # clk toggles twice a cycle, and a gate's output twice a pulse
    cycles = rates["clk"] / 2
    gate_pins = sorted(name for name in rates if re.search(r"\.u_sram_(lo|hi)\.u_gate\.u_icg\.GCLK$", name))
    if args.gated and len(gate_pins) != sram["count"]:
        fail(f"{len(gate_pins)} SRAM gate outputs with activity for {sram['count']} SRAMs")
    if args.gated:
        pulses = {name: rates[name] / 2 / cycles for name in gate_pins}
    else:
        pulses = {}
    total_pulses = sum(pulses.values()) if args.gated else float(sram["count"])

    constant = figures["macro_power_mw"] - sram["total"]
    print(f"{'part':48s} {'mW':>9s}")
    rows = [
        ("total (sign-off power_mw)", figures["power_mw"]),
        ("constant that sign-off adds for the SRAMs", constant),
        ("SRAM pins, Liberty internal and switching", sram["total"] - sram["leakage"]),
        ("SRAM leakage", sram["leakage"]),
        ("clock network (sign-off clock_power_mw)", figures["clock_power_mw"]),
        ("  of which SRAM gates", gates["total"]),
        ("sequential (sign-off sequential_power_mw)", figures["sequential_power_mw"]),
        ("combinational (sign-off combinational_power_mw)", figures["combinational_power_mw"]),
        ("leakage of the whole block (sign-off)", figures["leakage_power_mw"]),
    ]
    for label, value in rows:
        print(f"{label:48s} {value:9.3f}")
    print(f"SRAMs {sram['count']}, SRAM gates {gates['count']}, clk cycles a second {cycles:.4g}")
    for name, value in sorted(pulses.items()):
        print(f"SRAM clock pulses a cycle, {name.rsplit('.u_gate', 1)[0]}: {value:.4f}")
    print(f"SRAM clock pulses a cycle, all SRAMs: {total_pulses:.4f}")


if __name__ == "__main__":
    main()
