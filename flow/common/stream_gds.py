# ----------------------------------------------------------------------------
# stream_gds.py
# GDS of a routed DEF with the kit's cell layouts
# ----------------------------------------------------------------------------

# Usage: klayout -zz -r flow/common/stream_gds.py -rd def_file=DEF -rd gds_file=OUT
#   -rd tech_file=LYT -rd lef_files="TECH.lef CELLS.lef ..."
#   -rd cell_gds="CELLS.gds ..." -rd empty_cells=REGEX

import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Read the DEF with the platform's layer map
# ----------------------------------------------------------------------------

tech = db.Technology()
tech.load(tech_file)  # noqa: F821
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()  # noqa: F821
lefdef.macro_layout_files = cell_gds.split()  # noqa: F821

# Cells with a layout take it from the GDS files. The others keep what their
# LEF gives only until they are emptied below.
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cells without a layout
# ----------------------------------------------------------------------------

# The SRAMs are black boxes with no layout, as in the stock flow. Any other
# placed master without a layout stops the stream.
empty = re.compile(empty_cells)  # noqa: F821
library_cells = set()
for name in cell_gds.split():  # noqa: F821
    source = db.Layout()
    source.read(name)
    library_cells.update(cell.name for cell in source.each_cell())

masters = set()
with open(def_file) as text:  # noqa: F821
    in_components = False
    for line in text:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            masters.add(line.split()[2])

missing = sorted(master for master in masters if master not in library_cells and not empty.fullmatch(master))
if missing:
    sys.exit("cells without a layout: " + " ".join(missing))
for master in masters:
    if empty.fullmatch(master) and layout.has_cell(master):
        layout.cell(master).clear()

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The reader puts the block's pin shapes on datatype 251, which the DRC deck
# does not read. A copy on the drawing datatype keeps the pins in the checks
# and gives the top's wires metal to land on.
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    pins = top.shapes(layout.layer(info))
    drawing = top.shapes(layout.layer(info.layer, 0))
    drawing.insert(db.Region(pins))

layout.write(gds_file)  # noqa: F821
print(f"wrote {gds_file}: {layout.cells()} cells")  # noqa: F821
