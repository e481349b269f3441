#!/usr/bin/env python3
"""Crete-SLL fill shapes and timing tables."""

import argparse
import os
import sys

import klayout.db as db

# Fill layers of the GDS on the kit's filler datatype. Activ is counted but not
# extracted, because the extraction rules know no layer below Metal1.
FILLER_DATATYPE = 22
FILL_LAYERS = {
    "Activ": 1,
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
}
EXTRACTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
STATES = ["bare", "filled"]


def write_shapes(gds, shapes_file, counts_file):
    """Write every fill rectangle of the extracted layers in nm, and the count and area
    of each layer's fill."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    scale = 0.001 / layout.dbu
    if abs(scale - round(scale)) > 1e-9:
        sys.exit(f"{gds}: database unit {layout.dbu} um is no divisor of 1 nm")
    die_area = top.bbox().width() * top.bbox().height() * layout.dbu ** 2
    print(f"read {gds}: top cell {top.name}, die {top.bbox().width() * layout.dbu:.2f} x "
          f"{top.bbox().height() * layout.dbu:.2f} um")
    total = 0
    with open(shapes_file, "w") as shapes, open(counts_file, "w") as counts:
        shapes.write(f"# written by scripts/fill_timing.py from {gds}\n")
        counts.write(f"# written by scripts/fill_timing.py from {gds}\n")
        for name, number in FILL_LAYERS.items():
            index = layout.find_layer(number, FILLER_DATATYPE)
            count = 0
            area = 0
            if index is not None:
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    shape = iterator.shape()
                    if not shape.is_box():
                        sys.exit(f"{gds}: a {name} fill shape is no rectangle")
                    box = shape.box.transformed(iterator.trans())
                    area += box.area()
                    if name in EXTRACTED:
                        edges = [round(value / scale) for value in (box.left, box.bottom, box.right, box.top)]
                        shapes.write(f"{name} {edges[0]} {edges[1]} {edges[2]} {edges[3]}\n")
                    count += 1
                    iterator.next()
            area_um2 = area * layout.dbu ** 2
            counts.write(f"{name} {count} {area_um2:.1f} {100.0 * area_um2 / die_area:.2f}\n")
            print(f"  {name:<10} {count:7d} shapes, {area_um2:10.0f} um2, "
                  f"{100.0 * area_um2 / die_area:5.2f}% of the die")
            if name in EXTRACTED:
                total += count
    if not total:
        sys.exit(f"{gds}: no fill on datatype {FILLER_DATATYPE}")
    print(f"wrote {shapes_file}: {total} rectangles")


def read_result(path):
    """Return the figures and endpoint slacks of one mode and corner."""
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    figures = {}
    endpoints = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "endpoint" and len(words) == 4:
                slack = float(words[2])
                endpoints[words[1]][words[3]] = min(slack, endpoints[words[1]].get(words[3], slack))
            elif len(words) == 2:
                figures[words[0]] = words[1]
            else:
                sys.exit(f"{path}: cannot read line {line.strip()!r}")
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "clock_arrival", "slew_violations",
                "capacitance_violations"):
        if key not in figures:
            sys.exit(f"{path}: no {key}")
    if not endpoints["max"] or not endpoints["min"]:
        sys.exit(f"{path}: no endpoint slacks")
    return {key: float(figures[key]) for key in figures if key not in ("mode", "corner", "spef")}, endpoints


def wire_capacitance(path):
    """Return the total net capacitance of a SPEF in pF, scaled by its C_UNIT."""
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    unit = None
    total = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if words[2] != "PF":
                    sys.exit(f"{path}: capacitance unit {words[2]}")
                unit = float(words[1])
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if unit is None or not nets:
        sys.exit(f"{path}: no C_UNIT or no net")
    return total * unit, nets


def endpoint_changes(bare, filled):
    """Return the largest loss of slack at one endpoint, that endpoint, and the lowest
    slack with fill among the endpoints that lose."""
    if set(bare) != set(filled):
        sys.exit("the runs without and with fill time different endpoints")
    loss, endpoint = min((filled[name] - bare[name], name) for name in bare)
    losing = [filled[name] for name in bare if filled[name] < bare[name]]
    return loss, endpoint, min(losing) if losing else None


def write_table(folder, report_file):
    """Collect the figures of both runs into one report."""
    lines = ["# written by scripts/fill_timing.py", ""]

    lines.append("Fill shapes (GDS datatype 22)")
    counts_file = os.path.join(folder, "fill_counts.txt")
    if not os.path.isfile(counts_file):
        sys.exit(f"missing {counts_file}")
    lines.append(f"  {'layer':<10} {'shapes':>8} {'area um2':>11} {'of die':>7}  extracted")
    with open(counts_file) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            name, count, area, share = line.split()
            lines.append(f"  {name:<10} {int(count):8d} {float(area):11.0f} {share:>6}%  "
                         f"{'yes' if name in EXTRACTED else 'no'}")
    lines.append("")

    lines.append("Net capacitance, pF (coupling counted in full)")
    lines.append(f"  {'corner':<16} {'without':>9} {'with':>9} {'change':>8}")
    for corner in CORNERS:
        bare, nets = wire_capacitance(os.path.join(folder, f"bare_{corner}.spef"))
        filled, filled_nets = wire_capacitance(os.path.join(folder, f"filled_{corner}.spef"))
        if nets != filled_nets:
            sys.exit(f"{corner}: {nets} nets without fill and {filled_nets} with")
        lines.append(f"  {corner:<16} {bare:9.2f} {filled:9.2f} {100.0 * (filled - bare) / bare:+7.2f}%")
    lines.append("")

    lines.append("Slack, ns: worst (WNS) and total negative (TNS) without and with fill, the largest")
    lines.append("loss at one endpoint, and the lowest slack with fill of an endpoint that loses")
    lines.append(f"  {'mode':<5} {'corner':<16} {'check':<6} {'WNS':>9} {'with':>9} {'change':>8} "
                 f"{'TNS':>8} {'with':>8} {'loss':>8} {'lowest':>8}")
    endpoints = []
    arrivals = []
    limits = []
    misses = []
    for mode in MODES:
        for corner in CORNERS:
            bare, bare_ends = read_result(os.path.join(folder, f"bare_{corner}_{mode}.slack"))
            filled, filled_ends = read_result(os.path.join(folder, f"filled_{corner}_{mode}.slack"))
            for check, side in (("setup", "max"), ("hold", "min")):
                loss, endpoint, lowest = endpoint_changes(bare_ends[side], filled_ends[side])
                wns = bare[check + "_wns"]
                filled_wns = filled[check + "_wns"]
                lowest_text = "none" if lowest is None else f"{lowest:.4f}"
                lines.append(f"  {mode:<5} {corner:<16} {check:<6} {wns:9.4f} {filled_wns:9.4f} "
                             f"{filled_wns - wns:+8.4f} {bare[check + '_tns']:8.4f} {filled[check + '_tns']:8.4f} "
                             f"{loss:+8.4f} {lowest_text:>8}")
                endpoints.append(f"  {mode:<5} {corner:<16} {check:<6} {endpoint}")
                if filled_wns < 0.0:
                    misses.append(f"{mode} {corner} {check} {filled_wns:.4f} ns with fill")
            arrivals.append(f"  {mode:<5} {corner:<16} {bare['clock_arrival']:9.4f} {filled['clock_arrival']:9.4f} "
                            f"{filled['clock_arrival'] - bare['clock_arrival']:+8.4f}")
            limits.append(f"  {mode:<5} {corner:<16} {int(bare['slew_violations']):9d} {int(filled['slew_violations']):9d} "
                          f"{int(bare['capacitance_violations']):9d} {int(filled['capacitance_violations']):9d}")
    lines.append("")
    lines.append("Endpoint of the largest loss")
    lines.extend(endpoints)
    lines.append("")
    lines.append("Mean clock arrival at the registers, ns")
    lines.append(f"  {'mode':<5} {'corner':<16} {'without':>9} {'with':>9} {'change':>8}")
    lines.extend(arrivals)
    lines.append("")
    lines.append("Slew and capacitance violations against the Liberty and constraint limits")
    lines.append(f"  {'mode':<5} {'corner':<16} {'slew':>9} {'with':>9} {'cap':>9} {'with':>9}")
    lines.extend(limits)
    with open(report_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    print(f"wrote {report_file}")

    # Fail where the fill takes any check below zero
    if misses:
        print("FAIL: timing with the fill misses: " + ", ".join(misses))
        sys.exit(1)
    print("PASS: every mode and corner meets setup and hold with the fill")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    shapes = commands.add_parser("shapes", help="list the fill rectangles of a filled GDS")
    shapes.add_argument("--gds", required=True)
    shapes.add_argument("--out", required=True, help="rectangles, one a line")
    shapes.add_argument("--counts", required=True, help="count and area of each layer")
    table = commands.add_parser("table", help="collect the timing runs into a report")
    table.add_argument("--dir", required=True)
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "shapes":
        write_shapes(args.gds, args.out, args.counts)
    else:
        write_table(args.dir, args.out)


if __name__ == "__main__":
    main()
