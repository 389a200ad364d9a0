#!/usr/bin/env python3
"""Spare map of the metal database: release 1.3's map with the use of each spare, and what remains per region."""
import csv
import sys
from collections import Counter, defaultdict


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: metal_spare_map.py SPARE_MAP USED")
    spare_rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    used = {row["instance"]: row for row in csv.DictReader(open(sys.argv[2]), delimiter="\t")}
    names = {row["instance"] for row in spare_rows}
    missing = sorted(set(used) - names)
    if missing:
        sys.exit(f"metal_spare_map: used spares missing from the spare map: {' '.join(missing)}")

    writer = csv.writer(sys.stdout, delimiter="\t", lineterminator="\n")
    writer.writerow(["instance", "master", "region", "cluster", "x_um", "y_um", "orient", "use", "tie_nets"])
    left = defaultdict(Counter)
    used_clusters = set()
    clusters = defaultdict(set)
    for row in spare_rows:
        use = used[row["instance"]]["role"] if row["instance"] in used else "spare"
        ties = "" if row["instance"] in used else row["tie_nets"]
        writer.writerow([row["instance"], row["master"], row["region"], row["cluster"], row["x_um"], row["y_um"],
                         row["orient"], use, ties])
        clusters[row["region"]].add(row["cluster"])
        if row["instance"] in used:
            used_clusters.add(row["cluster"])
        elif not row["master"].startswith("TIE"):
            left[row["region"]][row["master"]] += 1

    print("# region\tclusters\tcomplete\tspare cells left by master")
    for region in sorted(clusters):
        complete = len(clusters[region] - used_clusters)
        cells = ", ".join(f"{count} {master}" for master, count in sorted(left[region].items()))
        print(f"# {region}\t{len(clusters[region])}\t{complete}\t{cells}")


if __name__ == "__main__":
    main()
