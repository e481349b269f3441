#!/usr/bin/env python3
"""Crete-SLL layout picture by unit."""

import argparse
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import numpy as np

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")

# Drawn groups in legend order: key, legend text, colour
GROUPS = [
    ("front", "ingress and CORDIC", "#e0a000"),
    ("vote", "vote lanes, theta table", "#d62728"),
    ("crossbar", "crossbar", "#ff8c1a"),
    ("bank0", "bank 0 controller", "#1f5fb4"),
    ("bank1", "bank 1 controller", "#17b8cf"),
    ("bank2", "bank 2 controller", "#7b3fb0"),
    ("bank3", "bank 3 controller", "#e36fc0"),
    ("peak", "peak extractor", "#2ca02c"),
    ("linker", "linker", "#8c564b"),
    ("result", "result queue, egress", "#009c8c"),
    ("bist", "BIST bus", "#202060"),
    ("top", "reset pipe, top level", "#c8b070"),
    ("clock", "clock tree", "#505050"),
    ("repair", "repair and port buffers", "#b4b4b4"),
    ("spare", "spare cells", "#000000"),
]

# Table rows: key, text, drawn group
ROWS = [
    ("ingress", "ingress", "front"),
    ("cordic", "CORDIC", "front"),
    ("lanes", "vote lanes", "vote"),
    ("theta", "theta table", "vote"),
    ("sequencer", "vote sequencer", "vote"),
    ("crossbar", "crossbar", "crossbar"),
    ("bank0", "bank 0 controller", "bank0"),
    ("bank1", "bank 1 controller", "bank1"),
    ("bank2", "bank 2 controller", "bank2"),
    ("bank3", "bank 3 controller", "bank3"),
    ("peak", "peak extractor", "peak"),
    ("linker", "linker", "linker"),
    ("event_buffer", "event buffer control", "linker"),
    ("result", "result queue and egress", "result"),
    ("bist", "BIST bus", "bist"),
    ("reset", "reset pipe", "top"),
    ("top", "top-level logic", "top"),
    ("clock", "clock tree", "clock"),
    ("repair", "repair buffers", "repair"),
    ("hold", "hold delay cells", "repair"),
    ("port", "port buffers", "repair"),
    ("tie", "ties", "repair"),
    ("diode", "antenna diodes", "repair"),
    ("spare", "spare cells, their ties and clock buffers", "spare"),
]
ROW_GROUP = {key: group for key, _, group in ROWS}

UNIT_ROWS = {
    "ingress": "ingress",
    "cordic": "cordic",
    "peak_extractor": "peak",
    "linker": "linker",
    "result_queue": "result",
    "bist_bus": "bist",
    "reset_pipe": "reset",
    "g_bank[0]": "bank0",
    "g_bank[1]": "bank1",
    "g_bank[2]": "bank2",
    "g_bank[3]": "bank3",
}
REPAIR_NAMES = re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length|remap|split|clone|wire)\d")
PORT_NAMES = re.compile(r"(input|output)\d|scan_out_buffer_")
TOP_NAMES = re.compile(r"_\d+_$")

# Repair buffers and the clock tree sit among the cells of every unit, so they count less
# in a pixel's colour. A pixel is in full colour from 35% cell cover, well under the
# placement's average, so that the spread of a unit shows rather than its row gaps.
NEUTRAL_WEIGHT = 0.4
FULL_DENSITY = 0.35
BACKGROUND = (255, 255, 255)
INK = (40, 40, 40)
SRAM_FILL = (226, 229, 236)
PIN_EDGE = 5


def colour(text):
    return tuple(int(text[i:i + 2], 16) for i in (1, 3, 5))


def read_lef(paths):
    """Return the size of each macro, and for blocks the edge that the signal pins touch."""
    sizes = {}
    pin_edges = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            if not re.search(r"^\s*CLASS\s+BLOCK", body, re.M):
                continue
            touches = {"bottom": 0, "top": 0}
            for pin in re.findall(r"^\s*PIN\s.*?^\s*END\s", body, re.M | re.S):
                if "USE SIGNAL" not in pin:
                    continue
                for rect in re.findall(r"RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;", pin):
                    y0, y1 = float(rect[0]), float(rect[1])
                    touches["bottom"] += y0 <= 0.01
                    touches["top"] += y1 >= height - 0.01
            pin_edges[name] = max(touches, key=touches.get) if max(touches.values()) else None
    return sizes, pin_edges


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)
    components = []
    unplaced = 0
    for statement in section.group(1).split(";"):
        match = placed.search(statement)
        if match:
            name, master, x, y, orientation = match.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y), orientation))
        elif statement.strip():
            unplaced += 1
    return units, die, components, unplaced


def classify(name, master):
    if "." in name:
        unit, rest = name.split(".", 1)
        if unit == "vote_unit":
            if rest.startswith("u_crossbar."):
                return "crossbar"
            if rest.startswith("u_theta_table."):
                return "theta"
            if rest.startswith("g_lane["):
                return "lanes"
            return "sequencer"
        if unit == "linker" and rest.startswith("u_event_buffer."):
            return "event_buffer"
        return UNIT_ROWS.get(unit)
    if name.startswith("spare_"):
        return "spare"
    if name.startswith(("clkbuf_", "clkload", "clock_root")):
        return "clock"
    if "tie" in master:
        return "tie"
    if "antenna" in master:
        return "diode"
    if name.startswith("hold"):
        return "hold"
    if PORT_NAMES.match(name):
        return "port"
    if REPAIR_NAMES.match(name):
        return "repair"
    if TOP_NAMES.match(name):
        return "top"
    return None


def orientation_flips_y(orientation):
    return orientation in ("S", "FS")


def sram_label(name):
    bank = re.match(r"g_bank\[(\d+)\]", name)
    if bank:
        return ["accumulator", f"bank {bank.group(1)}"]
    if "event_buffer" in name:
        return ["event buffer"]
    if name.startswith("result_queue."):
        return ["chain table"]
    return [name.split(".")[0]]


def text_coverage(text, height):
    """Return the glyph coverage of text, height pixels per line, as a 2-D array."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text.upper(), 0.001, 10.0)
    region.merge()
    pixel = round(8000 / height)
    box = region.bbox()
    columns = box.right // pixel + 2
    rows = height + 3
    raster = region.rasterize(db.Point(0, -2 * pixel), db.Vector(pixel, pixel), columns, rows)
    return np.clip(np.array(raster)[::-1] / (pixel * pixel), 0.0, 1.0)


def draw_text(image, text, x, y, height, ink, anchor="left"):
    coverage = text_coverage(text, height)
    rows, columns = coverage.shape
    if anchor == "centre":
        x -= columns // 2
        y -= rows // 2
    x0, y0 = max(x, 0), max(y, 0)
    x1, y1 = min(x + columns, image.shape[1]), min(y + rows, image.shape[0])
    if x1 <= x0 or y1 <= y0:
        return
    alpha = coverage[y0 - y:y1 - y, x0 - x:x1 - x, None]
    image[y0:y1, x0:x1] = image[y0:y1, x0:x1] * (1 - alpha) + np.array(ink) * alpha


def text_width(text, height):
    return text_coverage(text, height).shape[1]


def box_filter(array):
    padded = np.pad(array, [(1, 1), (1, 1)] + [(0, 0)] * (array.ndim - 2), mode="edge")
    rows, columns = array.shape[:2]
    return sum(padded[i:i + rows, j:j + columns] for i in range(3) for j in range(3)) / 9


def draw_frame(image, x0, y0, x1, y1, ink, width=1):
    image[y0:y0 + width, x0:x1] = ink
    image[y1 - width:y1, x0:x1] = ink
    image[y0:y1, x0:x0 + width] = ink
    image[y0:y1, x1 - width:x1] = ink


def write_png(path, image):
    pixels = np.clip(np.rint(image), 0, 255).astype(np.uint8)
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--title", default="Crete-SLL cells by unit")
    parser.add_argument("--stdcell-lef", default=os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--sram-lef-dir", default=os.path.join(KIT, "sg13g2_sram", "lef"))
    args = parser.parse_args()
    start = time.time()

    # Read the design
    print(f"reading {args.def_file}", flush=True)
    units, die, components, unplaced = read_def(args.def_file)
    if unplaced:
        sys.exit(f"{unplaced} components without a placement")
    masters = {master for _, master, _, _, _ in components}
    sram_lefs = [os.path.join(args.sram_lef_dir, master + ".lef") for master in sorted(masters)
                 if os.path.exists(os.path.join(args.sram_lef_dir, master + ".lef"))]
    print(f"reading cell sizes from {args.stdcell_lef} and {len(sram_lefs)} SRAM LEFs", flush=True)
    sizes, pin_edges = read_lef([args.stdcell_lef] + sram_lefs)
    missing = sorted(masters - set(sizes))
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing)}")
    print(f"  {len(components)} components, {len(masters)} masters", flush=True)

    # Sort the cells into units
    boxes = {key: db.Region() for key, _, _ in GROUPS}
    count = {key: 0 for key, _, _ in ROWS}
    area = {key: 0.0 for key, _, _ in ROWS}
    srams = []
    orientations = {}
    fill_count = 0
    unknown = []
    for name, master, x, y, orientation in components:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if master in pin_edges:
            srams.append((name, master, box))
            orientations[name] = orientation
            continue
        if "_fill_" in master or "_decap_" in master:
            fill_count += 1
            continue
        row = classify(name, master)
        if row is None:
            unknown.append(name)
            continue
        count[row] += 1
        area[row] += width * height
        boxes[ROW_GROUP[row]].insert(box)
    if unknown:
        sys.exit(f"{len(unknown)} cells of no known unit, such as {', '.join(unknown[:5])}")
    print(f"  {sum(count.values())} cells, {len(srams)} SRAMs, {fill_count} fill cells left out", flush=True)

    # Report the units
    total_count = sum(count.values())
    total_area = sum(area.values())
    print(f"{'unit':26s} {'cells':>7s} {'area um2':>11s} {'share':>6s}")
    for key, text, _ in ROWS:
        if count[key]:
            print(f"{text:26s} {count[key]:7d} {area[key]:11.1f} {100 * area[key] / total_area:5.1f}%")
    print(f"{'all cells':26s} {total_count:7d} {total_area:11.1f} {100.0:5.1f}%")
    for name, master, box in sorted(srams, key=lambda entry: entry[0]):
        print(f"  SRAM {' '.join(sram_label(name)):22s} {master:34s} {box.width() * box.height() / units ** 2:11.1f} um2")

    # Lay out the picture
    die_x0, die_y0, die_x1, die_y1 = die
    pixel = -(-(die_x1 - die_x0) // (args.width - 2 * 8))
    plot_width = -(-(die_x1 - die_x0) // pixel)
    plot_height = -(-(die_y1 - die_y0) // pixel)
    margin = (args.width - plot_width) // 2
    label_height = max(10, args.width // 64)
    title_height = label_height + 2
    title_band = title_height + 12
    swatch = label_height

    # Fit the legend in as many columns as the width allows
    legend_pitch = label_height + 7
    entries = [(text, colour(ink)) for _, text, ink in GROUPS] + [("SRAM pin edge", None)]
    for legend_columns in (4, 3, 2, 1):
        legend_rows = -(-len(entries) // legend_columns)
        widths = [0] * legend_columns
        for index, (text, _) in enumerate(entries):
            column = index // legend_rows
            widths[column] = max(widths[column], swatch + 6 + text_width(text, label_height))
        gap = (plot_width - sum(widths)) // max(legend_columns - 1, 1)
        if gap >= 16:
            break

    legend_top = title_band + plot_height + 10
    picture_height = legend_top + legend_rows * legend_pitch + 6
    image = np.empty((picture_height, args.width, 3))
    image[:] = BACKGROUND

    # Rasterize each unit's cells
    print(f"rasterizing at {pixel / units:.2f} um per pixel into {plot_width} x {plot_height}", flush=True)
    weighted = np.zeros((plot_height, plot_width, 3))
    weight = np.zeros((plot_height, plot_width))
    coverage = np.zeros((plot_height, plot_width))
    for key, _, ink in GROUPS:
        if boxes[key].is_empty():
            continue
        raster = np.array(boxes[key].rasterize(db.Point(die_x0, die_y0), db.Vector(pixel, pixel), plot_width, plot_height))
        share = raster[::-1] / (pixel * pixel)
        factor = NEUTRAL_WEIGHT if key in ("clock", "repair") else 1.0
        weighted += (factor * share)[:, :, None] * np.array(colour(ink))
        weight += factor * share
        coverage += share

    # Smooth over 3 x 3 pixels, then blend the colours by density over the background
    weighted, weight, coverage = (box_filter(array) for array in (weighted, weight, coverage))
    mixed = weighted / np.maximum(weight, 1e-12)[:, :, None]
    alpha = np.clip(coverage / FULL_DENSITY, 0.0, 1.0)[:, :, None]
    plot = image[title_band:title_band + plot_height, margin:margin + plot_width]
    plot[:] = plot * (1 - alpha) + mixed * alpha

    # Draw the SRAMs with their roles
    for name, master, box in srams:
        x0 = margin + (box.left - die_x0) // pixel
        x1 = margin + -(-(box.right - die_x0) // pixel)
        y0 = title_band + plot_height - -(-(box.top - die_y0) // pixel)
        y1 = title_band + plot_height - (box.bottom - die_y0) // pixel
        image[y0:y1, x0:x1] = SRAM_FILL
        draw_frame(image, x0, y0, x1, y1, INK, 2)
        edge = pin_edges[master]
        if edge and orientation_flips_y(orientations[name]):
            edge = "top" if edge == "bottom" else "bottom"
        if edge == "top":
            image[y0:y0 + PIN_EDGE, x0:x1] = INK
        elif edge == "bottom":
            image[y1 - PIN_EDGE:y1, x0:x1] = INK
        lines = sram_label(name)
        centre_y = (y0 + y1) // 2 - (len(lines) - 1) * (label_height + 4) // 2
        for index, line in enumerate(lines):
            draw_text(image, line, (x0 + x1) // 2, centre_y + index * (label_height + 4), label_height + 2, INK, "centre")

    # Outline the die and add the title
    draw_frame(image, margin - 1, title_band - 1, margin + plot_width + 1, title_band + plot_height + 1, INK)
    draw_text(image, args.title, margin, 5, title_height, INK)
    size_text = f"die {(die_x1 - die_x0) / units:.2f} x {(die_y1 - die_y0) / units:.2f} um"
    size_width = text_width(size_text, label_height)
    if text_width(args.title, title_height) + size_width + 16 <= plot_width:
        draw_text(image, size_text, margin + plot_width - size_width, 7, label_height, INK)

    # Draw the legend
    for index, (text, ink) in enumerate(entries):
        row, column = index % legend_rows, index // legend_rows
        x = margin + sum(widths[:column]) + column * gap
        y = legend_top + row * legend_pitch
        image[y:y + swatch, x:x + swatch] = ink or SRAM_FILL
        draw_frame(image, x, y, x + swatch, y + swatch, INK)
        if ink is None:
            image[y + swatch - 3:y + swatch, x:x + swatch] = INK
        draw_text(image, text, x + swatch + 6, y - 1, label_height, INK)

    # Write the picture
    write_png(args.out, image)
    print(f"wrote {args.out}, {args.width} x {picture_height} px, {os.path.getsize(args.out) // 1024} kB, "
          f"in {time.time() - start:.1f} s", flush=True)


if __name__ == "__main__":
    main()
