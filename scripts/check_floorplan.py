#!/usr/bin/env python3
"""Checks a placed DEF of rubicon_rot against the floorplan and scan plan in the flow settings."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

SETTING_NAMES = [
    "tech_lef", "macro_lef", "cell_lefs", "macro_master", "die_width", "die_height", "sram_width",
    "sram_height", "channel_width", "macro_halo", "buffer_order", "signal_layers", "clock_layers",
    "scan_chains", "pin_sides", "pin_spans", "utilization_plan", "utilization_limit",
]
RESET_PORTS = {"rst_n", "ring_rst_n"}
CLOCK_PORTS = {"clk", "ring_clk"}
TOLERANCE = 0.005


def read_settings(path):
    names = " ".join(SETTING_NAMES)
    script = (
        "source {" + path + "}\n"
        "foreach name {" + names + "} { puts \"$name\\t[string map {\\n { }} [set $name]]\" }\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return re.findall(r"\{([^{}]*)\}|(\S+)", text)


def tcl_words(text):
    return [braced or bare for braced, bare in tcl_list(text)]


def read_lef(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    text = " ".join(lines)
    for statement in text.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "routed_layers": defaultdict(set)}
    sections = defaultdict(list)
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            else:
                sections[section].append(line)

    units = design["units"]
    for words in statements(sections["COMPONENTS"]):
        component = {"master": words[1], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["x"] = float(words[index + 2]) / units
                component["y"] = float(words[index + 3]) / units
                component["orient"] = words[index + 5]
        design["components"][unescape(words[0])] = component

    for words in statements(sections["PINS"]):
        pin = {"layer": None, "x": None, "y": None, "direction": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["x"] = float(words[index + 2]) / units
                pin["y"] = float(words[index + 3]) / units
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        design["pins"][unescape(words[0])] = pin

    for words in statements(sections["NETS"]):
        name = unescape(words[0])
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        design["nets"][name] = connections
        for layer_index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and layer_index + 1 < len(words):
                design["routed_layers"][name].add(words[layer_index + 1])
    return design


class Checker:
    def __init__(self, settings, design, macros):
        self.settings = settings
        self.design = design
        self.macros = macros
        self.results = []

    def report(self, name, problems):
        self.results.append((name, problems))

    def layer_range(self, text):
        low, high = text.split("-")
        return int(low[1:]), int(high[1:])

    def check_utilization(self):
        rows = self.design["rows"]
        units = self.design["units"]
        problems = []
        if not rows:
            self.report("utilization", ["the DEF has no rows"])
            return
        die = self.design["die"]
        core_area = (die[2] - die[0]) * (die[3] - die[1]) / units / units
        cell_area = 0.0
        for name, component in self.design["components"].items():
            master = self.macros.get(component["master"])
            if master is None:
                problems.append(f"{name}: master {component['master']} is in no LEF")
                continue
            width, height = master["size"]
            cell_area += width * height
        utilization = cell_area / core_area
        limit = float(self.settings["utilization_limit"])
        plan = float(self.settings["utilization_plan"])
        if utilization > limit:
            problems.append(f"utilization {utilization:.3f} is above the limit {limit:.2f} (plan {plan:.2f})")
        self.report("utilization", problems)
        self.utilization = utilization

    def sram_components(self):
        master = self.settings["macro_master"]
        return {name: component for name, component in self.design["components"].items() if component["master"] == master}

    def check_macros(self):
        problems = []
        srams = self.sram_components()
        buffers = tcl_words(self.settings["buffer_order"])
        if len(srams) != 2 * len(buffers):
            problems.append(f"{len(srams)} SRAMs placed, {2 * len(buffers)} expected")
        for name, sram in sorted(srams.items()):
            if sram["status"] not in ("FIXED", "FIRM"):
                problems.append(f"{name} is {sram['status']}, not fixed")
            if sram["orient"] not in ("N", "FN"):
                problems.append(f"{name} is placed {sram['orient']}, not N or FN")
            if sram["y"] is None or abs(sram["y"] - self.design["die"][1] / self.design["units"]) > TOLERANCE:
                problems.append(f"{name} stands at y = {sram['y']}, not flush with the south edge")
            width, height = float(self.settings["sram_width"]), float(self.settings["sram_height"])
            die_width, die_height = float(self.settings["die_width"]), float(self.settings["die_height"])
            if sram["x"] is not None and (sram["x"] < 0 or sram["x"] + width > die_width + TOLERANCE or sram["y"] + height > die_height + TOLERANCE):
                problems.append(f"{name} lies partly outside the die")
        self.report("macro orientation and south edge", problems)

    def check_channels(self):
        problems = []
        srams = self.sram_components()
        width = float(self.settings["sram_width"])
        channel = float(self.settings["channel_width"])
        groups = defaultdict(dict)
        for name, sram in srams.items():
            path = name.split(".")
            groups[path[0]][path[1] if len(path) > 1 else name] = sram
        for buffer in tcl_words(self.settings["buffer_order"]):
            pair = groups.get(buffer, {})
            if len(pair) != 2:
                problems.append(f"{buffer} has {len(pair)} SRAMs, not 2")
                continue
            west, east = sorted(pair.values(), key=lambda sram: sram["x"])
            gap = east["x"] - (west["x"] + width)
            if abs(gap - channel) > TOLERANCE:
                problems.append(f"{buffer}: channel of {gap:.3f} um, not {channel:.3f}")
            if west["orient"] != "FN" or east["orient"] != "N":
                problems.append(f"{buffer}: SRAMs placed {west['orient']} and {east['orient']}, so their pins do not face the channel")
        self.report("buffer channels", problems)

    def check_keepouts(self):
        problems = []
        halo = float(self.settings["macro_halo"])
        boxes = []
        for name, sram in self.sram_components().items():
            if sram["x"] is None:
                continue
            width, height = self.macros[sram["master"]]["size"]
            boxes.append((name, sram["x"] - halo, sram["y"] - halo, sram["x"] + width + halo, sram["y"] + height + halo))
        inside = 0
        for name, component in self.design["components"].items():
            master = self.macros.get(component["master"])
            if master is None or master["class"] == "BLOCK" or component["x"] is None:
                continue
            width, height = master["size"]
            for box_name, left, bottom, right, top in boxes:
                if component["x"] < right - TOLERANCE and component["x"] + width > left + TOLERANCE and component["y"] < top - TOLERANCE and component["y"] + height > bottom + TOLERANCE:
                    inside += 1
                    if inside <= 5:
                        problems.append(f"{name} lies within {halo} um of {box_name}")
        if inside > 5:
            problems.append(f"{inside} cells in all lie in the keep-outs")
        unplaced = [name for name, component in self.design["components"].items() if component["status"] is None]
        if unplaced:
            problems.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
        self.report("macro keep-outs", problems)

    def check_pins(self):
        problems = []
        die_width, die_height = float(self.settings["die_width"]), float(self.settings["die_height"])
        sides = dict(zip(*[iter(tcl_words(self.settings["pin_sides"]))] * 2))
        spans = dict(zip(*[iter(tcl_words(self.settings["pin_spans"]))] * 2))
        for name, pin in sorted(self.design["pins"].items()):
            if pin["x"] is None:
                problems.append(f"{name} is not placed")
                continue
            distances = {"left": pin["x"], "right": die_width - pin["x"], "bottom": pin["y"], "top": die_height - pin["y"]}
            side = min(distances, key=distances.get)
            wanted = [edge for edge, patterns in sides.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split())]
            if not wanted:
                continue
            if side != wanted[0]:
                problems.append(f"{name} is on the {side} edge, not the {wanted[0]}")
            elif side in spans:
                begin, end = (float(value) for value in spans[side].split())
                if not begin - TOLERANCE <= pin["x"] <= end + TOLERANCE:
                    problems.append(f"{name} at x = {pin['x']:.3f} lies outside {begin:.2f} to {end:.2f} on the {side} edge")
            layer = int(pin["layer"][1:]) if pin["layer"] and pin["layer"][1:].isdigit() else None
            if layer is None or not 1 <= layer <= 7:
                problems.append(f"{name} is on {pin['layer']}, not M1 to M7")
        self.report("pin sides", problems)

    def check_layers(self):
        problems = []
        for setting in ("signal_layers", "clock_layers"):
            low, high = self.layer_range(self.settings[setting])
            if low < 1 or high > 7:
                problems.append(f"{setting} {self.settings[setting]} reaches beyond M1 to M7")
        for net, layers in self.design["routed_layers"].items():
            high = [layer for layer in layers if layer.startswith("M") and layer[1:].isdigit() and int(layer[1:]) > 7]
            if high:
                problems.append(f"signal net {net} is routed on {', '.join(sorted(high))}")
        self.report("signal routing layers", problems)

    def build_connectivity(self):
        self.driver = {}
        self.net_of = {}
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                master = self.macros.get(self.design["components"].get(instance, {}).get("master", ""))
                if master and master["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def master_of(self, instance):
        return self.design["components"][instance]["master"]

    def trace_back(self, instance, pin, through):
        """Follows a net back through cells whose masters match one of the given prefixes."""
        for _ in range(64):
            net = self.net_of.get((instance, pin))
            if net is None or net not in self.driver:
                return None
            instance, output = self.driver[net]
            if instance == "PIN":
                return ("PIN", output)
            master = self.master_of(instance)
            step = next((entry for prefix, entry in through if master.startswith(prefix)), None)
            if step is None:
                return (instance, output)
            pin = step
        return None

    def clock_of(self, flop):
        source = self.trace_back(flop, "CLK", [("ICG", "CLK"), ("BUF", "A"), ("CKINV", "A"), ("INV", "A"), ("HB", "A")])
        if source and source[0] == "PIN" and source[1] in CLOCK_PORTS:
            return source[1]
        return None

    def is_first_stage(self, flop, clocks):
        source = self.trace_back(flop, "D", [("BUF", "A"), ("INV", "A"), ("HB", "A")])
        if source is None:
            return False
        if source[0] == "PIN":
            return source[1] in RESET_PORTS
        return source[0] in clocks and clocks[source[0]] != clocks[flop]

    def check_chains(self):
        problems = []
        self.build_connectivity()
        flops = [name for name, component in self.design["components"].items() if component["master"].startswith("SDF")]
        plain = [name for name, component in self.design["components"].items() if re.match(r"(DFF|DHL|DLL)", component["master"])]
        if plain:
            problems.append(f"{len(plain)} flip-flops are not scan flops, such as {plain[0]}")
        clocks = {flop: self.clock_of(flop) for flop in flops}
        unclocked = [flop for flop, clock in clocks.items() if clock is None]
        if unclocked:
            problems.append(f"{len(unclocked)} scan flops are reached by neither clock, such as {unclocked[0]}")

        loads = defaultdict(list)
        for (instance, pin), net in self.net_of.items():
            loads[net].append((instance, pin))

        def reached(net):
            """Scan inputs and ports that a net reaches, also through port and repair buffers."""
            scan_inputs, ports, nets = [], [], [net]
            while nets:
                for instance, pin in loads[nets.pop()]:
                    if instance == "PIN":
                        ports.append(pin)
                    elif pin == "SI":
                        scan_inputs.append(instance)
                    elif re.match(r"(BUF|HB)", self.master_of(instance)) and pin == "A":
                        output = self.net_of.get((instance, "Y"))
                        if output is not None:
                            nets.append(output)
            return scan_inputs, ports

        chained = set()
        domains = defaultdict(int)
        chain_count = int(self.settings["scan_chains"])
        for chain in range(chain_count):
            net = self.net_of.get(("PIN", f"scan_in[{chain}]"))
            order = []
            ends = False
            while net is not None:
                scan_inputs, ports = reached(net)
                if f"scan_out[{chain}]" in ports:
                    ends = True
                    break
                if len(scan_inputs) != 1:
                    break
                flop = scan_inputs[0]
                if flop in order:
                    problems.append(f"chain {chain} loops at {flop}")
                    break
                order.append(flop)
                net = self.net_of.get((flop, "QN"))
            if not order or not ends:
                problems.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}] ({len(order)} flops found)")
                continue
            chain_clocks = {clocks[flop] for flop in order}
            if len(chain_clocks) != 1:
                problems.append(f"chain {chain} mixes clocks {sorted(str(clock) for clock in chain_clocks)}")
            else:
                domains[chain_clocks.pop()] += 1
            if self.is_first_stage(order[-1], clocks):
                problems.append(f"chain {chain} ends on the synchronizer first stage {order[-1]}")
            chained.update(order)
        if domains.get("clk", 0) != chain_count - 1 or domains.get("ring_clk", 0) != 1:
            problems.append(f"chains by clock: {dict(domains)}, expected {chain_count - 1} on clk and 1 on ring_clk")
        missing = [flop for flop in flops if flop not in chained]
        if missing:
            problems.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
        self.report("scan chains", problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        lefs = tcl_words(settings["cell_lefs"]) + [settings["macro_lef"]]
        macros = read_lef(lefs)
        design = read_def(arguments.def_file)
    except (OSError, RuntimeError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    checker = Checker(settings, design, macros)
    checker.check_utilization()
    checker.check_macros()
    checker.check_channels()
    checker.check_keepouts()
    checker.check_pins()
    checker.check_layers()
    checker.check_chains()

    failed = 0
    for name, problems in checker.results:
        print(f"{'FAIL' if problems else 'PASS'} {name}")
        for problem in problems:
            print(f"     {problem}")
        failed += bool(problems)
    if hasattr(checker, "utilization"):
        print(f"utilization {checker.utilization:.3f}")
    print(f"{len(checker.results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
