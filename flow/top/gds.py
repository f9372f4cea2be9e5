# ============================================================================
# gds.py  Routed top GDS with cell and slice layouts
# ============================================================================

import re
import sys

import pya

DESIGN = "fse_top"
SLICE = "fse_slice"

# The kit ships no layout of its fakeram macros, so they stay empty inside
# the slice's own GDS.
ALLOWED_EMPTY = re.compile(r"fakeram.*")

has_slice_gds = bool(slice_gds.strip())  # noqa: F821

technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options

# The abstract names the slice's layout as FOREIGN, so the LEF reader
# leaves the cell empty unless told to draw the abstract itself.
if not has_slice_gds:
    options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top = layout.cell(DESIGN)

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

# Each cell read from the LEF is cleared, so that the kit's layout (or the
# slice's) fills it. Vias of the DEF are kept. Without a slice GDS the
# slice keeps what its abstract gave, the outline and the pins.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name == SLICE and not has_slice_gds:
        continue
    cell.clear()

sources = gds_files.split()  # noqa: F821
if has_slice_gds:
    sources.append(slice_gds.strip())  # noqa: F821
for path in sources:
    print(f"reading {path}")
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(DESIGN)
merged_top.copy_tree(top)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != DESIGN and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed in {DESIGN}")
        errors += 1

if has_slice_gds:
    print(f"slice layout from {slice_gds.strip()}")  # noqa: F821
else:
    print("slice layout missing: the slice is streamed as its abstract (outline and pins)")

merged.write(out_file)  # noqa: F821
print(f"wrote {out_file} with {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
