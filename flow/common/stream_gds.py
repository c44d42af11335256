# GDS of a routed level
#
# klayout -zz -r flow/common/stream_gds.py -rd layout_def=FINAL.def -rd out=FINAL.gds -rd top=NAME
#   -rd tech=PLATFORM.lyt -rd lefs="TECH.lef CELLS.lef" -rd layouts="CELLS.gds" -rd allow_empty=REGEXP
#   [-rd blocks="BLOCK.gds"]

import os
import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def absolute(paths):
    return [os.path.abspath(path) for path in paths.split()]


# The technology's LEF and map paths count from the DEF's folder, so every path is given here
# in full, or the vias are lost with only a warning.
tech_path = os.path.abspath(tech)
technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = absolute(lefs)
config.read_lef_with_def = False
if not os.path.isabs(config.map_file):
    config.map_file = os.path.join(os.path.dirname(tech_path), config.map_file)
config.macro_layout_files = absolute(layouts)
options.lefdef_config = config

# read the routed DEF with the cells' layouts
print(f"gds: reading {layout_def}")
layout = pya.Layout()
layout.read(os.path.abspath(layout_def), options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {layout_def}")

# Put each hardened block's own layout in place of its abstract. The kit's cells that the block
# holds are taken from those already read, so that no cell is doubled under another name.
block_paths = absolute(blocks) if "blocks" in globals() and blocks else []
for path in block_paths:
    block_layout = pya.Layout()
    block_layout.read(path)
    name = block_layout.top_cell().name
    abstract = layout.cell(name)
    if abstract is None:
        fail(f"no cell {name} of {path} in {layout_def}")
    abstract.name = f"{name}_abstract"
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, block_options)
    block_cell = layout.cell(name)
    placed = 0
    for parent in list(abstract.each_parent_inst()):
        instance = parent.child_inst()
        instance.cell_index = block_cell.cell_index()
        placed += 1
    layout.delete_cell(abstract.cell_index())
    print(f"gds: {name} from {path} in place of its abstract, {placed} instances")

# Every cell but the vias needs a layout. The kit's SRAMs hold a few empty cells, which the
# pattern names.
spared = re.compile(allow_empty) if allow_empty else None
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top_cell.cell_index()
         and not cell.name.startswith("VIA_") and not (spared and spared.fullmatch(cell.name))]
if empty:
    fail(f"{len(empty)} cells have no layout, first {empty[0]}")

# write the merged layout
layout.write(os.path.abspath(out))
print(f"gds: wrote {out}, top cell {top} with {top_cell.child_instances()} instances")
