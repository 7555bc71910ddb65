import os
import sys

import pya


def setting(name, default=None):
    value = globals().get(name) or os.environ.get(name.upper()) or default
    if value is None:
        sys.exit(f"gds: no value for {name}")
    return value


platform_dir = setting("platform_dir")
def_file = os.path.abspath(setting("def_file"))
gds_file = os.path.abspath(setting("gds_file"))
lef_files = setting("lef_files").split()
cell_gds = setting("cell_gds").split()

# technology
# the platform's layer map is used, but the LEF files are given with full
# paths, because the .lyt counts its own from the DEF's folder and a DEF read
# from elsewhere then loses its vias with only a warning
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(name) for name in lef_files]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# design, cells as instances
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: {def_file} read, top {top.name}, {layout.cells()} cells")

# cell layouts
# every standard cell is replaced by its own layout
library = pya.Layout()
for name in cell_gds:
    library.read(name)
replaced = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced.add(cell.cell_index())
print(f"gds: {len(replaced)} cells replaced by their layouts")

# memories
# the memories have no layout, so their cells stay empty as in the stock flow.
# Their LEF abstract puts a supply pin 24 nm from each signal pin on M4, which
# the deck would read as a spacing fault of every wire that ends on a pin
memories = ("fakeram_256x64", "fakeram7_256x32")
for cell in layout.each_cell():
    if cell.name in memories:
        cell.clear_shapes()

# block pins
# pin shapes of the top come on the pin datatype only, so each is drawn on its
# metal too, where the deck traces the ports. The memories keep theirs on the
# pin datatype, because their signal pins stand 24 nm from their supply pins
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    metal = layout.layer(info.layer, 0)
    top.shapes(metal).insert(top.shapes(index))

missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty()]
if missing:
    print(f"gds: cells without shapes: {' '.join(sorted(missing)[:20])}")

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
