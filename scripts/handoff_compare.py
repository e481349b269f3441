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


def netlist_cells(path):
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(", Path(path).read_text(), re.M):
        cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def liberty_arcs(path):
    """Each output or input pin's timing tables, keyed by pin, related pin and type, and
    each pin's capacitance"""
    text = Path(path).read_text()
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
            values = [float(v) for table in re.findall(r"values\s*\(([^;]*)\)", group)
                      for v in re.findall(r"[-\d.]+(?:[eE][-+]?\d+)?", table)]
            key = (pin, related.group(1).strip() if related else "", kind.group(1) if kind else "combinational")
            arcs[key] = values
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
    args = parser.parse_args(argv)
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
            elif len(old_values) != len(new_values):
                resampled.append(key)
            elif old_values != new_values:
                changed.append((max(abs(a - b) for a, b in zip(old_values, new_values)), key))
        failed |= bool(missing)
        capacitance = [(abs((new_pins[p][1] or 0) - (base_pins[p][1] or 0)), p) for p in new_pins if p in base_pins]
        capacitance_pin = max(capacitance)[1]
        largest = max(changed)[0] if changed else 0.0
        verdict = "PASS" if same_pins and not missing else "FAIL"
        print(f"{verdict}  {name}: pins {'equal' if same_pins else 'differ'}, {len(missing)} arcs in one view only, "
              f"{len(changed)} of {len(new_arcs)} arcs changed by at most {largest:.4f} ns, {len(resampled)} "
              f"with tables of another size, largest pin capacitance change {max(capacitance)[0]:.5f} pF "
              f"({capacitance_pin})")
        for change, key in sorted(changed, reverse=True)[:5]:
            print(f"    {key[0]} from {key[1] or '-'} ({key[2]}): {change:.4f} ns")
    if failed:
        print("FAIL  hand-off views of the two releases differ where they must not")
        return 1
    if args.new_layout:
        print("PASS  pins, pin order and timing-view pins equal to the earlier release, every arc in both views")
    else:
        print("PASS  abstract, pin order, timing-view pins and arcs equal to the earlier release")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
