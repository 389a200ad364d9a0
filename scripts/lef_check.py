#!/usr/bin/env python3
"""Compare a block's abstract LEF with another LEF of the block, or with the block's DEF.

lef_check.py lef A.lef B.lef     outline, pins, their direction, use, layers and shapes must be equal
lef_check.py def A.lef B.def     outline and pins of the LEF must be those of the DEF: every signal pin's shape,
                                 and for each supply pin, every shape on the top supply layer, and
                                 each shape on another layer lying on a supply wire of the DEF
"""
import argparse
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


def micron_rect(values):
    x0, y0, x1, y1 = (round(float(value), 4) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_lef(path):
    lines = open(path).read().splitlines()
    macros = [line.split()[1] for line in lines if re.match(r"^\s*MACRO\s", line)]
    if len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} macros, expected one")
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE" and pin is None:
            size = (round(float(words[1]), 4), round(float(words[3]), 4))
        elif key == "PIN" and pin is None and not in_obs:
            pin = {"name": words[1], "direction": None, "use": None, "shapes": set()}
        elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pins[pin["name"]] = pin
            pin = None
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif pin is not None:
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "PORT":
                in_port = True
            elif key == "END" and in_port:
                in_port = False
            elif key == "LAYER" and in_port:
                layer = words[1]
            elif key == "RECT" and in_port:
                if layer is None:
                    raise CheckError(f"{path}:{number}: RECT before LAYER")
                pin["shapes"].add((layer, micron_rect(words[1:5])))
            elif key in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL"):
                pass
            elif in_port:
                raise CheckError(f"{path}:{number}: unparsed line in pin {pin['name']}: {line.strip()}")
    if size is None:
        raise CheckError(f"{path}: no SIZE")
    if pin is not None:
        raise CheckError(f"{path}: pin {pin['name']} has no END")
    return size, pins


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    pins_section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    nets_section = re.search(r"^SPECIALNETS (\d+) ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for name, found in (("UNITS", units), ("DIEAREA", die), ("PINS", pins_section), ("SPECIALNETS", nets_section)):
        if not found:
            raise CheckError(f"{path}: no {name}")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    size = (round(x1 - x0, 4), round(y1 - y0, 4))

    pins = {}
    entries = [entry for entry in re.split(r"\n\s*(?=- )", pins_section.group(2)) if entry.strip()]
    if len(entries) != int(pins_section.group(1)):
        raise CheckError(f"{path}: PINS says {pins_section.group(1)}, found {len(entries)}")
    for entry in entries:
        name = entry.split()[1]
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        shapes = set()
        ports = re.split(r"\+\s+PORT", entry) if "+ PORT" in entry else [entry]
        for port in ports:
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not layer and not place:
                continue
            if not layer or not place:
                raise CheckError(f"{path}: pin {name}: a port without both LAYER and a placement")
            if place.group(3) != "N":
                raise CheckError(f"{path}: pin {name}: orientation {place.group(3)} is not handled")
            px, py = int(place.group(1)), int(place.group(2))
            rx0, ry0, rx1, ry1 = (int(value) for value in layer.groups()[1:])
            shapes.add((layer.group(1), micron_rect([(px + rx0) / scale, (py + ry0) / scale,
                                                     (px + rx1) / scale, (py + ry1) / scale])))
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no shape")
        pins[name] = {"name": name, "direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "shapes": shapes}

    # supply wires, as rectangles by net and layer; vias and points are left out
    supplies = {}
    for entry in re.split(r";\s*\n", nets_section.group(2)):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        rects = defaultdict(set)
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", entry):
            layer, width, ax, ay, bx, by = match.groups()
            width = int(width)
            ax, ay = int(ax), int(ay)
            bx = ax if bx == "*" else int(bx)
            by = ay if by == "*" else int(by)
            if width == 0:
                continue
            half = width / 2
            if ax == bx:
                rect = [ax - half, ay, ax + half, by]
            elif ay == by:
                rect = [ax, ay - half, bx, ay + half]
            else:
                raise CheckError(f"{path}: net {net}: diagonal wire on {layer}")
            rects[layer].add(micron_rect([value / scale for value in rect]))
        supplies[net] = {"use": use.group(1) if use else None, "rects": rects}
    return size, pins, supplies


def inside(rect, wire):
    return wire[0] <= rect[0] and wire[1] <= rect[1] and rect[2] <= wire[2] and rect[3] <= wire[3]


def compare_lefs(first, second):
    failures = []
    size_a, pins_a = read_lef(first)
    size_b, pins_b = read_lef(second)
    if size_a != size_b:
        failures.append(f"outline {size_a[0]} x {size_a[1]} um against {size_b[0]} x {size_b[1]} um")
    for name in sorted(set(pins_a) - set(pins_b)):
        failures.append(f"pin {name} only in {first}")
    for name in sorted(set(pins_b) - set(pins_a)):
        failures.append(f"pin {name} only in {second}")
    shapes = 0
    for name in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[name], pins_b[name]
        for key in ("direction", "use"):
            if a[key] != b[key]:
                failures.append(f"pin {name}: {key} {a[key]} against {b[key]}")
        if a["shapes"] != b["shapes"]:
            moved = sorted(a["shapes"] ^ b["shapes"])[:2]
            failures.append(f"pin {name}: {len(a['shapes'] ^ b['shapes'])} shapes differ, such as "
                            + ", ".join(f"{layer} {rect}" for layer, rect in moved))
        shapes += len(a["shapes"])
    summary = f"{len(pins_a)} pins, {shapes} pin shapes, outline {size_a[0]} x {size_a[1]} um"
    return failures, summary


def compare_lef_def(lef_path, def_path, supply_layer):
    failures = []
    lef_size, lef_pins = read_lef(lef_path)
    def_size, def_pins, supplies = read_def(def_path)
    if lef_size != def_size:
        failures.append(f"outline {lef_size[0]} x {lef_size[1]} um in the LEF, {def_size[0]} x {def_size[1]} um in the DEF")
    supply_uses = ("POWER", "GROUND")
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in supply_uses}
    lef_supplies = {name for name, pin in lef_pins.items() if pin["use"] in supply_uses}
    def_supplies = {name for name, net in supplies.items() if net["use"] in supply_uses}
    for name in sorted(lef_signals - set(def_pins)):
        failures.append(f"pin {name} is in the LEF and not in the DEF")
    for name in sorted(set(def_pins) - lef_signals - lef_supplies):
        failures.append(f"pin {name} is in the DEF and not in the LEF")
    for name in sorted(lef_supplies ^ def_supplies):
        failures.append(f"supply {name} is in only one of the LEF and the DEF")
    signal_shapes = 0
    for name in sorted(lef_signals & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            failures.append(f"pin {name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if lef_pin["shapes"] != def_pin["shapes"]:
            failures.append(f"pin {name}: LEF shapes {sorted(lef_pin['shapes'])} against DEF {sorted(def_pin['shapes'])}")
        signal_shapes += len(lef_pin["shapes"])
    supply_shapes = 0
    for name in sorted(lef_supplies & def_supplies):
        lef_top = {rect for layer, rect in lef_pins[name]["shapes"] if layer == supply_layer}
        def_top = supplies[name]["rects"].get(supply_layer, set())
        if not def_top:
            failures.append(f"supply {name}: no {supply_layer} wire in the DEF")
        if lef_top != def_top:
            failures.append(f"supply {name}: {len(lef_top - def_top)} {supply_layer} shapes only in the LEF, "
                            f"{len(def_top - lef_top)} only in the DEF")
        for layer, rect in sorted(lef_pins[name]["shapes"]):
            if layer != supply_layer and not any(inside(rect, wire) for wire in supplies[name]["rects"].get(layer, ())):
                failures.append(f"supply {name}: LEF shape {layer} {rect} lies on no wire of the DEF")
                break
        supply_shapes += len(lef_top)
    summary = (f"outline {lef_size[0]} x {lef_size[1]} um, {len(lef_signals & set(def_pins))} signal pins "
               f"({signal_shapes} shapes), {len(lef_supplies & def_supplies)} supplies "
               f"({supply_shapes} {supply_layer} shapes, the other layers' shapes each on a wire of the DEF)")
    return failures, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef", "def"])
    parser.add_argument("lef")
    parser.add_argument("other")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()
    try:
        if args.kind == "lef":
            failures, summary = compare_lefs(args.lef, args.other)
        else:
            failures, summary = compare_lef_def(args.lef, args.other, args.supply_layer)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more differences")
    print(f"{'FAIL' if failures else 'PASS'}: {args.lef} against {args.other}: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
