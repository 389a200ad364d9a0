#!/usr/bin/env python3
"""Spare cells of a routed DEF against the plan: cluster mix, ties, counts, flavour and distance to the flip-flops."""

import argparse
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r"^spare_(?P<region>.+)_(?P<number>\d+)_(?P<type>[a-z][a-z0-9]*)$")
RVT = re.compile(r"_ASAP7_75t_R$")
FLOP = re.compile(r"^SDF")
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ROTATED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "FN", "FS"} | ROTATED
REGIONS = ("entry", "in_a", "in_b", "io", "engine", "int_1", "int_2", "exit", "north")


class CheckError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.inputs = []
        self.outputs = []

    @property
    def tie(self):
        return bool(self.outputs) and not self.inputs


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        direction = use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin, direction, use = words[1], None, None
                elif pin is not None and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin is not None and words[0] == "USE":
                    use = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            macro.inputs.append(pin)
                        elif direction == "OUTPUT":
                            macro.outputs.append(pin)
                        else:
                            raise CheckError(f"{path}: pin {pin} of {macro.name} has direction {direction}")
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    if macro.width is None:
                        raise CheckError(f"{path}: macro {macro.name} has no size")
                    macro = None
    return macros


def read_component(words, line_number):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise CheckError(f"line {line_number}: cannot read the component '{' '.join(words)[:80]}'")
    if len(words) >= 10 and words[-7] in PLACEMENTS and words[-8] == "+" and words[-6] == "(" and words[-3] == ")" \
            and words[-2] in ORIENTATIONS:
        return words[1], words[2], (int(words[-5]), int(words[-4]), words[-2])
    place = None
    for keyword in PLACEMENTS:
        if keyword in words:
            i = words.index(keyword)
            if words[i - 1] != "+" or len(words) < i + 6 or words[i + 1] != "(" or words[i + 4] != ")" \
                    or words[i + 5] not in ORIENTATIONS:
                raise CheckError(f"line {line_number}: cannot read the placement of {words[1]}")
            place = (int(words[i + 2]), int(words[i + 3]), words[i + 5])
    return words[1], words[2], place


def read_def(path):
    layout = Layout()
    section = None
    declared = 0
    statement = []
    start = 0
    net = None
    wiring = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if section == "NETS" and wiring:
                if line.rstrip().endswith(";"):
                    wiring = False
                    net = None
                continue
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    declared = int(words[1])
                continue

            if words[0] == "END" and len(words) == 2 and words[1] == section:
                found = len(layout.components) if section == "COMPONENTS" else len(layout.nets)
                if found != declared:
                    raise CheckError(f"line {line_number}: {found} {section.lower()} read, {declared} declared")
                section = None
                continue

            if section == "COMPONENTS":
                if not statement:
                    start = line_number
                statement += words
                if words[-1] == ";":
                    name, master, place = read_component(statement, start)
                    layout.components[name] = (master, place)
                    statement = []
                continue

            # net connections until the first property or the closing semicolon
            i = 0
            if net is None:
                if words[0] != "-" or len(words) < 2:
                    raise CheckError(f"line {line_number}: cannot read the net '{line.strip()[:80]}'")
                net = words[1]
                if net in layout.nets:
                    raise CheckError(f"line {line_number}: net {net} appears twice")
                layout.nets[net] = []
                i = 2
            while i < len(words):
                word = words[i]
                if word == "(":
                    if i + 3 >= len(words) or words[i + 3] != ")":
                        raise CheckError(f"line {line_number}: cannot read a connection of net {net}")
                    pin = (words[i + 1], words[i + 2])
                    layout.nets[net].append(pin)
                    layout.pin_net[pin] = net
                    i += 4
                elif word == ";":
                    net = None
                    break
                elif word == "+":
                    if line.rstrip().endswith(";"):
                        net = None
                    else:
                        wiring = True
                    break
                else:
                    raise CheckError(f"line {line_number}: cannot read '{word}' in net {net}")
    if section is not None or statement or net is not None:
        raise CheckError(f"{path} ends inside its {section or 'NETS'} section")
    if layout.units is None:
        raise CheckError(f"{path} has no distance units")
    if not layout.components or not layout.nets:
        raise CheckError(f"{path} has no {'COMPONENTS' if not layout.components else 'NETS'} section")
    return layout


class Spares:
    """Spare cells known by their connections alone, whatever their names."""

    def __init__(self, layout, macros, used=frozenset()):
        self.layout = layout
        self.macros = macros
        self.used = used
        self.logic = set()
        self.ties = set()

        self.tie_driven = {}
        for net, pins in layout.nets.items():
            known = all(pin[0] != "PIN" and self.direction(pin) is not None for pin in pins)
            drivers = [pin for pin in pins if self.is_output(pin)]
            self.tie_driven[net] = known and bool(drivers) and all(self.macro_of(pin[0]).tie for pin in drivers)

        for name, (master, _) in layout.components.items():
            macro = macros.get(master)
            if macro is not None and macro.inputs and name not in used and self.reason(name) is None:
                self.logic.add(name)
        for name, (master, _) in layout.components.items():
            macro = macros.get(master)
            if macro is not None and macro.tie and self.tie_reason(name) is None:
                self.ties.add(name)

    def macro_of(self, instance):
        component = self.layout.components.get(instance)
        return self.macros.get(component[0]) if component else None

    def direction(self, pin):
        macro = self.macro_of(pin[0])
        if macro is None:
            return None
        if pin[1] in macro.outputs:
            return "output"
        if pin[1] in macro.inputs:
            return "input"
        return None

    def is_output(self, pin):
        # a port or a pin of unknown direction may drive the net
        return pin[0] == "PIN" or self.direction(pin) != "input"

    def others(self, pin):
        net = self.layout.pin_net.get(pin)
        return [other for other in self.layout.nets[net] if other != pin] if net else []

    def reason(self, name):
        """Why an instance is not a spare by its connections, or None when it is one."""
        macro = self.macro_of(name)
        if macro is None:
            return "its master has no LEF macro"
        if not macro.inputs:
            return "it has no inputs"
        for pin in macro.inputs:
            net = self.layout.pin_net.get((name, pin))
            if net is None:
                return f"its input {pin} is on no net"
            if not self.tie_driven[net]:
                return f"its input {pin} is on net {net}, which is not driven by tie cells alone"
        for pin in macro.outputs:
            loads = self.others((name, pin))
            if loads:
                return f"its output {pin} drives {len(loads)} pins, the first {' '.join(loads[0])}"
        return None

    def tie_reason(self, name):
        macro = self.macro_of(name)
        if macro is None or not macro.tie:
            return "it is not a tie cell"
        loads = [pin for output in macro.outputs for pin in self.others((name, output))]
        if not loads and not self.used:
            return "it drives nothing"
        foreign = [pin for pin in loads if pin[0] not in self.logic and pin[0] not in self.used]
        return f"it drives {' '.join(foreign[0])}, which is not a spare" if foreign else None

    @property
    def cells(self):
        return self.logic | self.ties


def parse_mix(entries):
    mix = []
    for entry in entries:
        fields = entry.split(":")
        if len(fields) != 4 or fields[3] not in ("high", "low") or not fields[2].isdigit():
            raise CheckError(f"cannot read the mix entry '{entry}' (type:master:count:high or low)")
        mix.append((fields[0], fields[1], int(fields[2]), fields[3]))
    return mix


def parse_tie(entry):
    fields = entry.split(":")
    if len(fields) != 3 or not fields[2].isdigit():
        raise CheckError(f"cannot read the tie entry '{entry}' (type:master:largest fanout)")
    return fields[0], fields[1], int(fields[2])


def read_used(path):
    """Spares taken up by a metal change, by instance, with the master and cluster that the change recorded."""
    used = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "master", "cluster"]:
            raise CheckError(f"{path}: the header does not start with instance, master, cluster")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if not line.strip():
                continue
            if len(fields) < 3 or not all(fields[:3]):
                raise CheckError(f"{path}: line {line_number}: no instance, master and cluster")
            if fields[0] in used:
                raise CheckError(f"{path}: line {line_number}: {fields[0]} is listed twice")
            used[fields[0]] = (fields[1], fields[2])
    return used


def centre(layout, macros, name):
    master, place = layout.components[name]
    if place is None:
        raise CheckError(f"{name} is not placed")
    macro = macros[master]
    width, height = (macro.height, macro.width) if place[2] in ROTATED else (macro.width, macro.height)
    return place[0] / layout.units + width / 2, place[1] / layout.units + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes and pins")
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--cells", type=int, required=True)
    parser.add_argument("--distance", type=float, required=True, help="um, Manhattan, centre to centre")
    parser.add_argument("--mix", nargs="+", required=True, help="type:master:count:level of each spare type")
    parser.add_argument("--tie-high", required=True, help="type:master:largest fanout")
    parser.add_argument("--tie-low", required=True, help="type:master:largest fanout")
    parser.add_argument("--regions", nargs="+", default=list(REGIONS))
    parser.add_argument("--used", help="spares used by a metal change (instance, master, cluster, ...), TSV")
    parser.add_argument("--distance-after", type=float,
                        help="um, the bound of --distance for the clusters that a metal change left whole")
    args = parser.parse_args()
    if args.used and args.distance_after is None:
        parser.error("--used needs --distance-after")

    failures = []

    def fail(message):
        failures.append(message)

    try:
        mix = parse_mix(args.mix)
        ties = {"high": parse_tie(args.tie_high), "low": parse_tie(args.tie_low)}
        macros = read_lefs(args.lef)
        layout = read_def(args.def_file)
        used = read_used(args.used) if args.used else {}
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"spare check: FAIL, {error}")
        return 1

    unknown = sorted({master for master, _ in layout.components.values()} - set(macros))
    if unknown:
        print(f"spare check: FAIL, no LEF macro of {len(unknown)} masters, the first {unknown[0]}")
        return 1
    for _, master, _, _ in mix:
        if master not in macros:
            print(f"spare check: FAIL, no LEF macro of the spare master {master}")
            return 1

    spares = Spares(layout, macros, frozenset(used))
    named = {name for name in layout.components if name.startswith("spare_")}

    # used spares against the record of the change
    for name, (master, cluster) in sorted(used.items()):
        match = SPARE_NAME.match(name)
        if name not in layout.components:
            fail(f"{name} is listed as used, but there is no such cell")
        elif not match or f"spare_{match['region']}_{match['number']}" != cluster:
            fail(f"{name} is listed as used in cluster {cluster}, but its name is not of that cluster")
        elif layout.components[name][0] != master:
            fail(f"{name} is listed as used as {master}, but is {layout.components[name][0]}")
        elif macros[master].inputs and spares.reason(name) is None:
            fail(f"{name} is listed as used, but is still tied and open like a spare")
    used_here = set(used) & set(layout.components)

    # names against connections
    for name in sorted(named - spares.cells - used_here):
        macro = macros[layout.components[name][0]]
        reason = spares.tie_reason(name) if macro.tie else spares.reason(name)
        fail(f"{name} is named as a spare, but {reason}")
    for name in sorted(spares.cells - named):
        fail(f"{name} is a spare by its connections but is not named spare_<region>_<n>_<type>")

    # expected cells of one cluster: type name, master, level of its inputs
    expected = {}
    for kind, master, count, level in mix:
        for index in range(count):
            expected[f"{kind}{index}" if count > 1 else kind] = (master, level)
    tie_types = {ties[level][0]: (ties[level][1], level) for level in ties}

    clusters = defaultdict(dict)
    for name in sorted(named | spares.cells | used_here):
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{name}: name not of the form spare_<region>_<n>_<type>")
            continue
        if match["region"] not in args.regions:
            fail(f"{name}: unknown region {match['region']}")
        clusters[(match["region"], int(match["number"]))][match["type"]] = name

    complete = []
    for (region, number), cells in sorted(clusters.items()):
        label = f"{region}_{number}"
        problems = []
        for kind in sorted(set(cells) - set(expected) - set(tie_types)):
            problems.append(f"unknown type {kind}")
        for kind, (master, _) in list(expected.items()) + list(tie_types.items()):
            if kind not in cells:
                problems.append(f"no {kind}")
            elif layout.components[cells[kind]][0] != master:
                problems.append(f"{kind} is {layout.components[cells[kind]][0]}, not {master}")

        for level, (kind, _, largest) in ties.items():
            tie = cells.get(kind)
            if tie is None:
                continue
            net_name = f"spare_{label}_{'one' if level == 'high' else 'zero'}"
            outputs = macros[layout.components[tie][0]].outputs
            nets = {layout.pin_net.get((tie, pin)) for pin in outputs}
            if nets != {net_name}:
                problems.append(f"{kind} drives {', '.join(sorted(str(net) for net in nets))}, not {net_name}")
            loads = {pin for pin in outputs for pin in spares.others((tie, pin))}
            wanted = {(cells[other], pin) for other, (_, other_level) in expected.items()
                      if other_level == level and other in cells and cells[other] not in used_here
                      for pin in macros[layout.components[cells[other]][0]].inputs}
            # a used cell of the cluster may keep or take a tie input, as an AOI22 that serves as a NOR2
            taken = {pin for pin in loads if pin[0] in used_here and pin[0] in cells.values()}
            if len(loads - taken) > largest:
                problems.append(f"{kind} drives {len(loads - taken)} pins, more than {largest}")
            if loads - wanted - taken:
                problems.append(f"{kind} drives {' '.join(sorted(loads - wanted - taken)[0])}, "
                                f"not a {level} input of its cluster")
            if wanted - loads:
                problems.append(f"{kind} does not drive {' '.join(sorted(wanted - loads)[0])}")

        for name in cells.values():
            if not RVT.search(layout.components[name][0]):
                fail(f"{name} is {layout.components[name][0]}, not RVT")
            if layout.components[name][1] is None:
                problems.append(f"{name} is not placed")
        if problems:
            fail(f"cluster {label} is incomplete: {'; '.join(problems[:4])}")
        elif not used_here & set(cells.values()):
            complete.append((label, list(cells.values())))

    total_cells = len(named | spares.cells | used_here)
    if len(clusters) != args.clusters:
        fail(f"{len(clusters)} clusters, {args.clusters} expected")
    if total_cells != args.cells:
        fail(f"{total_cells} spare cells, {args.cells} expected")

    # counts by region and type
    kinds = [kind for kind, *_ in mix] + [ties["high"][0], ties["low"][0]]
    columns = ["clusters"] + kinds + ["cells"]
    whole = {label for label, _ in complete}

    def base(kind):
        return kind if kind in kinds else kind.rstrip("0123456789")

    def table(title, keep, counted):
        rows = {}
        for (region, number), cells in clusters.items():
            row = rows.setdefault(region, dict.fromkeys(columns, 0))
            row["clusters"] += counted(f"{region}_{number}")
            for kind, name in cells.items():
                if keep(name):
                    row["cells"] += 1
                    if base(kind) in row:
                        row[base(kind)] += 1
        regions = [region for region in args.regions if region in rows] + sorted(set(rows) - set(args.regions))
        rows["total"] = {column: sum(rows[region][column] for region in regions) for column in columns}
        print(title)
        print(f"{'region':8}" + "".join(f"{column:>9}" for column in columns))
        for region in regions + ["total"]:
            print(f"{region:8}" + "".join(f"{rows[region][column]:9d}" for column in columns))

    table(f"spare cells of {args.def_file}", lambda name: True, lambda label: 1)
    print(f"{len(complete)} complete clusters of {len(clusters)}")

    # what the metal change took and what it left
    if args.used:
        print(f"used spares of {args.used}, by cluster")
        by_kind = defaultdict(int)
        for (region, number), cells in sorted(clusters.items()):
            taken = sorted(kind for kind, name in cells.items() if name in used_here)
            for kind in taken:
                by_kind[base(kind)] += 1
            if taken:
                print(f"  {region + '_' + str(number):12}{len(taken):3d}  {' '.join(taken)}")
        print(f"used spares by type: {len(used_here)} cells, "
              + ", ".join(f"{kind} {by_kind[kind]}" for kind in kinds if by_kind[kind]))
        table("unused spare cells, with the clusters that the change left whole", lambda name: name not in used_here,
              lambda label: label in whole)

    # every functional flip-flop against the farthest cell of its nearest complete cluster
    flops = [name for name, (master, _) in layout.components.items()
             if FLOP.match(master) and name not in spares.cells and name not in used_here]
    bound = args.distance_after if args.used else args.distance
    if not flops:
        fail("no functional flip-flops")
    elif not complete:
        fail("no complete cluster, so no flip-flop has a spare cluster in reach")
    else:
        try:
            reach = []
            for label, cells in complete:
                points = [centre(layout, macros, name) for name in cells]
                sums = [x + y for x, y in points]
                differences = [x - y for x, y in points]
                reach.append((label, min(sums), max(sums), min(differences), max(differences)))
            worst = (-1.0, None, None)
            far = []
            for flop in flops:
                x, y = centre(layout, macros, flop)
                best = min((max(x + y - low_sum, high_sum - x - y, x - y - low_difference, high_difference - x + y), label)
                           for label, low_sum, high_sum, low_difference, high_difference in reach)
                if best[0] > worst[0]:
                    worst = (best[0], flop, best[1])
                if best[0] > bound:
                    far.append(flop)
            when = " after the change" if args.used else ""
            print(f"worst flip-flop{when}: {worst[1]}, {worst[0]:.2f} um from every cell of cluster {worst[2]} "
                  f"({len(flops)} flip-flops, bound {bound:g} um)")
            if far:
                fail(f"{len(far)} flip-flops are farther than {bound:g} um from every complete cluster, "
                     f"the worst {worst[1]} at {worst[0]:.2f} um")
        except CheckError as error:
            fail(str(error))

    for message in failures[:40]:
        print(f"FAIL: {message}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more failures")
    if failures:
        print(f"spare check: FAIL, {len(failures)} failures")
        return 1
    print(f"spare check: PASS, {len(clusters)} clusters, {total_cells} cells"
          + (f", {len(used_here)} used, {len(complete)} clusters whole" if args.used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
