#!/usr/bin/env python3
"""Slack of the metal change's new paths in sign-off's tables: for every spare flip-flop that the change used, the
worst setup and hold slack at its D pin in func mode and at its SI pin in shift mode, at each corner, and the worst of
the whole design."""
import csv
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: metal_paths.py SIGNOFF_OUT USED")
    out, used_file = Path(sys.argv[1]), sys.argv[2]
    flops = [(row["instance"], row["role"]) for row in csv.DictReader(open(used_file), delimiter="\t")
             if row["master"].startswith("SDF")]
    tables = sorted(out.glob("timing/*/*/sta.tsv"))
    if not tables:
        sys.exit(f"metal_paths: no timing tables under {out}")
    print("mode\tcorner\tcheck\tdesign_worst_ps\t" + "\t".join(role for _, role in flops))
    print("\t".join(["", "", "", "spare"] + [name for name, _ in flops]))
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        worst = {"setup": None, "hold": None}
        pins = {check: {} for check in worst}
        for fields in csv.reader(open(table), delimiter="\t"):
            if fields[0] != "slack" or len(fields) < 6:
                continue
            check, slack, endpoint = fields[2], float(fields[4]) * 1000, fields[5]
            if check not in worst:
                continue
            if worst[check] is None or slack < worst[check]:
                worst[check] = slack
            pins[check][endpoint] = min(slack, pins[check].get(endpoint, slack))
        for check in ("setup", "hold"):
            if worst[check] is None:
                continue
            pin = "SI" if mode == "shift" else "D"
            cells = [pins[check].get(f"{name}/{pin}") for name, _ in flops]
            row = [mode, corner, check, f"{worst[check]:.1f}"]
            row += ["-" if value is None else f"{value:.1f}" for value in cells]
            print("\t".join(row))


if __name__ == "__main__":
    main()
