#!/usr/bin/env python3
"""Crete-SLL spare cells picture"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture as picture  # noqa: E402

CELL = (205, 205, 205)
GATE = (214, 39, 40)
UNIT = (255, 140, 0)
FLOP = (31, 90, 200)
INK = (40, 40, 40)
MARK = 5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the kit's standard-cell LEF")
    parser.add_argument("--clusters", required=True, help="cluster list of the spare stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", default="Crete-SLL spare cells")
    parser.add_argument("--sram-lef-dir", default=os.path.join(picture.KIT, "sg13g2_sram", "lef"))
    args = parser.parse_args()

    # Read the layout and the origin of each cluster
    sram_lefs = [os.path.join(args.sram_lef_dir, name) for name in sorted(os.listdir(args.sram_lef_dir))
                 if name.endswith(".lef")]
    sizes, _ = picture.read_lef([args.lef] + sram_lefs)
    units, die, components, unplaced = picture.read_def(args.def_file)
    origins = {}
    with open(args.clusters) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                origins[fields[0]] = fields[1]
    die_x0, die_y0, die_x1, die_y1 = die
    scale = (args.width - 16) / (die_x1 - die_x0)
    title_height = 34
    plot_height = int((die_y1 - die_y0) * scale)
    height = title_height + plot_height + 8
    image = np.full((height, args.width, 3), 255.0)

    def to_pixels(x, y):
        return 8 + (x - die_x0) * scale, title_height + plot_height - (y - die_y0) * scale

    # Draw the function cells in grey and the SRAMs framed, and collect the spares by cluster
    centres = {}
    for name, master, x, y, orientation in components:
        if master not in sizes:
            sys.exit(f"{args.def_file}: no LEF size for {master}")
        width, height_um = sizes[master]
        x0, y1 = to_pixels(x, y)
        x1, y0 = to_pixels(x + width * units, y + height_um * units)
        if master.startswith("RM_"):
            picture.draw_frame(image, int(x0), int(y0), int(x1), int(y1), INK, 2)
            continue
        if master.startswith("sg13g2_fill"):
            continue
        if name.startswith("spare_"):
            # The first of two clock buffers stands at the clock net that it taps, away from its group
            if not name.endswith("_clock_0"):
                cluster = "_".join(name.split("_")[:2])
                centres.setdefault(cluster, []).append(((x0 + x1) / 2, (y0 + y1) / 2))
            continue
        image[int(y0):max(int(y1), int(y0) + 1), int(x0):max(int(x1), int(x0) + 1)] = CELL
    if not centres:
        sys.exit(f"{args.def_file}: no spare cells")
    missing = sorted(set(centres) - set(origins))
    if missing:
        sys.exit(f"{args.clusters}: no origin for {missing[:5]}")

    # Mark each cluster at the middle of its cells
    counts = {"gate": 0, "unit": 0, "flop": 0}
    for cluster, points in centres.items():
        cx = sum(point[0] for point in points) / len(points)
        cy = sum(point[1] for point in points) / len(points)
        if cluster.startswith("spare_g"):
            ink, kind = FLOP, "flop"
        elif origins[cluster] in ("lattice", "cover"):
            ink, kind = GATE, "gate"
        else:
            ink, kind = UNIT, "unit"
        counts[kind] += 1
        x, y = int(cx), int(cy)
        image[max(y - MARK, 0):y + MARK + 1, max(x - MARK, 0):x + MARK + 1] = ink
        picture.draw_frame(image, x - MARK, y - MARK, x + MARK + 1, y + MARK + 1, INK)

    # Outline the die, title and legend
    picture.draw_frame(image, 7, title_height - 1, args.width - 8, title_height + plot_height + 1, INK)
    picture.draw_text(image, args.title, 8, 3, 14, INK)
    x = 8
    for ink, text in ((GATE, f"gate cluster ({counts['gate']})"), (UNIT, f"unit cluster ({counts['unit']})"),
                      (FLOP, f"flop group ({counts['flop']})")):
        image[21:31, x:x + 10] = ink
        picture.draw_frame(image, x, 21, x + 10, 31, INK)
        picture.draw_text(image, text, x + 16, 19, 12, INK)
        x += 28 + picture.text_width(text, 12)
    picture.write_png(args.out, image)
    print(f"wrote {args.out}: {counts['gate']} gate clusters, {counts['unit']} unit clusters, "
          f"{counts['flop']} flop groups, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
