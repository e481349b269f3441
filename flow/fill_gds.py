# Crete-SLL metal and active fill

# Fill shapes on the kit's filler datatype go into the top cell of the streamed GDS, so
# that the block meets the kit's density rules on its own: Activ where no cell stands,
# Metal1 to Metal5 and TopMetal1 wherever the spacing to drawn metal allows. TopMetal2
# is left to the chip. Run by KLayout in batch mode, once a layer and then to merge:
#   -rd gds=STREAMED -rd layer=Metal2 -rd out=FILL     writes one layer's fill
#   -rd gds=STREAMED -rd merge="FILL FILL ..."         adds the fill to the streamed GDS

import sys
import klayout.db as db

FILLER_DATATYPE = 22
NOFILL_DATATYPE = 23
DIE_MARGIN = 1.0

# Each layer: drawn layer, clearance to its keep-out in um, and the passes of
# rectangles (width, height, space) in um, large ones first and smaller ones in what
# they leave. Filler shapes must be 1 to 5 um wide (TopMetal1 5 to 10), 0.42 um apart
# (TopMetal1 3) and 0.42 um from drawn metal (TopMetal1 3). Long rectangles lie along
# the layer's routing direction, between its wires. A pass marked "rows" puts its
# rectangles on the standard-cell rows, between the supply rails. Density must stay
# under 60%.
VERTICAL = [(3.0, 3.0, 0.45), (2.0, 2.0, 0.45), (1.0, 4.5, 0.45), (1.0, 2.0, 0.45), (1.0, 1.0, 0.45)]
HORIZONTAL = [(3.0, 3.0, 0.45), (2.0, 2.0, 0.45), (4.5, 1.0, 0.45), (2.0, 1.0, 0.45), (1.0, 1.0, 0.45)]
LAYERS = {
    "Activ": ((1, 0), 1.1, [(3.4, 3.4, 0.6), (1.2, 1.2, 0.6)]),
    "Metal1": ((8, 0), 0.45, [("rows", 4.6, 1.8, 0.45), (2.0, 2.0, 0.45), (1.0, 2.0, 0.45),
                              (2.0, 1.0, 0.45), (1.0, 1.0, 0.45)]),
    "Metal2": ((10, 0), 0.45, VERTICAL),
    "Metal3": ((30, 0), 0.45, HORIZONTAL),
    "Metal4": ((50, 0), 0.45, VERTICAL),
    "Metal5": ((67, 0), 0.45, [(3.0, 3.0, 0.6), (4.5, 1.0, 0.45)]),
    "TopMetal1": ((126, 0), 3.2, [(6.0, 6.0, 3.2)]),
}

# Metal1 rectangles on the rows go at the row pitch of the kit's cells
ROW_HEIGHT = 3.78

# Activ fill keeps its clearance from every cell outline, which covers its spacing to
# the cells' Activ, GatPoly, Cont and NWell. Metal1 to Metal4 inside an SRAM are the
# SRAM's own, so they get no fill.
CELL_LAYERS = {"Activ"}
SRAM_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}


def um(value):
    """Return a length in database units."""
    return int(round(value / layout.dbu))


def area_um2(region):
    """Return the merged area of a region in um2."""
    return region.merged().area() * layout.dbu ** 2


def fill_pass(cell, region, layer, width, height, pitch_x, pitch_y, origin, name):
    """Fill a region with rectangles on a grid, from the origin or, without one, placed
    anew in each free polygon; return the region that they take."""
    fill_cell = layout.create_cell(f"crete_sll_fill_{name}_{width:g}x{height:g}")
    left = (um(pitch_x) - um(width)) // 2
    bottom = (um(pitch_y) - um(height)) // 2
    shape = db.Box(left, bottom, left + um(width), bottom + um(height))
    fill_cell.shapes(layer).insert(shape)
    cell.fill_region(region, fill_cell.cell_index(), db.Box(0, 0, um(pitch_x), um(pitch_y)), origin)
    taken = db.Region()
    for inst in cell.each_inst():
        if inst.cell_index == fill_cell.cell_index():
            for array_inst in inst.cell_inst.each_trans():
                taken.insert(shape.transformed(array_inst))
    return taken


gds_file = globals().get("gds")
if not gds_file:
    sys.exit("fill_gds.py: give -rd gds=FILE")

# Read the streamed layout
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

# Merge the layers' fill into the streamed GDS
if globals().get("merge"):
    for fill_file in merge.split():
        layout.read(fill_file)
        print(f"  read {fill_file}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill_gds.py: {len(layout.top_cells())} top cells after the merge")
    layout.write(gds_file)
    print(f"wrote {gds_file} with fill")
    sys.exit(0)

name = globals().get("layer")
out_file = globals().get("out")
if name not in LAYERS or not out_file:
    sys.exit(f"fill_gds.py: give -rd layer=NAME (one of {', '.join(LAYERS)}) and -rd out=FILE")
(number, datatype), clearance, passes = LAYERS[name]
die = db.Region(top.bbox())
inner = die.sized(-um(DIE_MARGIN))
print(f"{name} fill of {gds_file}: die {top.bbox().width() * layout.dbu:.2f} x "
      f"{top.bbox().height() * layout.dbu:.2f} um")

# Collect the cell and SRAM outlines and the lowest row
cells = db.Region()
srams = db.Region()
for inst in top.each_inst():
    cells.insert(inst.bbox())
    if inst.cell.name.startswith("RM_IHPSG13_"):
        srams.insert(inst.bbox())
cells.merge()
srams.merge()
row_origin = min(inst.bbox().bottom for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_"))

# Find the free area away from the drawn shapes and the no-fill areas
drawn = db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
nofill = db.Region(top.begin_shapes_rec(layout.layer(number, NOFILL_DATATYPE)))
blocked = drawn.sized(um(clearance)) + nofill
if name in CELL_LAYERS:
    blocked += cells.sized(um(clearance))
if name in SRAM_LAYERS:
    blocked += srams.sized(um(clearance))
free = inner - blocked

# Fill in passes into a layout of its own, with a top cell of the same name
fill_top = layout.create_cell("crete_sll_fill_top")
filler = layout.layer(number, FILLER_DATATYPE)
filled = db.Region()
for fill in passes:
    if fill[0] == "rows":
        _, width, height, space = fill
        origin = db.Point(0, row_origin)
        taken = fill_pass(fill_top, free, filler, width, height, width + space, ROW_HEIGHT, origin, name)
    else:
        width, height, space = fill
        taken = fill_pass(fill_top, free, filler, width, height, width + space, height + space, None, name)
    filled += taken
    free -= taken.sized(um(space))
    print(f"  {width:g} x {height:g} um: {area_um2(taken):.0f} um2")
density = 100.0 * (area_um2(drawn) + area_um2(filled)) / area_um2(die)
print(f"  {name}: drawn {area_um2(drawn):.0f} um2, fill {area_um2(filled):.0f} um2, density {density:.2f}%")

# Write the fill alone, under the streamed top cell's name
options = db.SaveLayoutOptions()
options.clear_cells()
options.add_cell(fill_top.cell_index())
top_name = top.name
top.name = "crete_sll_streamed"
fill_top.name = top_name
layout.write(out_file, options)
print(f"wrote {out_file}")
