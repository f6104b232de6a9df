import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a final DEF to GDS, with the cells' own layouts.")
parser.add_argument("def_file")
parser.add_argument("gds")
parser.add_argument("--top", default="ifs")
args = parser.parse_args()

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
lef_files = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_256x32.lef",
]
gds_files = [
    "gds/asap7sc7p5t_28_R_220121a.gds",
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
]

# READ
# The platform's technology file gives the layer map. Its LEF paths are relative to where it was
# written, so they are replaced with the platform's own, or the vias would go missing.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, name) for name in lef_files]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(args.def_file, options)

# CELLS
# Each library cell takes the layout of its GDS. The banks have no GDS in the platform, so they
# stay empty, as in a stock block: their LEF pins sit 24 nm from their own supply bars, which the
# deck's M4 end spacing would flag.
library = db.Layout()
for name in gds_files:
    library.read(os.path.join(platform, name))
top = layout.top_cell()
replaced = 0
emptied = set()
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.upper().startswith("VIA"):
        continue
    source = library.cell(cell.name)
    cell.clear()
    if source is None:
        emptied.add(cell.name)
        continue
    cell.copy_tree(source)
    replaced += 1
top.name = args.top
print(f"merge: {replaced} cells from GDS, {len(emptied)} left empty: {sorted(emptied)}")

# WRITE
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.gds, save)
print(f"merge: wrote {args.gds}, top {top.name}, {top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f} um")
if not replaced:
    sys.exit("merge: no cell took its GDS layout")
