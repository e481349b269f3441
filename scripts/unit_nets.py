#!/usr/bin/env python3
"""Crete-SLL nets between units, from a synthesized netlist.

Counts the nets that join cells of two or more units, for the channel counts of the
floorplan plan (specification, section Compact outline). Each net is counted once for
each pair of units it joins; the SRAMs and the pins of the north
and south edges count as units of their own. The
synthesized netlist has no repair buffers, so a net counts as the wire the router must
carry between the units, before any repair splits it.
"""

import argparse
import importlib.util
import os
import re
import sys
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("unit_picture", os.path.join(HERE, "..", "flow", "unit_picture.py"))
unit_picture = importlib.util.module_from_spec(spec)
spec.loader.exec_module(unit_picture)

SRAM_UNITS = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": None,
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "event buffer SRAM",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": "event buffer SRAM",
    "RM_IHPSG13_1P_256x64_c2_bm_bist": "chain table SRAM",
}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]:]+|\{[^}]*\}|\d+'[bh][0-9a-fA-F]+)\s*\)")


def unit_of(name, master):
    if master in SRAM_UNITS:
        bank = re.match(r"g_bank\[(\d+)\]", name)
        return f"bank {bank.group(1)} SRAM" if bank else SRAM_UNITS[master]
    unit = unit_picture.classify(name, master)
    return unit or "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--min", type=int, default=8, help="list pairs with at least this many nets")
    parser.add_argument("--cut", action="append", default=[],
                        help="units on one side of a cut, comma-separated: count the nets that join both sides")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    module = re.search(r"^module\s+crete_sll\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"{args.netlist}: no module crete_sll")
    body = module.group(1)
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.add(name.strip())

    units_of_net = defaultdict(set)
    instances = 0
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances += 1
        unit = unit_of(name.lstrip("\\").strip(), master)
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            members = [m.strip() for m in net.strip("{}").split(",")] if net.startswith("{") else [net]
            for member in members:
                if member and not re.match(r"\d+'[bh]", member):
                    units_of_net[member].add(unit)
    if instances < 1000:
        sys.exit(f"{args.netlist}: only {instances} instances read")
    for net in list(units_of_net):
        base = re.sub(r"\[\d+\]$", "", net)
        if base in ports:
            units_of_net[net].add("south pins" if base.startswith(("scan_", "bist_")) else "north pins")

    pairs = Counter()
    for net, units in units_of_net.items():
        units = sorted(units)
        for i, a in enumerate(units):
            for b in units[i + 1:]:
                pairs[(a, b)] += 1
    print(f"{instances} instances, {len(units_of_net)} nets, "
          f"{sum(1 for units in units_of_net.values() if len(units) > 1)} joining two units or more")
    print(f"{'unit':28s} {'unit':28s} {'nets':>6s}")
    for (a, b), count in sorted(pairs.items(), key=lambda item: -item[1]):
        if count >= args.min:
            print(f"{a:28s} {b:28s} {count:6d}")
    known = {unit for units in units_of_net.values() for unit in units}
    for cut in args.cut:
        side = set(cut.split(","))
        unknown = side - known
        if unknown:
            sys.exit(f"--cut names no unit of the netlist: {', '.join(sorted(unknown))}")
        crossing = sum(1 for units in units_of_net.values() if units & side and units - side)
        print(f"cut {cut}: {crossing} nets join both sides")
    return 0


if __name__ == "__main__":
    sys.exit(main())
