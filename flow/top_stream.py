# ==========================================================================
# top_stream.py  Top GDS merged with the partitions and cells
# ==========================================================================

import os
import re
import sys
import tempfile

import pya

# --------------------------------------------------------------------------
# Top layout from the DEF
# --------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

macros = set()
for file in lef_files.split():
    with open(file) as text:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.MULTILINE))

# Every cell that the DEF places holds only its LEF abstract, which is
# cleared. The via cells of the DEF keep their shapes.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in macros:
        cell.clear()
        placed.add(cell.name)
vias = {cell.name: cell for cell in layout.each_cell()
        if cell.cell_index() != top.cell_index() and cell.name not in macros}

# --------------------------------------------------------------------------
# Library of cells and partitions
# --------------------------------------------------------------------------

# The partitions' GDS hold the same standard cells as the platform's, so
# a cell that is already there is kept and the partitions refer to it.
library = pya.Layout()
for file in cell_gds.split():
    library.read(file)
keep_first = pya.LoadLayoutOptions()
keep_first.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for file in block_gds.split():
    library.read(file, keep_first)

empty = re.compile(allow_empty)
missing = sorted(name for name in placed
                 if not library.has_cell(name) and not empty.fullmatch(name))
if missing:
    print(f"stream: no layout for {len(missing)} cells, first {missing[:5]}")
    sys.exit(1)

for name in sorted(placed):
    if not library.has_cell(name):
        print(f"stream: {name} has no layout and is written empty")

# A via cell of the top that a partition also has must be the same via,
# since the library's copy is the one that stays.
for name, cell in vias.items():
    if library.has_cell(name):
        other = library.cell(name)
        if cell.dbbox() != other.dbbox():
            print(f"stream: via cell {name} differs from the partitions' cell of that name")
            sys.exit(1)

# --------------------------------------------------------------------------
# Merge
# --------------------------------------------------------------------------

# The top is written with its cells empty and read into the library, where
# every cell that exists already keeps its layout.
with tempfile.TemporaryDirectory() as scratch:
    shell = os.path.join(scratch, "top.gds")
    layout.write(shell)
    library.read(shell, keep_first)

merged = library.cell(top.name)
used = set(merged.called_cells()) | {merged.cell_index()}
for index in [cell.cell_index() for cell in library.each_cell()]:
    if index not in used and library.is_valid_cell_index(index):
        library.delete_cell(index)

if [cell.name for cell in library.top_cells()] != [merged.name]:
    print(f"stream: top cells {[cell.name for cell in library.top_cells()]}, expected {merged.name} alone")
    sys.exit(1)

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Pin shapes come on the pin datatype alone, which the decks do not read
# as metal, and the top's wires end on the partitions' pins. The pin shapes
# of the top and of every partition instance are drawn in the top cell on
# the metal datatype, so that the partitions stay as their own GDS has them.
pin_datatype = 251
pin_layers = [index for index in library.layer_indexes()
              if library.get_info(index).datatype == pin_datatype]
blocks = set(block_cells.split())
placements = [(instance.cell, instance.trans) for instance in merged.each_inst()
              if instance.cell.name in blocks]
if len(placements) != 5:
    print(f"stream: {len(placements)} partition instances, expected 5")
    sys.exit(1)
copied = 0
for index in pin_layers:
    drawn = library.layer(library.get_info(index).layer, 0)
    for shape in merged.shapes(index).each():
        merged.shapes(drawn).insert(shape)
        copied += 1
    for cell, trans in placements:
        for shape in cell.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                merged.shapes(drawn).insert(shape, trans)
                copied += 1

print(f"stream: {copied} pin shapes copied to the drawn datatype")

# No timestamps, so that the same DEF streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
library.write(gds_file, save_options)
print(f"stream: wrote {gds_file} with {len(list(merged.each_inst()))} instances")
