#!/usr/bin/env python3
"""Crete-SLL cell count by unit and by kind."""

import argparse
import collections
import re
import sys

# Units by the first part of the instance name
UNITS = [
    ("ingress", "ingress"),
    ("cordic", "CORDIC"),
    ("vote_unit.g_lane", "vote lanes"),
    ("vote_unit.u_theta_table", "theta table"),
    ("vote_unit.u_crossbar", "crossbar"),
    ("vote_unit", "vote sequencer"),
    ("g_bank[0]", "bank controller 0"),
    ("g_bank[1]", "bank controller 1"),
    ("g_bank[2]", "bank controller 2"),
    ("g_bank[3]", "bank controller 3"),
    ("peak_extractor", "peak extractor"),
    ("linker.g_engine", "link engine"),
    ("linker.u_event_buffer", "event buffer"),
    ("linker", "linker"),
    ("result_queue", "egress"),
    ("bist_bus", "BIST bus"),
    ("reset_pipe", "reset pipeline"),
]

# Cells that the layout flow adds, by instance name or master
KINDS = [
    ("spare cells, ties and clock buffers", lambda name, master: name.startswith("spare_")),
    ("scan-out buffers", lambda name, master: name.startswith("scan_out_buffer_")),
    ("clock tree", lambda name, master: name.startswith(("clkbuf_", "clkload", "clock_root"))),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d", name)),
    ("hold delay cells", lambda name, master: name.startswith("hold")),
    ("ties", lambda name, master: master.startswith("sg13g2_tie")),
    ("antenna diodes", lambda name, master: master == "sg13g2_antennanp"),
    ("setup and slew repair", lambda name, master: re.match(
        r"(rebuffer|fanout|load_slew|max_cap|max_length|remap|split|clone|wire|eco_)", name)),
]
FILLERS = re.compile(r"sg13g2_(fill|decap)_")


def read_components(path):
    """Return (name, master) of every placed cell of a DEF or Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            sys.exit(f"{path}: no COMPONENTS section")
        cells = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)
    else:
        cells = [(name, master) for master, name in
                 re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(", text, re.M)]
    if not cells:
        sys.exit(f"{path}: no cells")
    return [(name.replace("\\", ""), master) for name, master in cells
            if not FILLERS.match(master) and not master.startswith("RM_IHPSG13_")]


def unit_of(name):
    for prefix, label in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    args = parser.parse_args()

    # Read both views
    print(f"reading {args.synth} and {args.def_file}")
    synthesized = read_components(args.synth)
    placed = read_components(args.def_file)
    synthesized_names = {name for name, _ in synthesized}

    # Count the synthesized cells and flops by unit
    synthesized_units = collections.Counter()
    flops = collections.Counter()
    for name, master in synthesized:
        unit = unit_of(name) or "top level"
        synthesized_units[unit] += 1
        flops[unit] += bool(re.match(r"sg13g2_s?df", master))

    # Count the placed cells by kind, and by unit for those from synthesis
    kinds = collections.Counter()
    units = collections.Counter()
    for name, master in placed:
        kind = next((label for label, test in KINDS if test(name, master)), None)
        if kind is None and name in synthesized_names:
            kind = "from synthesis"
            units[unit_of(name) or "top level"] += 1
        elif kind is None:
            kind = "other"
        kinds[kind] += 1
    kept = kinds["from synthesis"]
    removed = len(synthesized) - kept

    # Report
    print(f"\nsynthesized cells {len(synthesized)}, placed cells {len(placed)}")
    print(f"\n{'kind':36s} {'cells':>7s}")
    for label in ["from synthesis"] + [label for label, _ in KINDS] + ["other"]:
        print(f"{label:36s} {kinds[label]:7d}")
    print(f"{'synthesized, removed':36s} {-removed:7d}")
    print(f"\n{'unit':42s} {'synthesized':>11s} {'flops':>6s} {'placed':>7s} {'share':>6s}")
    for _, label in UNITS + [(None, "top level")]:
        print(f"{label:42s} {synthesized_units[label]:11d} {flops[label]:6d} {units[label]:7d} "
              f"{100.0 * units[label] / len(placed):5.1f}%")
    print(f"{'all units':42s} {len(synthesized):11d} {sum(flops.values()):6d} {kept:7d} "
          f"{100.0 * kept / len(placed):5.1f}%")
    if kinds["other"]:
        sys.exit(f"{kinds['other']} placed cells of no known kind")


if __name__ == "__main__":
    main()
