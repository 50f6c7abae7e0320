# ============================================================================
# picture.py : layout picture of a DEF, drawn with klayout
# ============================================================================

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("picture")
parser.add_argument("lef_files", nargs="+")
parser.add_argument("--routing", action="store_true", help="draw the signal wires too")
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

# The supply grid is left out, so the floorplan and the cells stay visible.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = arguments.lef_files
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_routing = arguments.routing
config.produce_via_geometry = False
config.produce_pins = True
placed = db.Layout()
placed.read(arguments.def_file, options)
top = placed.top_cell()

# ============================================================================
# Shapes
# ============================================================================

drawing = db.Layout()
drawing.dbu = placed.dbu
canvas = drawing.create_cell("picture")
kinds = {"wire": (4, "#9aa6b8", False), "die": (0, "#000000", False), "macro": (1, "#4060c0", True),
         "cell": (2, "#e08020", True), "pin": (3, "#c00000", True)}
layers = {kind: drawing.layer(number, 0) for kind, (number, _, _) in kinds.items()}

canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    child = placed.cell(instance.cell_index)
    box = instance.bbox()
    if child.name.startswith("fake") or child.name.startswith("thp_"):
        canvas.shapes(layers["macro"]).insert(box)
    elif "_ASAP7_75t_" in child.name and not child.name.startswith(("TAPCELL", "FILLER", "DECAP")):
        canvas.shapes(layers["cell"]).insert(box)

for layer_info in placed.layer_infos():
    name = layer_info.name.upper()
    index = placed.layer(layer_info)
    if "PIN" in name:
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if min(box.width(), box.height()) * placed.dbu < 0.1:
                canvas.shapes(layers["pin"]).insert(box.enlarged(300, 300))
    elif arguments.routing and name[:1] == "M" and name[1:].isdigit() and 2 <= int(name[1:]) <= 7:
        canvas.shapes(layers["wire"]).insert(top.shapes(index))

# ============================================================================
# Picture
# ============================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(drawing, False)
for kind, (number, color, filled) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = int(color[1:], 16)
    properties.fill_color = int(color[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.bbox()
height = max(1, round(arguments.width * box.height() / box.width()))
view.save_image(arguments.picture, arguments.width, height)
print(f"picture {arguments.picture} {arguments.width}x{height}")
