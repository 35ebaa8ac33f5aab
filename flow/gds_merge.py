"""GDS merge of the final layout with the cell and macro views."""
import glob
import os
import sys

import klayout.db as db

build = os.environ["BUILD_DIR"]
platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]

# Read the technology's LEF and DEF layer map
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
macro_names = ["fakeram7_256x256", "fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64"]
macro_lefs = [os.path.join(platform, "lef", name + ".lef") for name in macro_names]
# Give the LEF files by full path, since the technology's own paths count
# from the DEF's folder and vias would be lost without a warning.
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs
lefdef.macro_resolution_mode = 0

layout = db.Layout()
print("gds: reading the final DEF")
layout.read(os.path.join(build, "6_final.def"), options)

# Merge the standard cell layouts
for tag in ("L", "R", "SL"):
    gds = os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % tag)
    print("gds: merging", os.path.basename(gds))
    layout.read(gds)

# Fill the macros from their LEF views
# The SRAMs have no layout in the kit, so each takes the pins and
# obstructions of its abstract.
view_options = db.LoadLayoutOptions()
view_options.lefdef_config = lefdef.dup()
view_options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
view_options.lefdef_config.macro_resolution_mode = 1
for name, lef in zip(macro_names, macro_lefs):
    target = layout.cell(name)
    if target is None:
        continue
    view = db.Layout()
    view.read(lef, view_options)
    source = view.cell(name)
    if source is None:
        sys.exit("gds: no view of " + name)
    target.clear()
    target.copy_tree(source)
    print("gds: filled", name, "from its abstract")

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != design:
        layout.prune_cell(cell.cell_index(), -1)

# Check that every cell has a layout
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != design]
if empty:
    sys.exit("gds: cells without layout: " + " ".join(sorted(empty)[:20]))

layout.write(os.path.join(build, "6_final.gds"))
print("gds: wrote", os.path.join(build, "6_final.gds"), "with", layout.cells(), "cells")
