#!/usr/bin/env python3
"""ImageMagick draw commands that mark the metal change on a picture of the whole layout: the wiring of the nets
that the change routed, in lines, and a ring round each spare cell that it used."""
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--spare-map", required=True)
    parser.add_argument("--width", type=float, default=900)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (float(value) / units for value in die.groups())
    scale = args.width / (x1 - x0)

    def point(x, y):
        return (x - x0) * scale, (y1 - y) * scale

    wanted = set(open(args.nets).read().split())
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    lines = []
    for statement in nets.split(";"):
        head = statement.strip().split()
        if len(head) < 2 or head[0] != "-" or head[1] not in wanted:
            continue
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                px = last[0] if x == "*" else float(x) / units
                py = last[1] if y == "*" else float(y) / units
                if last is not None and (px, py) != last:
                    lines.append((point(*last), point(px, py)))
                last = (px, py)
    if not lines:
        sys.exit("metal_overlay: no wiring found for the listed nets")

    places = {row["instance"]: row for row in csv.DictReader(open(args.spare_map), delimiter="\t")}
    rings = []
    for row in csv.DictReader(open(args.used), delimiter="\t"):
        place = places[row["instance"]]
        rings.append(point(float(place["x_um"]), float(place["y_um"])))

    draw = [f"line {a[0]:.1f},{a[1]:.1f} {b[0]:.1f},{b[1]:.1f}" for a, b in lines]
    print(" ".join(draw))
    print(" ".join(f"circle {x:.1f},{y:.1f} {x + 4:.1f},{y:.1f}" for x, y in rings))


if __name__ == "__main__":
    main()
