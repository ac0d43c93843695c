# Routed DEF to GDS with the kit's cell layouts
#   klayout -b -zz -r scripts/def_to_gds.py -rd design=IN.def -rd out=OUT.gds -rd layers=KIT.lyt
#       -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..." -rd allow_empty=REGEX
#       [-rd blocks="PARTITION.gds ..."]

import os
import re
import sys

import pya

# Read the DEF with the layer map of the kit's technology file
# The LEF files are given by full path, because relative paths count from
# the DEF's folder, and a LEF that is not found costs the vias with only a
# warning.
technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
print(f"def_to_gds: reading {design}")
layout.read(design, options)
top = layout.top_cell()

# Empty every cell that a library defines, so that its GDS replaces the LEF view
library_cells = set()
for lef in lefs.split():
    with open(lef) as handle:
        library_cells.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
used = {layout.cell(index).name for index in top.each_child_cell()}
for name in used & library_cells:
    layout.cell(name).clear()

# Merge the kit's cell layouts
for path in gds.split():
    print(f"def_to_gds: merging {path}")
    layout.read(path)

# Merge the hardened blocks last
# A block's GDS holds its own copies of the kit's cells, which replace the
# ones just read rather than adding a second set of shapes to them.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in globals().get("blocks", "").split():
    print(f"def_to_gds: merging block {path}")
    layout.read(path, block_options)

# Stop on a cell with no layout, unless it is a memory without one
allowed = re.compile(allow_empty)
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.bbox().empty():
        if allowed.fullmatch(name):
            print(f"def_to_gds: {name} has no layout and stays an empty cell")
        else:
            missing.append(name)
if missing:
    print(f"def_to_gds: no layout for {len(missing)} cells, such as {' '.join(missing[:5])}")
    sys.exit(1)

# Write the design's own cell tree alone, without dates, so that a stream
# of the same DEF gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"def_to_gds: wrote {out}, top cell {top.name}, {len(used)} cells below it")
