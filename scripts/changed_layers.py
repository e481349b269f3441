#!/usr/bin/env python3
"""Layers whose shapes differ between two routed DEFs of one design"""

import argparse
import re
import sys
from pathlib import Path

ELEMENT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)(.*?)(?=(?:\bNEW\b|;|$))", re.S)


def read_via_layers(lef_paths, def_vias):
    """Layers of every via that the LEFs and the DEFs' VIAS sections define"""
    vias = {}
    for path in lef_paths:
        via = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0].upper() == "VIA" and len(fields) >= 2:
                via = fields[1]
                vias[via] = []
            elif fields[0] == "END" and len(fields) >= 2 and fields[1] == via:
                via = None
            elif via and fields[0] == "LAYER" and len(fields) >= 2:
                vias[via].append(fields[1].rstrip(";"))
    for section in def_vias:
        for name, lines in section.items():
            text = " ".join(lines)
            layers = []
            if "+ LAYERS" in text:
                layers = text.split("+ LAYERS", 1)[1].split()[:3]
            layers += re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text)
            vias[name] = layers
    return vias


def read_sections(path):
    """Routing of every net and special net, and the placement lines, by name"""
    sections = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}, "VIAS": {}}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(tuple(sections)):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                sections[section][current] = []
            if current is not None:
                sections[section][current].append(stripped)
    return sections


def elements(lines):
    """Wire, patch and via elements of a net's routing, each with its layer"""
    text = " ".join(lines)
    if "+ ROUTED" not in text and "+ FIXED" not in text and "+ COVER" not in text:
        return set()
    routing = text[text.index("+", text.index("- ") + 2):]
    found = set()
    for layer, body in ELEMENT.findall(routing):
        body = re.sub(r"\+ (SHAPE|USE|STYLE|WEIGHT|SOURCE)\s+\S+", "", body)
        found.add((layer, " ".join(body.split())))
    return found


def element_layers(element, vias):
    layer, body = element
    layers = {layer}
    for token in body.split():
        if token in vias:
            layers.update(vias[token])
        elif not re.match(r"^(-?\d+|\(|\)|\*|RECT|MASK|VIRTUAL|N|S|E|W|FN|FS|FE|FW|TAPER|TAPERRULE|CTS_NDR_\w+)$", token):
            raise SystemExit(f"unread routing token {token} in {layer} {body}")
    return layers


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", help="DEF after the change")
    parser.add_argument("--nets-on", nargs="*", help="list the start's nets that have shapes on these layers")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEFs")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--out", required=True, help="list of the changed layers")
    args = parser.parse_args(argv)

    start = read_sections(args.start)
    if args.nets_on is not None:
        vias = read_via_layers(args.lef, [start["VIAS"]])
        names = sorted(name.replace("\\", "") for name, lines in start["NETS"].items()
                       if any(element_layers(element, vias) & set(args.nets_on) for element in elements(lines)))
        Path(args.out).write_text("\n".join(names) + "\n")
        print(f"{len(names)} nets with shapes on {' '.join(args.nets_on)}: {args.out}")
        return 0
    final = read_sections(args.final)
    vias = read_via_layers(args.lef, [start["VIAS"], final["VIAS"]])

    # Cells and fill cells stay where they are
    if start["COMPONENTS"] != final["COMPONENTS"]:
        moved = sorted(set(start["COMPONENTS"].items()) ^ set(final["COMPONENTS"].items()))[:5]
        print(f"FAIL  cells differ from the start layout: {moved}")
        return 1

    # Shapes that differ, by layer, over every net and special net
    counts = {}
    nets = 0
    for section in ("NETS", "SPECIALNETS"):
        names = set(start[section]) | set(final[section])
        for name in names:
            before = elements(start[section].get(name, []))
            after = elements(final[section].get(name, []))
            if before == after:
                continue
            nets += 1
            for element in before ^ after:
                for layer in element_layers(element, vias):
                    counts[layer] = counts.get(layer, 0) + 1
    unknown = [via for via in vias if not vias[via]]
    if unknown:
        print(f"FAIL  vias without layers: {unknown[:5]}")
        return 1

    for layer, count in sorted(counts.items()):
        print(f"  {layer:10s} {count:6d} shapes differ")
    changed = sorted(counts)
    Path(args.out).write_text("\n".join(changed) + "\n")
    print(f"{nets} nets with other shapes, layers changed: {' '.join(changed) or 'none'}")
    held = sorted(set(args.held) & set(changed))
    if held:
        print(f"FAIL  held layers changed: {' '.join(held)}")
        return 1
    if args.held:
        print(f"PASS  held layers unchanged: {' '.join(args.held)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
