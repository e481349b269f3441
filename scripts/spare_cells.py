#!/usr/bin/env python3
"""Crete-SLL spare cells: spread check and hand-off list."""

import argparse
import collections
import csv
import re
import sys

import numpy

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
KINDS = {
    "sg13g2_nand2_1": "NAND2",
    "sg13g2_nor2_1": "NOR2",
    "sg13g2_inv_1": "inverter",
    "sg13g2_a21oi_1": "AOI21",
    "sg13g2_o21ai_1": "OAI21",
    "sg13g2_mux2_1": "MUX2",
    "sg13g2_xor2_1": "XOR2",
    "sg13g2_buf_4": "buffer",
    "sg13g2_sdfrbpq_1": "flip-flop",
}
FLOP = "sg13g2_sdfrbpq_1"


def read_sizes(lef_path):
    """Return the width and height of each cell of a LEF, in database units of 1 nm."""
    sizes = {}
    macro = None
    with open(lef_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[macro] = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
    return sizes


def read_components(def_path, sizes):
    """Return (name, master, x centre, y centre) of every placed standard cell of a DEF."""
    cells = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                sys.exit(f"unread component line: {line.strip()}")
            name, master, x, y, _ = match.groups()
            if master not in sizes:
                continue
            width, height = sizes[master]
            cells.append((name, master, int(x) + width // 2, int(y) + height // 2))
    if not cells:
        sys.exit(f"{def_path}: no placed standard cells")
    return cells


def is_spare(name):
    return name.startswith("spare_")


def is_function_spare(name, master):
    """A spare that a change can use: not a tie and not a flop group's clock buffer."""
    return is_spare(name) and master in KINDS and "_clock" not in name


def unit_of(name):
    """Return the unit of a cell name, the first level of its hierarchy."""
    name = name.replace("\\", "")
    return name.split(".")[0] if "." in name else "top level"


def read_used(path):
    """Spares that a change uses, from its edit list, and the role of each"""
    used = {}
    if path:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "use":
                    used[fields[1]] = fields[3]
    return used


def spread(args):
    sizes = read_sizes(args.lef)
    cells = read_components(args.def_file, sizes)
    used = read_used(args.used)
    function = [cell for cell in cells if (not is_spare(cell[0]) or cell[0] in used)
                and not cell[1].startswith("sg13g2_fill")]
    spares = [cell for cell in cells if is_function_spare(cell[0], cell[1]) and cell[0] not in used]
    if used:
        print(f"{len(used)} spares that the change uses count as function cells and are left out of the spares")
    print(f"{len(function)} function cells, {len(spares)} spares that a change can use, "
          f"{sum(1 for cell in cells if is_spare(cell[0])) - len(spares)} ties and clock buffers")
    places = numpy.array([(cell[2], cell[3]) for cell in function], dtype=numpy.int64)
    failed = False
    print(f"{'kind':10s} {'cell':18s} {'spares':>6s} {'bound um':>9s} {'median um':>10s} "
          f"{'95% um':>8s} {'max um':>8s}  farthest cell")
    for master, kind in KINDS.items():
        bound = args.flop_bound if master == FLOP else args.gate_bound
        spots = numpy.array([(cell[2], cell[3]) for cell in spares if cell[1] == master], dtype=numpy.int64)
        if len(spots) == 0:
            print(f"{kind:10s} {master:18s} {0:6d} {bound:9.1f}  no spare of this kind: FAIL")
            failed = True
            continue
        nearest = numpy.full(len(places), numpy.iinfo(numpy.int64).max)
        for spot in spots:
            nearest = numpy.minimum(nearest, numpy.abs(places - spot).sum(axis=1))
        worst = int(nearest.argmax())
        distance = nearest / 1000.0
        verdict = "" if distance.max() <= bound else "  FAIL"
        failed = failed or bool(verdict)
        over = int((distance > bound).sum())
        print(f"{kind:10s} {master:18s} {len(spots):6d} {bound:9.1f} {numpy.median(distance):10.1f} "
              f"{numpy.percentile(distance, 95):8.1f} {distance.max():8.1f}  {function[worst][0]}"
              f"{verdict}{f' ({over} cells over the bound)' if over else ''}")
    if args.record:
        print(f"spread of the unused spares: {'cells over a bound, listed above' if failed else 'every cell within the bounds'}"
              " (recorded, not judged)")
        return
    if failed:
        print("spread: FAIL")
        sys.exit(1)
    print("spread: PASS")


def listing(args):
    sizes = read_sizes(args.lef)
    cells = read_components(args.def_file, sizes)
    function = [cell for cell in cells if not is_spare(cell[0]) and not cell[1].startswith("sg13g2_fill")]
    places = numpy.array([(cell[2], cell[3]) for cell in function], dtype=numpy.int64)
    units = [unit_of(cell[0]) for cell in function]
    used = read_used(args.used)
    rows = []
    for name, master, x, y in cells:
        if not is_spare(name):
            continue
        if is_function_spare(name, master):
            kind = KINDS[master]
        elif "_clock" in name:
            kind = "clock buffer"
        elif "_tie_" in name:
            kind = "tie"
        else:
            sys.exit(f"unknown spare {name} ({master})")

        # Unit: the most common unit among the 20 nearest function cells
        distance = numpy.abs(places - numpy.array([x, y])).sum(axis=1)
        nearest = numpy.argsort(distance)[:20]
        unit = collections.Counter(units[index] for index in nearest).most_common(1)[0][0]
        row = (name, kind, master, f"{x / 1000.0:.2f}", f"{y / 1000.0:.2f}", unit)
        rows.append(row + (used.get(name, ""),) if args.used else row)
    with open(args.out, "w", newline="") as handle:
        handle.write("# Crete-SLL spare cells, written by scripts/spare_cells.py from the final DEF\n")
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "kind", "cell", "x_um", "y_um", "unit"] + (["used_for"] if args.used else []))
        writer.writerows(rows)
    counts = collections.Counter(row[1] for row in rows)
    print(f"{len(rows)} spare cells in {args.out}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the kit's standard-cell LEF")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("spread", help="distance from every function cell to the nearest spare of each kind")
    check.add_argument("--gate-bound", type=float, required=True, help="um, for the gate kinds")
    check.add_argument("--flop-bound", type=float, required=True, help="um, for the flip-flop")
    check.add_argument("--used", help="edit list of a change, whose spares are left out")
    check.add_argument("--record", action="store_true", help="print the figures without judging them")
    table = commands.add_parser("list", help="list of the spares for the hand-off")
    table.add_argument("--out", required=True)
    table.add_argument("--used", help="edit list of a change, whose spares are marked used")
    args = parser.parse_args()
    if args.command == "spread":
        spread(args)
    else:
        listing(args)


if __name__ == "__main__":
    main()
