# Top-level GDS merge

import os
import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


design = DESIGN
lefs = [os.path.abspath(path) for path in LEFS.split()]
cell_layouts = [os.path.abspath(path) for path in CELLS.split()]
block_layouts = [os.path.abspath(path) for path in BLOCKS.split()]
for path in [DEF, TECH] + lefs + cell_layouts + block_layouts:
    if not os.path.exists(path):
        fail(f"no file {path}")

# Read the DEF with the kit's layer map and every LEF named by its full
# path, since the technology file counts its own LEF paths from the DEF's
# folder and a via from a LEF it misses is dropped with a warning only
tech = pya.Technology()
tech.load(TECH)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(DEF, options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF holds no cell {design}")
print(f"gds: read {DEF} with {len(lefs)} LEF files")

# Empty every cell that a LEF macro drew and mark it for the layouts below.
# The vias keep their shapes.
macros = set()
for path in lefs:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
abstract = set()
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
        cell.ghost_cell = True
        abstract.add(cell.name)
print(f"gds: {len(abstract)} cells wait for their layouts")

# Fill the cells from the kit's layouts first, then the hardened blocks. A
# block's layout holds its own copies of the kit's cells, which are skipped,
# so that every cell keeps the kit's layout once.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_layouts + block_layouts:
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Keep only the design's tree
used = set(top.called_cells()) | {top.cell_index()}
for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
    if cell_index not in used:
        layout.delete_cell(cell_index)

# Stop on a cell left without a layout, but those allowed to stay empty
allowed = re.compile(ALLOW_EMPTY)
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if allowed.fullmatch(cell.name):
            cell.ghost_cell = False
            print(f"gds: {cell.name} stays empty")
        else:
            missing.append(cell.name)
if missing:
    fail(f"no layout for {', '.join(sorted(missing))}")

layout.write(OUT)
print(f"gds: wrote {OUT} with {len(used)} cells")
