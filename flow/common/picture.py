# ============================================================================
# picture.py : placement picture of a DEF, drawn with klayout
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

def_file, picture = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Outlines of macros, standard cells and pins on layers of their own
drawing = db.Layout()
drawing.dbu = placed.dbu
canvas = drawing.create_cell("picture")
kinds = {"die": (0, "#000000", False), "macro": (1, "#4060c0", True),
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
    if "PIN" in layer_info.name.upper():
        index = placed.layer(layer_info)
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if min(box.width(), box.height()) * placed.dbu < 0.1:
                canvas.shapes(layers["pin"]).insert(box.enlarged(300, 300))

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
view.save_image(picture, 1000, 1000)
