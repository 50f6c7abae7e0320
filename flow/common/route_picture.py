# ============================================================================
# route_picture.py : picture of a routed layout from its GDS
# ============================================================================

import sys

import klayout.lay as lay

gds_file, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.max_hier()
view.add_missing_layers()

# Routing layers M2 to M7 only, each outlined and lightly filled, so that
# wires and the power mesh stay apart from the cells' own layers
colors = {20: "#3070d0", 30: "#30a040", 40: "#d08020", 50: "#c03030", 60: "#8040c0", 70: "#208080"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = properties.source_layer
    properties.visible = number in colors and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = int(colors[number][1:], 16)
        properties.frame_color = int(colors[number][1:], 16)
        properties.dither_pattern = 5
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()

box = view.active_cellview().cell.bbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"picture {picture} {width}x{height}")
