# ==========================================================================
# stream.py  GDS of a routed partition from its DEF
# ==========================================================================

import re
import sys

import pya

# --------------------------------------------------------------------------
# Layout from the DEF
# --------------------------------------------------------------------------

# The layer map and LEF/DEF options come from the platform's technology
# file, so wires, vias, pins and labels land on the layers of its DRC deck.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------

# Every cell that the DEF places holds only its LEF abstract. Its contents
# are replaced by the cell's own layout, and the cell stays an instance.
# Via cells of the DEF are kept as they are.
macros = set()
for file in lef_files.split():
    with open(file) as text:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.MULTILINE))

library = pya.Layout()
for file in cell_gds.split():
    library.read(file)
library_cells = {cell.name: cell for cell in library.each_cell()}

empty = re.compile(allow_empty)
missing = []
kept_empty = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    cell.clear()
    source = library_cells.get(cell.name)
    if source is not None:
        cell.copy_tree(source)
    elif empty.fullmatch(cell.name):
        kept_empty.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    print(f"stream: no layout for {len(missing)} cells, first {sorted(missing)[:5]}")
    sys.exit(1)

for name in sorted(kept_empty):
    print(f"stream: {name} has no layout and is written empty")

# No timestamps, so that the same DEF streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"stream: wrote {gds_file} with {len(list(top.each_inst()))} instances")
