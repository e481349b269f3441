# Crete-SLL fill strips: a last fill pass for a layout whose routing leaves a layer short
# of the kit's global density after flow/fill_gds.py

# fill_gds.py fills each layer with rectangles on grids, which leave the free area that
# is narrower than their pitch. This pass takes what is left of a layer's free area, at
# fill_gds.py's clearances, keeps the parts in which a square of the minimum filler width
# fits, cuts them into pieces no longer than the maximum filler width, and writes them as
# filler: short strips along the routing channels and the rims of the grids. Pieces that
# would break the filler width, space or notch rules are dropped. Run by KLayout in batch
# mode, after fill_gds.py has written the layer's fill and before the merge:
#   -rd gds=STREAMED -rd layer=Metal2 -rd fill=FILL -rd out=STRIPS

import sys
import klayout.db as db

FILLER_DATATYPE = 22
NOFILL_DATATYPE = 23
DIE_MARGIN = 1.0

# Each layer: drawn layer, clearance to drawn metal and between filler shapes, and the
# filler width limits, in um (the kit's MFil.a2 and MFil.c, and M2Fil.a1 and M2Fil.b
# for Metal2 to Metal5), with fill_gds.py's 0.45 um of clearance, and the layer's routing
# direction, along which the strips are cut into rectangles
LAYERS = {
    "Metal2": ((10, 0), 0.45, 1.0, 5.0, "vertical"),
    "Metal3": ((30, 0), 0.45, 1.0, 5.0, "horizontal"),
    "Metal4": ((50, 0), 0.45, 1.0, 5.0, "vertical"),
}
SPACE = 0.42


def um(value):
    """Return a length in database units."""
    return int(round(value / layout.dbu))


def area_um2(region):
    """Return the merged area of a region in um2."""
    return region.merged().area() * layout.dbu ** 2


gds_file = globals().get("gds")
fill_file = globals().get("fill")
out_file = globals().get("out")
name = globals().get("layer")
if not gds_file or not fill_file or not out_file or name not in LAYERS:
    sys.exit(f"fill_strips.py: give -rd gds=FILE -rd fill=FILE -rd out=FILE -rd layer=NAME "
             f"(one of {', '.join(LAYERS)})")
(number, datatype), clearance, min_width, max_width, direction = LAYERS[name]

# Read the streamed layout and the layer's fill
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
fill_layout = db.Layout()
fill_layout.read(fill_file)
if abs(fill_layout.dbu - layout.dbu) > 1e-12:
    sys.exit("fill_strips.py: the fill and the streamed layout differ in database unit")
fill_top = fill_layout.top_cell()
filler_index = fill_layout.find_layer(number, FILLER_DATATYPE)
fill = db.Region() if filler_index is None else db.Region(fill_top.begin_shapes_rec(filler_index))

die = db.Region(top.bbox())
inner = die.sized(-um(DIE_MARGIN))
srams = db.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith("RM_IHPSG13_"):
        srams.insert(inst.bbox())
srams.merge()
drawn = db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
nofill = db.Region(top.begin_shapes_rec(layout.layer(number, NOFILL_DATATYPE)))

# What is left: away from drawn metal, the SRAMs, the no-fill areas and the grids' fill
free = inner - drawn.sized(um(clearance)) - srams.sized(um(clearance)) - nofill - fill.sized(um(clearance))
free.merge()

# Keep the parts that a square of the minimum width fits in
half = um(min_width / 2.0)
strips = free.sized(-half).sized(half) & free
strips.merge()

# Cut the strips into pieces whose extent stays within the maximum filler width in both
# directions (the kit's MFil.a2 bounds a filler polygon's box), on tiles of that size
# with fill_gds.py's 0.45 um between them, and keep again the parts that a square of the
# minimum width fits in
bbox = top.bbox()
pitch = um(max_width + clearance)
tile = um(max_width)
tiles = db.Region()
for x in range(bbox.left, bbox.right, pitch):
    for y in range(bbox.bottom, bbox.top, pitch):
        tiles.insert(db.Box(x, y, x + tile, y + tile))
pieces = strips & tiles
strips = pieces.sized(-half).sized(half) & pieces
strips.merge()
found = strips.count()

# Drop polygons that break the filler rules: width under the minimum, a box over the
# maximum width, space or notch under the minimum
bad = db.Region()
bad += strips.width_check(um(min_width)).polygons()
bad += strips.space_check(um(SPACE)).polygons()
bad += strips.notch_check(um(SPACE)).polygons()
too_wide = strips.with_bbox_max(um(max_width) + 1, None)
strips = strips - strips.interacting(bad)
strips = strips - too_wide
strips.merge()
density_before = 100.0 * (area_um2(drawn) + area_um2(fill)) / area_um2(die)
density_after = 100.0 * (area_um2(drawn) + area_um2(fill) + area_um2(strips)) / area_um2(die)
print(f"{name} strips of {gds_file}: {strips.count()} of {found} pieces kept, "
      f"{area_um2(strips):.0f} um2")
print(f"  {name}: density {density_before:.2f}% with the grids' fill, {density_after:.2f}% with the strips")

# Write the strips alone, as rectangles along the routing direction (the fill timing
# reads rectangles), under the streamed top cell's name
mode = db.Polygon.TD_vtrapezoids if direction == "vertical" else db.Polygon.TD_htrapezoids
rectangles = strips.decompose_trapezoids_to_region(mode)
if any(not polygon.is_box() for polygon in rectangles.each()):
    sys.exit(f"fill_strips.py: a {name} strip is no rectangle after the cut")
out = db.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(top.name)
out_shapes = out_top.shapes(out.layer(number, FILLER_DATATYPE))
for polygon in rectangles.each():
    out_shapes.insert(polygon.bbox())
print(f"  {rectangles.count()} rectangles")
out.write(out_file)
print(f"wrote {out_file}")
