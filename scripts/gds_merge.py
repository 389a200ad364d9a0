#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells."""

import argparse
import re
import sys

import klayout.db as db


def read_def(def_file, technology, lefs):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    # the technology file names its LEFs relative to the DEF's folder, which would lose every via of a DEF written
    # elsewhere, so the LEFs are always given with full paths
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def top_cell(layout, name):
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"gds merge: the DEF has no cell {name}")
    return cell


def merge_cells(layout, masters, gds_files, allow_empty):
    library = db.Layout()
    for gds in gds_files:
        library.read(gds)
    drawn = {cell.name: cell for cell in library.each_cell()}

    missing = []
    for name in masters:
        cell = layout.cell(name)
        if cell is None:
            missing.append(name)
            continue
        cell.clear()
        if cell.name in drawn:
            cell.copy_tree(drawn[cell.name])
        elif not re.fullmatch(allow_empty, cell.name):
            missing.append(cell.name)
    return missing


def read_sections(def_file):
    """Masters of the components and names of the ports, so that the vias of the DEF keep their own shapes."""
    masters, ports = set(), set()
    section = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters.add(words[2])
            elif section == "PINS" and words[0] == "-":
                ports.add(words[1].replace("\\", ""))
    return masters, ports


def check_labels(layout, top, ports):
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text.string.replace("\\", ""))
    return sorted(ports - labels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, ports = read_sections(args.def_file)
    layout = read_def(args.def_file, args.tech, args.lef)
    top = top_cell(layout, args.top)

    missing = merge_cells(layout, masters, args.gds, args.allow_empty)
    if missing:
        print(f"gds merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
        return 1

    unlabelled = check_labels(layout, top, ports)
    if unlabelled:
        print(f"gds merge: {len(unlabelled)} of {len(ports)} ports have no label: {' '.join(unlabelled[:10])}")
        return 1

    layout.write(args.out)
    print(f"gds merge: {args.out} with {len(masters)} cell masters and {len(ports)} labelled ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
