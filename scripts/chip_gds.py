# ============================================================================
# chip_gds.py  --  chip GDS from the routed DEF and cell layouts
# ============================================================================
import os
import sys

import klayout.db as db

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
tech_dir = kit + "/libs.tech/klayout/tech"
views = kit + "/libs.ref"
def_file = os.environ["DEF"]
seal_file = os.environ["SEAL"]
out_file = os.environ["GDS"]
core_lef = os.path.abspath(os.environ["CORE_LEF"])
core_gds = os.environ.get("CORE_GDS", "")
# the bond pad's LEF and GDS come with the flow's platform for the kit
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
# Every macro is first drawn from its LEF. Cells with a layout are emptied
# and read again from it below, so only a block without a GDS keeps its
# abstract (pins and obstructions).
tech = db.Technology()
tech.load(tech_dir + "/sg13g2.lyt")
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = tech_dir + "/sg13g2.map"
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    views + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    views + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    views + "/sg13g2_io/lef/sg13g2_io.lef",
    platform + "/lef/bondpad_70x70.lef",
    core_lef,
]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = False
lefdef.produce_lef_labels = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
sources = [
    views + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    views + "/sg13g2_io/gds/sg13g2_io.gds",
    platform + "/gds/bondpad_70x70.gds",
]
if core_gds and os.path.exists(core_gds):
    sources.append(core_gds)
else:
    print(f"note: no core GDS at '{core_gds}', so bbrx_core is drawn from its abstract")

# The kit's SRAM layouts hold some empty cells of their own (edge and corner
# placeholders); only cells that no library draws count as missing.
drawn = set()
empty_in_library = set()
for source in sources:
    library = db.Layout()
    library.read(source)
    drawn.update(cell.name for cell in library.each_cell())
    empty_in_library.update(cell.name for cell in library.each_cell() if cell.is_empty())

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for source in sources:
    layout.read(source)

# keep only the chip's own tree
chip = db.Layout()
chip.dbu = layout.dbu
chip_top = chip.create_cell(top.name)
chip_top.copy_tree(top)

errors = 0
for cell in chip.each_cell():
    if cell.is_empty() and cell.name not in empty_in_library:
        print(f"error: cell {cell.name} has no layout")
        errors += 1

# ----------------------------------------------------------------------------
# Seal ring, flat in the top cell
# ----------------------------------------------------------------------------
seal = db.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal_top.flatten(True)
for index in seal.layer_indexes():
    info = seal.get_info(index)
    chip_top.shapes(chip.layer(info)).insert(seal_top.shapes(index))

# Layers that the map leaves without a number (abstract outlines) are dropped.
for index in list(chip.layer_indexes()):
    if chip.get_info(index).layer < 0:
        chip.delete_layer(index)

chip.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in chip.each_cell())} cells, {errors} without layout")
sys.exit(1 if errors else 0)
