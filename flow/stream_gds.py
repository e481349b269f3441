# Crete-SLL GDS stream

import os
import sys

import klayout.db as db

flow_dir = os.environ["FLOW_DIR"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
final_dir = os.path.join(flow_dir, "final")
def_file = os.environ.get("STREAM_DEF", os.path.join(final_dir, "crete_sll.def"))
gds_file = os.environ.get("STREAM_GDS", os.path.join(final_dir, "crete_sll.gds"))
srams = os.environ["SRAM_MASTERS"].split()

# Take the reader settings from the kit's technology. The LEF files and the layer
# map are given as absolute paths, because the technology's own paths count from
# the DEF's folder and a missed LEF loses the vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"),
    os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
] + [os.path.join(kit, f"libs.ref/sg13g2_sram/lef/{sram}.lef") for sram in srams]
lefdef.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
lefdef.read_lef_with_def = False
for path in lefdef.lef_files + [lefdef.map_file]:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")

# Use the drawn layouts of the cells and SRAMs in place of their LEF views
cell_layouts = []
for path in [os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")] + \
        [os.path.join(kit, f"libs.ref/sg13g2_sram/gds/{sram}.gds") for sram in srams]:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
    print(f"read {path}: {layout.cells()} cells")
lefdef.macro_layouts = cell_layouts

# Read the DEF
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}")

# Check that every placed cell has its drawn layout and every via its cuts
drawn = set()
for cell_layout in cell_layouts:
    drawn.update(cell.name for cell in cell_layout.each_cell())
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
missing = sorted(name for name in used if name not in drawn and not name.startswith("VIA"))
if missing:
    sys.exit(f"cells without a drawn layout: {', '.join(missing)}")
via_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0)}
for name, (number, datatype) in via_layers.items():
    index = layout.find_layer(number, datatype)
    count = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"{name}: {count} shapes")
    if name in ("Via1", "Via2") and not count:
        sys.exit(f"no {name} in the layout: the router's vias were lost")

# Write the GDS
layout.write(gds_file)
print(f"wrote {gds_file}: {len(used)} cell masters, {layout.cells()} cells")
