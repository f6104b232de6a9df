import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a DEF of the block as a PNG.")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--units", action="store_true", help="colour cells by the unit that their name gives")
parser.add_argument("--mark", action="append", default=[], metavar="PREFIX",
                    help="mark cells whose name starts with PREFIX (spare cells, tie pairs) by a square")
parser.add_argument("--layers", default="",
                    help="metal layers to show besides cells, banks and pins, comma separated")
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

# READ
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, name) for name in lef_files]
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE (237/0)"
lefdef.read_lef_with_def = False
lefdef.produce_obstructions = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_net_names = False
lefdef.produce_inst_names = False
options.lefdef_config = lefdef

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout = view.cellview(0).layout()

# OUTLINES
# The reader leaves library cells empty, so placed cells are drawn from the DEF's components and
# the LEF sizes. Fillers and taps are left out.
sizes = {}
for name in lef_files:
    macro = None
    with open(os.path.join(platform, name)) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

top = layout.top_cell()
macro_layer = layout.layer(236, 0)
cell_layer = layout.layer(238, 0)
unit_names = ["u_solver.g_lane[0]", "u_solver.g_lane[1]", "u_solver.g_lane[2]", "u_solver.g_lane[3]",
         "u_solver.u_seq", "u_solver.u_recip", "u_solver.u_assemble", "u_solver.u_xbar", "u_xin",
         "u_xout", "u_incidence", "u_axi", "u_regs"]
unit_colours = [0xd04040, 0xe08020, 0xc0b000, 0x60a030, 0x2080c0, 0x104080, 0x9040c0,
                0x30b0a0, 0xc04090, 0x806040, 0x707070, 0x40c040, 0x4060f0]
unit_layers = [layout.layer(240 + index, 0) for index in range(len(unit_names))]
mark_layer = layout.layer(239, 0)
# A marked cell is far smaller than a pixel, so it is drawn as a square of this side (um).
mark_side = 2.5
units = 1000.0
with open(args.def_file) as def_text:
    in_components = False
    for line in def_text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and any(status in line for status in (" PLACED ", " FIXED ", " FIRM ")):
            words = line.replace("(", " ").replace(")", " ").split()
            master = words[2]
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            status = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER"))
            x, y = float(words[status + 1]) / units, float(words[status + 2]) / units
            width, height = sizes.get(master, (0.0, 0.0))
            if words[status + 3] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.DBox(x, y, x + width, y + height)
            layer = macro_layer if master.startswith("fakeram") else cell_layer
            if args.units and layer == cell_layer:
                name = words[1].replace("\\", "")
                layer = next((unit_layers[index] for index, unit in enumerate(unit_names) if name.startswith(unit)),
                             cell_layer)
            top.shapes(layer).insert(box)
            if any(words[1].replace("\\", "").startswith(prefix) for prefix in args.mark):
                centre = box.center()
                top.shapes(mark_layer).insert(db.DBox(centre.x - mark_side / 2, centre.y - mark_side / 2,
                                                      centre.x + mark_side / 2, centre.y + mark_side / 2))

# LAYERS
# Cells, banks and pins are always drawn; metals only when asked for, faintly, so that the
# floorplan stays readable under the supply mesh.
view.clear_layers()
cells = lay.LayerPropertiesNode()
cells.source = "238/0@1"
cells.frame_color = 0xb0b0b0
cells.fill_color = 0xd0d0d0
cells.dither_pattern = 0
view.insert_layer(view.end_layers(), cells)
outline = lay.LayerPropertiesNode()
outline.source = "236/0@1"
outline.frame_color = 0x202020
outline.fill_color = 0x909090
outline.dither_pattern = 0
view.insert_layer(view.end_layers(), outline)
if args.units:
    for index, colour in enumerate(unit_colours):
        node = lay.LayerPropertiesNode()
        node.source = f"{240 + index}/0@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
if args.mark:
    marks = lay.LayerPropertiesNode()
    marks.source = "239/0@1"
    marks.frame_color = 0x000000
    marks.fill_color = 0x000000
    marks.dither_pattern = 0
    view.insert_layer(view.end_layers(), marks)
blockage = lay.LayerPropertiesNode()
blockage.source = "237/0@1"
blockage.frame_color = 0xc03030
blockage.fill_color = 0xc03030
blockage.dither_pattern = 3
view.insert_layer(view.end_layers(), blockage)

colours = {"M1": 0x3060c0, "M2": 0x30a060, "M3": 0xa030a0, "M4": 0xc08030, "M5": 0x2090c0,
           "M6": 0xc03060, "M7": 0x60a0a0, "M8": 0x806040, "M9": 0x504090}
wanted = set(filter(None, args.layers.split(",")))
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    base = name.split(".")[0]
    pin = name.endswith(".PIN") and base not in ("M8", "M9")
    if base not in colours or not (pin or (base in wanted and "." not in name)):
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = 0x000000 if pin else colours[base]
    node.fill_color = 0x000000 if pin else colours[base]
    node.dither_pattern = 0 if pin else 5 if base in ("M8", "M9") else 2
    node.transparent = not pin
    view.insert_layer(view.end_layers(), node)

# DRAW
view.max_hier()
view.set_config("no-stipple", "false")
view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"{args.png}: {args.width} x {height}")
