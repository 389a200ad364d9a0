#!/usr/bin/env python3
"""Copy of the metal netlist for a checker that pairs registers by name: each spare flip-flop that the change uses as
a register of the patched RTL takes that register's name from the synthesized netlist, and each spare flip-flop that
clones an existing register (same D net, a clock leaf of the same clock) hands its loads to that register's QN net and
is left without a load, since the checker finds no partner for a second copy of one register."""
import csv
import re
import sys

REGISTERS = {
    "beat_tlast": "u_in_pack.beat_tlast",
    "tlast_wrong": "u_in_pack.tlast_wrong",
    "tlast_flag": "u_ctrl.tlast_flag",
    "tlast_meta": "u_ring.u_tlast_sync.meta",
    "tlast_sync": "u_ring.u_tlast_sync.q",
}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: metal_rename.py METAL_NETLIST USED SYNTH_NETLIST")
    netlist, used_file, synth = sys.argv[1:]
    synth_text = open(synth).read()
    renames = {}
    for row in csv.DictReader(open(used_file), delimiter="\t"):
        register = REGISTERS.get(row["role"])
        if register is None:
            continue
        found = set(re.findall(r"\\(" + re.escape(register) + r"\$_[A-Z0-9_]+_) ", synth_text))
        if len(found) != 1:
            sys.exit(f"metal_rename: {register} is {len(found)} instances in {synth}")
        renames[row["instance"]] = found.pop()
    if len(renames) != len(REGISTERS):
        sys.exit(f"metal_rename: {len(renames)} of {len(REGISTERS)} registers found among the used spares")

    text = open(netlist).read()
    statements = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        statements[match.group(2)] = pins
    for row in csv.DictReader(open(used_file), delimiter="\t"):
        if not row["role"].startswith("clone_") or not row["master"].startswith("SDF"):
            continue
        pins = statements[row["instance"]]
        originals = [name for name, other in statements.items()
                     if other.get("D") == pins["D"] and name != row["instance"] and "QN" in other]
        if len(originals) != 1:
            sys.exit(f"metal_rename: {row['instance']} shares its D net with {len(originals)} flip-flops")
        clone_net = pins["QN"]
        register_net = statements[originals[0]]["QN"]
        loads = len(re.findall(r"\(" + re.escape(clone_net) + r"\)", text)) - 1
        text = re.sub(r"(\.QN\()" + re.escape(clone_net) + r"\)", r"\g<1>" + clone_net + "_unloaded)", text, count=1)
        text = re.sub(r"\(" + re.escape(clone_net) + r"\)", "(" + register_net.replace("\\", "\\\\") + ")", text)
        text = text.replace(f"wire {clone_net};", f"wire {clone_net}_unloaded;")
        print(f"metal_rename: {row['instance']} clones {originals[0]}: {loads} loads moved to {register_net}",
              file=sys.stderr)
    for spare, register in renames.items():
        text, count = re.subn(r"(\s)" + re.escape(spare) + r"(\s+\()", r"\1\\" + register.replace("\\", "\\\\") + r" \2", text)
        if count != 1:
            sys.exit(f"metal_rename: {spare} is {count} instances in {netlist}")
        print(f"metal_rename: {spare} -> {register}", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
