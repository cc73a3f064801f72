# ============================================================================
# merge_gds.py : final DEF streamed to GDS with the cell layouts
# ============================================================================
import os
import sys

import pya

def_file = os.environ["FINAL_DEF"]
gds_file = os.environ["FINAL_GDS"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells of the LEF macros that the DEF places; vias of the DEF are cells too.
macros = set()
for path in lefs[1:]:
    with open(path) as lef:
        macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
abstracts = {cell.name for cell in layout.each_cell() if cell.name in macros}

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each cell of the kit replaces its abstract and stays an instance. The SRAMs
# have no layout and keep their abstracts.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, merge)

found = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    found |= {cell.name for cell in library.each_cell()}
missing = sorted(name for name in abstracts - found if not name.startswith("fakeram"))
if missing:
    print(f"merge_gds: no layout for {len(missing)} cells: {missing[:8]}")
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

# ----------------------------------------------------------------------------
# Port pins
# ----------------------------------------------------------------------------
# The stream puts the top's pins on the pin datatype only. Each is copied to
# the drawn layer of its metal, so that the wires that stop at it meet metal.
pin_datatype, drawn_datatype = 251, 0
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, drawn_datatype)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1

layout.write(gds_file)
print(f"merge_gds: {gds_file}, {len(abstracts)} cells, {copied} pin shapes copied to drawn metal")
