#!/usr/bin/env python3
"""List the nets of a final DEF whose routing differs from a start DEF of the same block."""

import argparse
import math
import sys
from collections import defaultdict

CLASSES = ("new", "pins changed", "wiring only", "removed")
SECTIONS = ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS")
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "VOLTAGE", "FIXEDBUMP",
               "FREQUENCY", "SHIELDNET", "STYLE"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "EEQMASTER", "REGION", "MASKSHIFT"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SITE_CELLS = ("FILLER", "TAPCELL")


class DefError(Exception):
    pass


def number(token):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"expected a number, found '{token}'") from None


def expect(tokens, i, word):
    if i >= len(tokens) or tokens[i] != word:
        found = tokens[i] if i < len(tokens) else "the end of the statement"
        raise DefError(f"expected '{word}', found '{found}'")
    return i + 1


def point(tokens, i, last):
    """Reads ( x y [ext] ), where * repeats a coordinate of the last point."""
    i = expect(tokens, i, "(")
    values = []
    while i < len(tokens) and tokens[i] != ")":
        values.append(tokens[i])
        i += 1
    i = expect(tokens, i, ")")
    if len(values) not in (2, 3):
        raise DefError(f"a point has {len(values)} values")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise DefError("* with no point before it")
            coordinates.append(last[axis])
        else:
            coordinates.append(number(value))
    extension = number(values[2]) if len(values) == 3 else None
    return i, (coordinates[0], coordinates[1], extension)


def path(tokens, i, special, shapes):
    """Reads one path of a routing statement, from its layer to NEW, the next option or the end."""
    layer = tokens[i]
    i += 1
    attributes = []
    if special and i < len(tokens) and tokens[i].isdigit():
        attributes.append(f"width {tokens[i]}")
        i += 1
    while i < len(tokens):
        word = tokens[i]
        if word == "TAPER":
            attributes.append("taper")
            i += 1
        elif word in ("TAPERRULE", "STYLE"):
            attributes.append(f"{word.lower()} {tokens[i + 1]}")
            i += 2
        elif word == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("SHAPE", "MASK", "STYLE"):
            attributes.append(f"{tokens[i + 1].lower()} {tokens[i + 2]}")
            i += 3
        else:
            break
    kind = " ".join(attributes)

    last = None
    after_via = None
    mask = ""
    while i < len(tokens):
        word = tokens[i]
        if word in ("NEW", ";", "+"):
            break
        if after_via:
            raise DefError(f"the path goes on after via {after_via}, and its other layer is not known here")
        if word == "MASK":
            mask = f" mask {tokens[i + 1]}"
            i += 2
        elif word == "(":
            i, here = point(tokens, i, last)
            if last is not None:
                start, end = sorted([last, here])
                shapes.append((layer, kind + mask, start[0], start[1], end[0], end[1], start[2], end[2]))
            elif i >= len(tokens) or tokens[i] in ("NEW", ";", "+"):
                shapes.append((layer, kind + mask + " point", here[0], here[1], here[0], here[1], here[2], None))
            last = here
            mask = ""
        elif word == "VIRTUAL":
            i, last = point(tokens, i + 1, last)
        elif word == "RECT":
            if last is None:
                raise DefError("RECT with no point before it")
            i = expect(tokens, i + 1, "(")
            offsets = [number(value) for value in tokens[i:i + 4]]
            i = expect(tokens, i + 4, ")")
            shapes.append((layer, kind + mask + " rect", last[0] + offsets[0], last[1] + offsets[1],
                           last[0] + offsets[2], last[1] + offsets[3], None, None))
            mask = ""
        else:
            if last is None:
                raise DefError(f"via {word} with no point before it")
            via = word + mask
            i += 1
            if i < len(tokens) and tokens[i] in ORIENTATIONS:
                via += " " + tokens[i]
                i += 1
            if i < len(tokens) and tokens[i] == "DO":
                if len(tokens) < i + 8 or tokens[i + 2] != "BY" or tokens[i + 4] != "STEP":
                    raise DefError(f"an unreadable via array after {word}")
                via += " " + " ".join(tokens[i:i + 7])
                i += 7
            # a via is labelled by its own name, because its layers come from the LEF
            shapes.append((word, f"{kind} {via}".strip(), last[0], last[1], last[0], last[1], last[2], None))
            after_via = word
            mask = ""
    if last is None:
        raise DefError(f"a path on {layer} has no point")
    return i


def joined(shapes):
    """Merges wires that overlap or touch on one track, so that a wire split in two pieces is the same wire."""
    tracks = defaultdict(list)
    others = set()
    for shape in shapes:
        layer, kind, x1, y1, x2, y2, e1, e2 = shape
        if e1 is not None or e2 is not None or "rect" in kind or "point" in kind:
            others.add(shape)
        elif x1 == x2 and y1 != y2:
            tracks[(layer, kind, "x", x1)].append((y1, y2))
        elif y1 == y2 and x1 != x2:
            tracks[(layer, kind, "y", y1)].append((x1, x2))
        else:
            others.add(shape)
    for (layer, kind, axis, at), spans in tracks.items():
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            if axis == "x":
                others.add((layer, kind, at, low, at, high, None, None))
            else:
                others.add((layer, kind, low, at, high, at, None, None))
    return frozenset(others)


def net(tokens, special):
    """(name, pins, wiring, rule) of one statement of NETS or SPECIALNETS."""
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError("a net does not start with '- name'")
    name = tokens[1]
    pins = set()
    shapes = []
    rule = ""
    i = 2
    while i < len(tokens):
        word = tokens[i]
        if word == ";":
            if i != len(tokens) - 1:
                raise DefError("text after ';'")
            break
        if word == "(":
            if tokens[i + 1] == "MUSTJOIN":
                i += 1
            pins.add((tokens[i + 1], tokens[i + 2]))
            i += 3
            if tokens[i] == "+" and tokens[i + 1] == "SYNTHESIZED":
                i += 2
            i = expect(tokens, i, ")")
            continue
        if word == "NEW":
            i = path(tokens, i + 1, special, shapes)
            continue
        if word != "+" or i + 1 >= len(tokens):
            raise DefError(f"unexpected '{word}'")
        option = tokens[i + 1]
        if option in ROUTING:
            i = path(tokens, i + 2, special, shapes)
        elif option == "SHIELD":
            i = path(tokens, i + 3, special, shapes)
        elif option == "NONDEFAULTRULE":
            rule = tokens[i + 2]
            i += 3
        elif option in NET_OPTIONS:
            i += 3
        elif option == "PROPERTY":
            i += 2
            while i < len(tokens) and tokens[i] not in ("+", ";"):
                i += 1
        elif special and option == "RECT":
            layer = tokens[i + 2]
            i, low = point(tokens, i + 3, None)
            i, high = point(tokens, i, low)
            shapes.append((layer, "rect", low[0], low[1], high[0], high[1], None, None))
        elif special and option == "POLYGON":
            layer = tokens[i + 2]
            i += 3
            corners = []
            while i < len(tokens) and tokens[i] == "(":
                i, corner = point(tokens, i, corners[-1] if corners else None)
                corners.append(corner[:2])
            shapes.append((layer, "polygon " + " ".join(f"{x},{y}" for x, y in corners), 0, 0, 0, 0, None, None))
        else:
            raise DefError(f"unknown option '+ {option}'")
    else:
        raise DefError("no ';' at the end")
    return name, frozenset(pins), joined(shapes), rule


def component(tokens):
    """(name, master, x, y, orientation) of one component, with no x and y when it is unplaced."""
    if len(tokens) < 4 or tokens[0] != "-":
        raise DefError("a component does not start with '- name master'")
    place = (None, None, None)
    i = 3
    while i < len(tokens):
        word = tokens[i]
        if word == ";":
            if i != len(tokens) - 1:
                raise DefError("text after ';'")
            return (tokens[1], tokens[2], *place)
        if word != "+" or i + 1 >= len(tokens):
            raise DefError(f"unexpected '{word}'")
        option = tokens[i + 1]
        if option in PLACEMENTS:
            i, corner = point(tokens, i + 2, None)
            if i >= len(tokens) or tokens[i] not in ORIENTATIONS:
                raise DefError("a placement without an orientation")
            place = (corner[0], corner[1], tokens[i])
            i += 1
        elif option == "UNPLACED":
            i += 2
        elif option in COMPONENT_OPTIONS:
            i += 3
        elif option in ("HALO", "ROUTEHALO", "PROPERTY"):
            i += 2
            while i < len(tokens) and tokens[i] not in ("+", ";"):
                i += 1
        else:
            raise DefError(f"unknown option '+ {option}'")
    raise DefError("no ';' at the end")


def statements(path):
    """Yields (section, line, tokens) for each statement of COMPONENTS, NETS and SPECIALNETS."""
    section = None
    declared = 0
    counted = 0
    tokens = []
    start = 0
    seen = set()
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    yield "UNITS", line_number, words
                    continue
                if len(words) == 3 and words[2] == ";" and words[1].isdigit() and words[0].isupper():
                    section = words[0]
                    declared = int(words[1])
                    counted = 0
                    if section in seen:
                        raise DefError(f"line {line_number}: a second {section} section")
                    seen.add(section)
                continue
            if section not in SECTIONS:
                if words == ["END", section]:
                    section = None
                continue
            if words[0] == "END" and not tokens:
                if words[1:] != [section]:
                    raise DefError(f"line {line_number}: '{line.strip()}' inside {section}")
                if counted != declared:
                    raise DefError(f"line {line_number}: {section} declares {declared} statements, found {counted}")
                section = None
                continue
            if not tokens:
                if words[0] != "-":
                    raise DefError(f"line {line_number}: cannot parse '{line.strip()[:100]}' in {section}")
                start = line_number
            tokens.extend(words)
            if words[-1] == ";":
                counted += 1
                yield section, start, tokens
                tokens = []
    if section is not None:
        raise DefError(f"the file ends inside {section}")
    for name in ("COMPONENTS", "NETS"):
        if name not in seen:
            raise DefError(f"no {name} section")


def via(tokens):
    """(name, {metal or cut layer: [boxes]}) of one statement of VIAS, around the via's origin."""
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError("a via does not start with '- name'")
    boxes = defaultdict(list)
    rule = {}
    i = 2
    while i < len(tokens) and tokens[i] != ";":
        if tokens[i] != "+" or i + 1 >= len(tokens):
            raise DefError(f"unexpected '{tokens[i]}'")
        option = tokens[i + 1]
        if option == "RECT":
            layer = tokens[i + 2]
            i, low = point(tokens, i + 3, None)
            i, high = point(tokens, i, low)
            boxes[layer].append((low[0], low[1], high[0], high[1]))
        elif option in ("VIARULE", "PATTERN"):
            rule[option] = tokens[i + 2]
            i += 3
        elif option in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            rule[option] = [number(value) for value in tokens[i + 2:i + 4]]
            i += 4
        elif option == "LAYERS":
            rule[option] = tokens[i + 2:i + 5]
            i += 5
        elif option in ("ENCLOSURE", "OFFSET"):
            rule[option] = [number(value) for value in tokens[i + 2:i + 6]]
            i += 6
        else:
            raise DefError(f"unknown option '+ {option}'")
    if i != len(tokens) - 1:
        raise DefError("no ';' at the end" if i == len(tokens) else "text after ';'")
    if "VIARULE" in rule:
        for needed in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
            if needed not in rule:
                raise DefError(f"a generated via without {needed}")
        rows, columns = rule.get("ROWCOL", [1, 1])
        width = columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]
        height = rows * rule["CUTSIZE"][1] + (rows - 1) * rule["CUTSPACING"][1]
        origin = rule.get("ORIGIN", [0, 0])
        offset = rule.get("OFFSET", [0, 0, 0, 0])
        bottom, cut, top = rule["LAYERS"]
        boxes[cut].append((origin[0] - width / 2, origin[1] - height / 2, origin[0] + width / 2,
                           origin[1] + height / 2))
        for layer, enclosure, shift in ((bottom, rule["ENCLOSURE"][:2], offset[:2]),
                                        (top, rule["ENCLOSURE"][2:], offset[2:])):
            x = origin[0] + shift[0]
            y = origin[1] + shift[1]
            boxes[layer].append((x - width / 2 - enclosure[0], y - height / 2 - enclosure[1],
                                 x + width / 2 + enclosure[0], y + height / 2 + enclosure[1]))
    if not boxes:
        raise DefError("a via with no geometry")
    return tokens[1], dict(boxes)


def nets(path, design=None):
    """Yields (special, name, pins, wiring, rule) for every net, after checking each component statement.

    A design dictionary, when given, receives the units, the vias of the DEF and every placed component but the
    fillers and taps."""
    reader = statements(path)
    while True:
        try:
            section, line, tokens = next(reader)
        except StopIteration:
            return
        except DefError as error:
            raise DefError(f"{path}: {error}") from None
        if section == "UNITS":
            if len(tokens) != 5 or tokens[4] != ";" or not tokens[3].isdigit():
                raise DefError(f"{path}: line {line}: cannot parse '{' '.join(tokens)}'")
            if design is not None:
                design["units"] = int(tokens[3])
            continue
        try:
            if section == "VIAS":
                name, boxes = via(tokens)
                if design is not None:
                    design.setdefault("vias", {})[name] = boxes
                continue
            if section == "COMPONENTS":
                name, master, x, y, orientation = component(tokens)
                if design is not None and x is not None and not master.startswith(SITE_CELLS):
                    design.setdefault("components", {})[name] = (master, x, y, orientation)
                continue
            result = net(tokens, section == "SPECIALNETS")
        except (DefError, IndexError) as error:
            detail = error if isinstance(error, DefError) else "the statement ends early"
            where = f"{path}: line {line}: cannot parse the {section} statement of {tokens[1]}"
            raise DefError(f"{where}: {detail}") from None
        yield (section == "SPECIALNETS", *result)


def layers(before, after):
    return " ".join(sorted({shape[0] for shape in before ^ after})) or "-"


def pin_list(verb, pins, most=6):
    if not pins:
        return ""
    names = [f"{instance}/{pin}" for instance, pin in sorted(pins)]
    more = f" and {len(names) - most} more" if len(names) > most else ""
    return f"{verb} {' '.join(names[:most])}{more}"


def compare(start_path, final_path, start_design=None, final_design=None):
    """Rows of [net, class, layers, note, wiring differs, (shapes removed, shapes added)]."""
    start = {}
    for special, name, pins, wiring, rule in nets(start_path, start_design):
        start[(special, name)] = (pins, wiring, rule)

    rows = []
    new_wirings = {}
    for special, name, pins, wiring, rule in nets(final_path, final_design):
        kind = "special " if special else ""
        old = start.pop((special, name), None)
        if old is None:
            rows.append([name, "new", layers(frozenset(), wiring), f"{kind}{len(pins)} pins, {len(wiring)} shapes",
                         bool(wiring), (frozenset(), wiring)])
            if wiring:
                new_wirings[wiring] = rows[-1]
            continue
        old_pins, old_wiring, old_rule = old
        if old_pins == pins and old_wiring == wiring and old_rule == rule:
            continue
        notes = []
        if old_pins != pins:
            moved = [text for text in (pin_list("joined", pins - old_pins), pin_list("left", old_pins - pins)) if text]
            notes.append(f"pins +{len(pins - old_pins)} -{len(old_pins - pins)} ({'; '.join(moved)})")
        if old_wiring != wiring:
            notes.append(f"shapes {len(old_wiring)} -> {len(wiring)}, "
                         f"+{len(wiring - old_wiring)} -{len(old_wiring - wiring)}")
        else:
            notes.append("wiring unchanged")
        if old_rule != rule:
            notes.append(f"rule '{old_rule}' -> '{rule}'")
        rows.append([name, "pins changed" if old_pins != pins else "wiring only", layers(old_wiring, wiring),
                     kind + ", ".join(notes), old_wiring != wiring or old_rule != rule,
                     (old_wiring - wiring, wiring - old_wiring)])

    for (special, name), (pins, wiring, rule) in start.items():
        note = f"{'special ' if special else ''}{len(pins)} pins, {len(wiring)} shapes"
        if wiring in new_wirings:
            renamed = new_wirings[wiring]
            note += f", same wiring as new net {renamed[0]}"
            renamed[3] += f", same wiring as removed net {name}"
        rows.append([name, "removed", layers(wiring, frozenset()), note, bool(wiring), (wiring, frozenset())])
    return rows


def lef_kit(paths):
    """Cell sizes, widths of routing layers and via boxes of LEF files, in microns."""
    kit = {"sizes": {}, "widths": {}, "vias": {}}
    for path in paths:
        block = None
        via_layer = None
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                if block is None:
                    if len(words) == 2 and words[0] in ("MACRO", "LAYER"):
                        block = words
                        routing = False
                    elif words[0] == "VIA" and len(words) in (2, 3) and words[-1] != ";":
                        block = words[:2]
                        via_layer = None
                        kit["vias"][words[1]] = defaultdict(list)
                    continue
                if words == ["END", block[1]]:
                    block = None
                    continue
                kind, name = block
                try:
                    if kind == "MACRO" and words[0] == "SIZE":
                        if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                            raise ValueError
                        kit["sizes"][name] = (float(words[1]), float(words[3]))
                    elif kind == "LAYER" and words[0] == "TYPE":
                        routing = words[1] == "ROUTING"
                    elif kind == "LAYER" and routing and words[0] == "WIDTH" and words[2:] == [";"]:
                        kit["widths"].setdefault(name, float(words[1]))
                    elif kind == "VIA" and words[0] == "LAYER":
                        via_layer = words[1]
                    elif kind == "VIA" and words[0] == "RECT":
                        if via_layer is None or len(words) != 6 or words[5] != ";":
                            raise ValueError
                        kit["vias"][name][via_layer].append(tuple(float(value) for value in words[1:5]))
                except ValueError:
                    raise DefError(f"{path}: line {line_number}: cannot parse '{line.strip()}'") from None
    if not kit["sizes"] or not kit["widths"]:
        raise DefError("the LEF files give no cell size or no routing layer")
    return kit


def boxes(shape, kit, vias, scale):
    """(layer, box in microns) of one shape; a via gives a box on each of its metal layers."""
    layer, kind, x1, y1, x2, y2, e1, e2 = shape
    words = kind.split()
    if layer not in kit["widths"]:
        if layer in vias:
            cuts = {name: [[value * scale for value in box] for box in group] for name, group in vias[layer].items()}
        elif layer in kit["vias"]:
            cuts = kit["vias"][layer]
        else:
            raise DefError(f"{layer} is neither a routing layer nor a via of the LEF or the DEF")
        if "DO" in words or any(word in ORIENTATIONS and word != "N" for word in words):
            raise DefError(f"a rotated via or via array ({kind}) is not measured")
        x, y = x1 * scale, y1 * scale
        return [(metal, (x + box[0], y + box[1], x + box[2], y + box[3]))
                for metal, group in cuts.items() if metal in kit["widths"] for box in group]
    if "polygon" in words:
        raise DefError(f"a polygon on {layer} is not measured")
    if "rect" in words:
        return [(layer, (x1 * scale, y1 * scale, x2 * scale, y2 * scale))]
    # wires of a non-default rule are measured at the layer width, because the clock rule widens only the spacing
    width = kit["widths"][layer]
    if "width" in words:
        width = int(words[words.index("width") + 1]) * scale
    half = width / 2
    low = half if e1 is None else e1 * scale
    high = half if e2 is None else e2 * scale
    if y1 == y2:
        return [(layer, (x1 * scale - low, y1 * scale - half, x2 * scale + high, y2 * scale + half))]
    return [(layer, (x1 * scale - half, y1 * scale - low, x2 * scale + half, y2 * scale + high))]


def via_layers(rows, kit, design):
    """Names each via of the changed shapes by its metal and cut layers, so that a row lists layers alone."""
    vias = {name: set(boxes) for name, boxes in kit["vias"].items()}
    vias.update({name: set(boxes) for name, boxes in design.get("vias", {}).items()})
    for row in rows:
        names = set()
        for shape in row[5][0] ^ row[5][1]:
            if shape[0] in kit["widths"]:
                names.add(shape[0])
            elif shape[0] in vias:
                names |= vias[shape[0]]
            else:
                raise DefError(f"{shape[0]} in net {row[0]} is neither a routing layer nor a via of the LEF or the DEF")
        row[2] = " ".join(sorted(names, key=layer_order)) or "-"


def layer_order(name):
    digits = "".join(character for character in name if character.isdigit())
    return (int(digits) if digits else 0, name)


def gap(first, second):
    dx = max(0.0, first[0] - second[2], second[0] - first[2])
    dy = max(0.0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


def near(rows, start_design, final_design, kit, reach):
    """Adds to each existing net the nearest new cell and new wire to the shapes that it gained or lost, and a reason."""
    if "units" not in final_design:
        raise DefError("the final DEF has no UNITS DISTANCE MICRONS")
    scale = 1 / final_design["units"]
    vias = final_design.get("vias", {})
    old_cells = start_design.get("components", {})

    new_cells = []
    for name, (master, x, y, orientation) in final_design.get("components", {}).items():
        if name in old_cells:
            continue
        if master not in kit["sizes"]:
            raise DefError(f"no size of {master} ({name}) in the LEF files")
        width, height = kit["sizes"][master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        new_cells.append((name, (x * scale, y * scale, x * scale + width, y * scale + height)))

    new_wires = defaultdict(list)
    for row in rows:
        if row[1] == "new":
            for shape in row[5][1]:
                for layer, box in boxes(shape, kit, vias, scale):
                    new_wires[layer].append((row[0], box))

    for row in rows:
        row[6:] = ["-"] * 6
        if row[1] not in ("wiring only", "pins changed"):
            continue
        changed = [(side, layer, box) for side, group in zip(("removed", "added"), row[5]) for shape in group
                   for layer, box in boxes(shape, kit, vias, scale)]
        if not changed:
            continue
        cell_gap, cell = min(((gap(box, cell_box), name) for _, _, box in changed for name, cell_box in new_cells),
                             default=(math.inf, "-"))
        wire_gap, wire, wire_layer, side = min(((gap(box, wire_box), net, layer, side) for side, layer, box in changed
                                                for net, wire_box in new_wires[layer]),
                                               default=(math.inf, "-", "-", "-"))
        # a removed shape under a new wire means the tie wire took the old track; an added one would be a short
        if wire_gap == 0 and side == "removed":
            reason = f"old path taken by new wire of {wire}"
        elif wire_gap == 0:
            reason = f"touches new wire of {wire}"
        elif cell_gap == 0:
            reason = f"over {cell}"
        elif min(cell_gap, wire_gap) > reach:
            reason = f"no new cell or wire within {reach:g} um"
        elif wire_gap <= cell_gap:
            reason = f"next to new wire of {wire} at {wire_gap:.3f} um"
        else:
            reason = f"next to {cell} at {cell_gap:.3f} um"
        row[6:] = [cell, "-" if cell == "-" else f"{cell_gap:.3f}", wire, wire_layer,
                   "-" if wire == "-" else f"{wire_gap:.3f}", reason]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--out", help="TSV file, stdout by default")
    parser.add_argument("--near", action="store_true",
                        help="name the new cell and the new wire nearest to what changed in each existing net")
    parser.add_argument("--lef", action="append", default=[], help="LEF file with cell sizes, layers and vias")
    parser.add_argument("--reach", type=float, default=1.0, help="um within which a new cell or wire is a reason")
    parser.add_argument("--existing", action="store_true", help="leave new nets out of the table")
    parser.add_argument("--title", help="first line of the output, which then gives the summary before the table")
    parser.add_argument("--via-layers", action="store_true", help="list the metal and cut layers of each via")
    parser.add_argument("--expect-classes", nargs="+", metavar="CLASS",
                        help="classes that an existing net may have, with every other class reported as unexpected")
    parser.add_argument("--expect-layers", nargs="+", metavar="LAYER",
                        help="layers that changed wiring may use, with every other layer reported as unexpected")
    args = parser.parse_args()
    if (args.near or args.via_layers) and not args.lef:
        parser.error("--near and --via-layers need the LEF files")
    if args.expect_layers and not args.via_layers:
        parser.error("--expect-layers needs --via-layers")

    designs = ({}, {}) if args.near or args.via_layers else (None, None)
    try:
        rows = compare(args.start_def, args.final_def, *designs)
        kit = lef_kit(args.lef) if args.lef else None
        if args.via_layers:
            via_layers(rows, kit, designs[1])
        if args.near:
            near(rows, *designs, kit, args.reach)
    except (OSError, DefError, UnicodeDecodeError) as error:
        name = getattr(error, "filename", None)
        print(f"net_changes: {name + ': ' if name else ''}{error.strerror if name else error}", file=sys.stderr)
        return 1

    counts = {name: sum(row[1] == name for row in rows) for name in CLASSES}
    changed = counts["new"] + counts["pins changed"] + counts["wiring only"]
    rerouted = sum(row[4] for row in rows)
    summary = (f"{changed} changed ({counts['new']} new, {counts['pins changed']} pins changed, "
               f"{counts['wiring only']} wiring only), {counts['removed']} removed, "
               f"{rerouted} whose wiring differs (removed ones included)")

    # changed layers in total, and whatever the caller did not expect
    totals = []
    for label, group in (("existing nets", [row for row in rows if row[1] != "new"]),
                         ("new nets", [row for row in rows if row[1] == "new"])):
        counts_by_layer = defaultdict(int)
        for row in group:
            for layer in row[2].split():
                if layer != "-":
                    counts_by_layer[layer] += 1
        layers_text = ", ".join(f"{layer} {counts_by_layer[layer]}" for layer in sorted(counts_by_layer, key=layer_order))
        totals.append(f"{label} {layers_text or 'none'}")
    layer_summary = f"changed wiring by layer (nets): {'; '.join(totals)}"
    unexpected = []
    for row in sorted(rows, key=lambda row: (CLASSES.index(row[1]), row[0])):
        if args.expect_classes and row[1] != "new" and row[1] not in args.expect_classes:
            unexpected.append(f"UNEXPECTED: {row[0]} is {row[1]} ({row[3]})")
        outside = [layer for layer in row[2].split() if layer != "-" and layer not in (args.expect_layers or [layer])]
        if outside:
            unexpected.append(f"UNEXPECTED: {row[0]} ({row[1]}) has changed wiring on {' '.join(outside)}")

    rows.sort(key=lambda row: (CLASSES.index(row[1]), row[0]))
    header = ["net", "class", "layers", "note"]
    if args.near:
        header += ["new cell", "gap um", "new wire", "layer", "gap um", "reason"]
    lines = ["\t".join(header)] + ["\t".join(row[:4] + row[6:]) for row in rows
                                   if not (args.existing and row[1] == "new")]
    if args.title:
        lines[:0] = [args.title, summary] + ([layer_summary] if args.via_layers else []) + unexpected
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
    print(f"net_changes: {summary}", file=sys.stderr)
    if args.via_layers:
        print(f"net_changes: {layer_summary}", file=sys.stderr)
    for line in unexpected[:20]:
        print(f"net_changes: {line}", file=sys.stderr)
    if unexpected:
        print(f"net_changes: FAIL, {len(unexpected)} unexpected changes", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
