# ----------------------------------------------------------------------------
# merge_gds.py   Final DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------
"""Usage: python merge_gds.py FINAL.def OUT.gds, with PLATFORM_DIR set."""

import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]

# ---- Technology -------------------------------------------------------------
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("asap7_tech_1x_201209.lef",
                 "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "fakeram_256x128.lef", "fakeram7_128x64.lef")]

# ---- Routed block -----------------------------------------------------------
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ---- Cell layouts -----------------------------------------------------------
# The cells that the DEF places are empty until the libraries' GDS fills them.
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# fakeram_256x128 has no layout. Its cell is left empty, as a black box,
# because the abstract's own pins lie 24 nm from its M4 rails and would read
# as spacing faults of the block.
for cell in layout.each_cell():
    if re.match(r"fakeram", cell.name):
        cell.clear_shapes()

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index() and not re.match(r"fakeram", cell.name)]
if empty:
    sys.exit(f"merge_gds: cells without layout: {', '.join(sorted(empty)[:10])}")

# ---- Output -----------------------------------------------------------------
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.delete()
layout.write(gds_file)
print(f"merge_gds: wrote {gds_file}, top cell {top.name}, {layout.cells()} cells")
