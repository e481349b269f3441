#!/usr/bin/env python3
"""Crete-SLL ECO cells picture"""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture as picture  # noqa: E402

NEW = (214, 39, 40)
LINK = (31, 119, 180)
CELL = (200, 200, 200)
EDGE = (150, 150, 150)
SRAM = (90, 90, 90)


def net_members(path, names):
    """Cells on each net that reaches one of the named cells"""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no NETS section")
    nets = []
    for statement in section.group(1).split(";"):
        statement = statement.split("+ ROUTED")[0]
        members = [cell.replace("\\", "") for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        if any(member in names for member in members):
            nets.append(members)
    return nets


def draw_line(image, x0, y0, x1, y1, ink):
    steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
    xs = np.clip(np.rint(np.linspace(x0, x1, steps)).astype(int), 0, image.shape[1] - 1)
    ys = np.clip(np.rint(np.linspace(y0, y1, steps)).astype(int), 0, image.shape[0] - 1)
    image[ys, xs] = ink


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="names of the cells that the ECO added, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--margin", type=float, default=40.0, help="um around the new cells")
    parser.add_argument("--title", default="Crete-SLL ECO cells")
    parser.add_argument("--label", default="new cells", help="what the marked cells are, for the title line")
    parser.add_argument("--stdcell-lef", default=os.path.join(picture.KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--sram-lef-dir", default=os.path.join(picture.KIT, "sg13g2_sram", "lef"))
    args = parser.parse_args()

    sram_lefs = [os.path.join(args.sram_lef_dir, name) for name in sorted(os.listdir(args.sram_lef_dir))
                 if name.endswith(".lef")]
    sizes, _ = picture.read_lef([args.stdcell_lef] + sram_lefs)
    units, die, components, unplaced = picture.read_def(args.def_file)
    with open(args.cells) as handle:
        names = {line.strip().replace("\\", "") for line in handle if line.strip()}

    # Frame the new cells
    boxes = {}
    for name, master, x, y, orientation in components:
        if master not in sizes:
            sys.exit(f"{args.def_file}: no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (master, x / units, y / units, x / units + width, y / units + height)
    missing = names - set(boxes)
    if missing:
        sys.exit(f"{args.def_file}: ECO cells not placed: {sorted(missing)[:5]}")
    x0 = min(boxes[n][1] for n in names) - args.margin
    y0 = min(boxes[n][2] for n in names) - args.margin
    x1 = max(boxes[n][3] for n in names) + args.margin
    y1 = max(boxes[n][4] for n in names) + args.margin
    scale = args.width / (x1 - x0)
    title_height = 22
    height = int((y1 - y0) * scale) + title_height + 8
    image = np.full((height, args.width, 3), 255.0)

    def to_pixels(x, y):
        return (x - x0) * scale, height - 1 - (y - y0) * scale

    # Draw the cells in the frame, fill left out, and the new cells on top
    for name, (master, bx0, by0, bx1, by1) in boxes.items():
        if bx1 < x0 or bx0 > x1 or by1 < y0 or by0 > y1 or master.startswith("sg13g2_fill"):
            continue
        px0, py1 = to_pixels(max(bx0, x0), max(by0, y0))
        px1, py0 = to_pixels(min(bx1, x1), min(by1, y1))
        px0, py0 = int(px0), max(int(py0), title_height + 8)
        px1, py1 = max(int(px1), px0 + 1), max(int(py1), py0 + 1)
        if name in names:
            continue
        if master.startswith("RM_"):
            picture.draw_frame(image, px0, py0, px1, py1, SRAM, 2)
            continue
        image[py0:py1, px0:px1] = CELL
        picture.draw_frame(image, px0, py0, px1, py1, EDGE)

    # Draw a line from each new cell to every other cell on its nets
    centres = {name: ((box[1] + box[3]) / 2, (box[2] + box[4]) / 2) for name, box in boxes.items()}
    links = 0
    for members in net_members(args.def_file, names):
        if len(members) > 16:
            continue
        for new in (m for m in members if m in names):
            for other in members:
                if other == new or other not in centres:
                    continue
                ox, oy = centres[other]
                if x0 <= ox <= x1 and y0 <= oy <= y1:
                    draw_line(image, *to_pixels(*centres[new]), *to_pixels(*centres[other]), LINK)
                    links += 1
    for name in names:
        master, bx0, by0, bx1, by1 = boxes[name]
        px0, py1 = to_pixels(bx0, by0)
        px1, py0 = to_pixels(bx1, by1)
        image[int(py0):max(int(py1), int(py0) + 2), int(px0):max(int(px1), int(px0) + 2)] = NEW

    picture.draw_text(image, f"{args.title}: {len(names)} {args.label} in red, their nets in blue",
                      6, 4, 16, (0, 0, 0))
    picture.write_png(args.out, image)
    print(f"wrote {args.out}: {len(names)} {args.label}, {links} links, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
