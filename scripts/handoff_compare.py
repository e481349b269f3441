#!/usr/bin/env python3
"""Hand-off views of two releases compared"""

import argparse
import collections
import re
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def strip_header(text):
    """Drop comment lines, which carry the writer's version and date"""
    return [line for line in text.splitlines() if not line.lstrip().startswith(("#", "/*", "*", "//"))]


def split_antenna(lines, pins):
    """The abstract without the antenna lines of some pins, and those lines by pin"""
    kept = []
    antenna = {}
    current = None
    for line in lines:
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "PIN":
            current = fields[1]
        elif len(fields) >= 2 and fields[0] == "END" and fields[1] == current:
            current = None
        if current in pins and fields and fields[0].startswith("ANTENNA"):
            antenna.setdefault(current, []).append(" ".join(fields))
            continue
        kept.append(line)
    return kept, antenna


def split_layout(lines):
    """The abstract without its obstructions and antenna lines, the obstruction shapes by
    layer, and the antenna lines by pin"""
    kept = []
    obstructions = collections.defaultdict(list)
    antenna = {}
    pin = None
    layer = None
    in_obstruction = False
    for line in lines:
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "PIN":
            pin = fields[1]
        elif len(fields) >= 2 and fields[0] == "END" and fields[1] == pin:
            pin = None
        if fields[:1] == ["OBS"]:
            in_obstruction = True
            continue
        if in_obstruction:
            if fields[:1] == ["END"] and len(fields) == 1:
                in_obstruction = False
            elif fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields:
                obstructions[layer].append(" ".join(fields))
            continue
        if pin is not None and fields and fields[0].startswith("ANTENNA"):
            antenna.setdefault(pin, []).append(" ".join(fields))
            continue
        kept.append(line)
    return kept, obstructions, antenna


def lef_pins(lines):
    """The abstract's size and its pins in order: direction, use and port shapes"""
    size = None
    pins = []
    pin = None
    layer = None
    for line in lines:
        fields = line.replace(";", " ").split()
        if fields[:1] == ["SIZE"]:
            size = (float(fields[1]), float(fields[3]))
        elif fields[:1] == ["PIN"] and pin is None:
            pin = {"name": fields[1], "direction": None, "use": None, "shapes": []}
        elif pin is not None and fields[:2] == ["END", pin["name"]]:
            pins.append(pin)
            pin = None
        elif pin is not None and fields[:1] == ["DIRECTION"]:
            pin["direction"] = fields[1]
        elif pin is not None and fields[:1] == ["USE"]:
            pin["use"] = fields[1]
        elif pin is not None and fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif pin is not None and fields[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            pin["shapes"].append((layer, x0, y0, x1, y1))
    return size, pins


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    if y1 >= size[1] - 1e-6:
        return "north"
    if y0 <= 1e-6:
        return "south"
    if x0 <= 1e-6:
        return "west"
    if x1 >= size[0] - 1e-6:
        return "east"
    return "inside"


def compare_outline(base_lines, new_lines, reason):
    """A new outline: pin names, order, directions, layers, shapes and edges must be equal;
    the size, pin positions, supply straps, obstructions and antenna figures are listed"""
    failed = False
    base_kept, base_obstructions, base_antenna = split_layout(base_lines)
    new_kept, new_obstructions, new_antenna = split_layout(new_lines)
    base_size, base_pins = lef_pins(base_kept)
    new_size, new_pins = lef_pins(new_kept)
    if base_size is None or new_size is None or not base_pins or not new_pins:
        sys.exit("FAIL  no size or no pins read from an abstract")
    print(f"NOTE  abstract: size {base_size[0]:g} x {base_size[1]:g} -> {new_size[0]:g} x {new_size[1]:g} um, "
          f"because {reason}")
    same_order = [pin["name"] for pin in base_pins] == [pin["name"] for pin in new_pins]
    print(f"{'PASS' if same_order else 'FAIL'}  abstract: {len(new_pins)} pins in the same order")
    failed |= not same_order
    base_by_name = {pin["name"]: pin for pin in base_pins}
    signal = [pin for pin in new_pins if pin["use"] not in ("POWER", "GROUND") and pin["name"] in base_by_name]
    kind_differs = [pin["name"] for pin in new_pins if pin["name"] in base_by_name and
                    (pin["direction"], pin["use"]) != (base_by_name[pin["name"]]["direction"], base_by_name[pin["name"]]["use"])]
    print(f"{'PASS' if not kind_differs else 'FAIL'}  abstract: directions and uses equal"
          + (f"; differ on {', '.join(kind_differs[:5])}" if kind_differs else ""))
    failed |= bool(kind_differs)

    def shapes(pin):
        return sorted((layer, round(x1 - x0, 4), round(y1 - y0, 4)) for layer, x0, y0, x1, y1 in pin["shapes"])
    shape_differs = [pin["name"] for pin in signal if shapes(pin) != shapes(base_by_name[pin["name"]])]
    print(f"{'PASS' if not shape_differs else 'FAIL'}  abstract: layers and shapes of {len(signal)} signal pins equal"
          + (f"; differ on {', '.join(shape_differs[:5])}" if shape_differs else ""))
    failed |= bool(shape_differs)
    edge_differs = [pin["name"] for pin in signal if {edge_of(shape, new_size) for shape in pin["shapes"]}
                    != {edge_of(shape, base_size) for shape in base_by_name[pin["name"]]["shapes"]}]
    print(f"{'PASS' if not edge_differs else 'FAIL'}  abstract: every signal pin on the same edge"
          + (f"; moved edge: {', '.join(edge_differs[:5])}" if edge_differs else ""))
    failed |= bool(edge_differs)
    for edge in ("north", "south"):
        for label, size, pins in (("base", base_size, [base_by_name[pin["name"]] for pin in signal]), ("new", new_size, signal)):
            placed = sorted((min(x0 for _, x0, _, _, _ in pin["shapes"]), pin["name"]) for pin in pins
                            if edge_of(pin["shapes"][0], size) == edge)
            if label == "base":
                base_order = [name for _, name in placed]
                base_span = (placed[0][0], placed[-1][0], len(placed)) if placed else None
            else:
                new_order = [name for _, name in placed]
                new_span = (placed[0][0], placed[-1][0], len(placed)) if placed else None
        same = base_order == new_order
        print(f"{'PASS' if same else 'FAIL'}  abstract: {len(new_order)} {edge} pins west to east in the same order")
        failed |= not same
        if base_span and new_span:
            print(f"NOTE  abstract: {edge} pins from x {base_span[0]:.2f} to {base_span[1]:.2f} um -> "
                  f"{new_span[0]:.2f} to {new_span[1]:.2f} um, because {reason}")
    for pin in new_pins:
        if pin["use"] in ("POWER", "GROUND") and pin["name"] in base_by_name:
            old = base_by_name[pin["name"]]["shapes"]
            layers = sorted({shape[0] for shape in pin["shapes"]})
            same_layers = layers == sorted({shape[0] for shape in old})
            print(f"{'PASS' if same_layers else 'FAIL'}  abstract: supply pin {pin['name']} on {', '.join(layers)}")
            failed |= not same_layers
            print(f"NOTE  abstract: supply pin {pin['name']} has {len(old)} -> {len(pin['shapes'])} straps, "
                  f"because {reason}")
    for layer in sorted(set(base_obstructions) | set(new_obstructions)):
        print(f"NOTE  abstract: obstructions on {layer}: {len(base_obstructions.get(layer, []))} -> "
              f"{len(new_obstructions.get(layer, []))} lines, because {reason}")
    differing = sorted(pin for pin in set(base_antenna) | set(new_antenna) if base_antenna.get(pin) != new_antenna.get(pin))
    print(f"NOTE  abstract: antenna figures of {len(differing)} of {len(set(base_antenna) | set(new_antenna))} pins "
          f"differ, because {reason}")
    return failed


def netlist_cells(path):
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(", Path(path).read_text(), re.M):
        cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


# Reference point at which every table is read: 0.1 ns of transition on each
# transition axis and 20 fF on each load axis, so that views whose tables the writer
# sampled at other index points compare all the same
REFERENCE_TRANSITION = 0.1
REFERENCE_LOAD = 0.02


def interpolate(axis, value):
    """Index of the lower point and the weight of the upper one, extrapolating linearly"""
    if len(axis) == 1:
        return 0, 0.0
    i = 0
    while i < len(axis) - 2 and value > axis[i + 1]:
        i += 1
    return i, (value - axis[i]) / (axis[i + 1] - axis[i])


def table_at_reference(variables, axes, values):
    """A table's value at the reference point, by linear interpolation on each axis"""
    points = [REFERENCE_LOAD if "capacitance" in variable else REFERENCE_TRANSITION for variable in variables]
    if len(axes) == 1:
        i, w = interpolate(axes[0], points[0])
        return values[i] + w * (values[i + 1] - values[i]) if len(axes[0]) > 1 else values[0]
    columns = len(axes[1])
    i, wi = interpolate(axes[0], points[0])
    j, wj = interpolate(axes[1], points[1])

    def at(row, column):
        return values[row * columns + column]
    i1 = i + 1 if len(axes[0]) > 1 else i
    j1 = j + 1 if columns > 1 else j
    low = at(i, j) + wj * (at(i, j1) - at(i, j))
    high = at(i1, j) + wj * (at(i1, j1) - at(i1, j))
    return low + wi * (high - low)


def liberty_arcs(path):
    """Each output or input pin's timing tables, keyed by pin, related pin and type, each
    read at the reference point, and each pin's capacitance"""
    text = Path(path).read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = [variable for _, variable in sorted(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))]
        axes = [[float(v) for v in re.findall(r"[-\d.]+(?:[eE][-+]?\d+)?", index)]
                for _, index in sorted(re.findall(r"index_(\d)\s*\(([^)]*)\)", body))]
        templates[name] = (variables, axes)
    pins = {}
    arcs = {}
    for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        pin = pin_match.group(1)
        depth = 1
        index = pin_match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[pin_match.end():index]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
        capacitance = re.search(r"\bcapacitance\s*:\s*([-\d.eE+]+)", body)
        pins[pin] = (direction.group(1) if direction else "", float(capacitance.group(1)) if capacitance else None)
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            depth = 1
            end = timing.end()
            while depth and end < len(body):
                depth += {"{": 1, "}": -1}.get(body[end], 0)
                end += 1
            group = body[timing.end():end]
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", group)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
            tables = []
            for table, template, table_values in re.findall(
                    r"(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^;]*)\)", group):
                values = [float(v) for v in re.findall(r"[-\d.]+(?:[eE][-+]?\d+)?", table_values)]
                if template == "scalar" and len(values) == 1:
                    tables.append((table, values[0]))
                    continue
                if template not in templates:
                    sys.exit(f"FAIL  {path}: table template {template} not found")
                variables, axes = templates[template]
                if len(values) != (len(axes[0]) if len(axes) == 1 else len(axes[0]) * len(axes[1])):
                    sys.exit(f"FAIL  {path}: a table of {template} has {len(values)} values for its index points")
                tables.append((table, table_at_reference(variables, axes, values)))
            key = (pin, related.group(1).strip() if related else "", kind.group(1) if kind else "combinational")
            arcs[key] = tables
    return pins, arcs


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="hand-off folder of the earlier release")
    parser.add_argument("--new", required=True, help="hand-off folder of this release")
    parser.add_argument("--top", default="crete_sll")
    parser.add_argument("--first-read", action="append", default=[],
                        help="an input that this release reads for the first time")
    parser.add_argument("--new-layout", metavar="REASON",
                        help="the new views come from a layout of their own: pins and pin order must "
                             "be equal, and the obstructions, antenna figures and netlist are listed")
    parser.add_argument("--new-outline", metavar="REASON",
                        help="the new views come from a layout on an outline of its own: pin names, order, "
                             "directions, layers, shapes and edges must be equal, and the size, pin positions, "
                             "straps, obstructions, antenna figures and netlist are listed")
    args = parser.parse_args(argv)
    if args.new_outline:
        args.new_layout = args.new_outline
    base = Path(args.base)
    new = Path(args.new)
    failed = False

    # Abstract and pin order must be equal, but for the antenna figures of an input that
    # this release reads for the first time
    first = set(args.first_read)
    for name in (f"{args.top}.lef", f"{args.top}_pin_order.txt"):
        for folder in (base, new):
            if not (folder / name).exists():
                sys.exit(f"FAIL  {folder / name} is missing")
        base_lines = strip_header((base / name).read_text())
        new_lines = strip_header((new / name).read_text())
        if name.endswith(".lef") and args.new_outline:
            failed |= compare_outline(base_lines, new_lines, args.new_outline)
            continue
        if name.endswith(".lef") and args.new_layout:
            base_lines, base_obstructions, base_antenna = split_layout(base_lines)
            new_lines, new_obstructions, new_antenna = split_layout(new_lines)
            for layer in sorted(set(base_obstructions) | set(new_obstructions)):
                same = base_obstructions.get(layer) == new_obstructions.get(layer)
                print(f"NOTE  {name}: obstructions on {layer} {'equal' if same else 'differ'}, "
                      f"{len(base_obstructions.get(layer, []))} -> {len(new_obstructions.get(layer, []))} lines"
                      + ("" if same else f", because {args.new_layout}"))
            differing = sorted(pin for pin in set(base_antenna) | set(new_antenna)
                               if base_antenna.get(pin) != new_antenna.get(pin))
            print(f"NOTE  {name}: antenna figures of {len(differing)} of {len(set(base_antenna) | set(new_antenna))} "
                  f"pins differ, because {args.new_layout}")
            for pin in differing[:5]:
                old = set(base_antenna.get(pin, []))
                new_set = set(new_antenna.get(pin, []))
                print(f"    {pin}: {'; '.join(sorted(old - new_set))} -> {'; '.join(sorted(new_set - old))}")
        elif name.endswith(".lef") and first:
            base_lines, base_antenna = split_antenna(base_lines, first)
            new_lines, new_antenna = split_antenna(new_lines, first)
            for pin in sorted(first):
                if base_antenna.get(pin) != new_antenna.get(pin):
                    print(f"NOTE  {name}: antenna figures of {pin} differ, because this release reads the "
                          f"input for the first time: {base_antenna.get(pin, [])} -> {new_antenna.get(pin, [])}")
        equal = base_lines == new_lines
        print(f"{'PASS' if equal else 'FAIL'}  {name}: {'equal' if equal else 'differs'} ({args.base} and {args.new})"
              + (", obstructions and antenna figures aside" if name.endswith(".lef") and args.new_layout
                 else f", antenna figures of {' '.join(sorted(first))} aside" if name.endswith(".lef") and first else ""))
        failed |= not equal

    # Netlist: cells added, removed and changed in master
    base_cells = netlist_cells(base / f"{args.top}.v")
    new_cells = netlist_cells(new / f"{args.top}.v")
    added = sorted(set(new_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(new_cells))
    resized = sorted(n for n in set(new_cells) & set(base_cells) if new_cells[n] != base_cells[n])
    print(f"netlist: {len(base_cells)} -> {len(new_cells)} cells, {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} of another master")
    if args.new_layout:
        masters = collections.Counter(new_cells.values())
        masters.subtract(collections.Counter(base_cells.values()))
        print(f"NOTE  netlist: a new synthesis and layout, because {args.new_layout}; masters whose count changed most:")
        for master, change in sorted(masters.items(), key=lambda item: -abs(item[1]))[:8]:
            print(f"    {master:24s} {change:+d}")
    else:
        for name in added:
            print(f"  + {new_cells[name]:20s} {name}")
        for name in removed:
            print(f"  - {base_cells[name]:20s} {name}")
        for name in resized:
            print(f"  ~ {base_cells[name]} -> {new_cells[name]} {name}")

    # Timing views: pins and arcs must be equal; the arcs' largest change is listed, and
    # tables that the view writer sampled at other points are counted apart
    for corner in CORNERS:
        name = f"{args.top}_{corner}.lib"
        base_pins, base_arcs = liberty_arcs(base / name)
        new_pins, new_arcs = liberty_arcs(new / name)
        if not base_arcs or not new_arcs:
            sys.exit(f"FAIL  no timing arcs read from {name}")
        same_pins = {p: d for p, (d, c) in base_pins.items()} == {p: d for p, (d, c) in new_pins.items()}
        failed |= not same_pins
        changed = []
        resampled = []
        missing = []
        for key in sorted(set(base_arcs) | set(new_arcs)):
            old_values = base_arcs.get(key)
            new_values = new_arcs.get(key)
            if (old_values is None or new_values is None) and old_values is None and key[0] in first:
                print(f"NOTE  {name}: arc {key[0]} from {key[1] or '-'} ({key[2]}) is new, because this release "
                      f"reads the input for the first time")
            elif old_values is None or new_values is None:
                missing.append(key)
            elif [table for table, _ in old_values] != [table for table, _ in new_values]:
                resampled.append(key)
            else:
                change, table, old_value, new_value = max(
                    (abs(b - a), table, a, b) for (table, a), (_, b) in zip(old_values, new_values))
                if change > 5e-5:
                    changed.append((change, key, table, old_value, new_value))
        failed |= bool(missing)
        capacitance = [(abs((new_pins[p][1] or 0) - (base_pins[p][1] or 0)), p) for p in new_pins if p in base_pins]
        capacitance_pin = max(capacitance)[1]
        largest = max(changed)[0] if changed else 0.0
        verdict = "PASS" if same_pins and not missing else "FAIL"
        print(f"{verdict}  {name}: pins {'equal' if same_pins else 'differ'}, {len(missing)} arcs in one view only, "
              f"{len(changed)} of {len(new_arcs)} arcs changed by at most {largest:.4f} ns at 0.1 ns and 20 fF, "
              f"{len(resampled)} with other tables, largest pin capacitance change {max(capacitance)[0]:.5f} pF "
              f"({capacitance_pin})")
        for change, key, table, old_value, new_value in sorted(changed, reverse=True)[:5]:
            print(f"    {key[0]} from {key[1] or '-'} ({key[2]}, {table}): {old_value:.4f} -> {new_value:.4f} ns")
    if failed:
        print("FAIL  hand-off views of the two releases differ where they must not")
        return 1
    if args.new_outline:
        print("PASS  pin names, order, edges, layers and shapes, pin order and timing-view pins equal to the "
              "earlier release, every arc in both views")
    elif args.new_layout:
        print("PASS  pins, pin order and timing-view pins equal to the earlier release, every arc in both views")
    else:
        print("PASS  abstract, pin order and timing-view pins equal to the earlier release, every arc in both views")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
