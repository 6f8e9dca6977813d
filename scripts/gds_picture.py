import sys

import klayout.lay as lay

gds_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_path, True)
view.max_hier()
view.add_missing_layers()

# routing metals only, since the wells and fill cover every row
metals = {20: "#3060ff", 30: "#20a040", 40: "#e03030", 50: "#a040c0", 60: "#e0a000", 70: "#00a0a0"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = properties.source_layer
    properties.visible = number in metals
    if number in metals:
        properties.fill_color = int(metals[number][1:], 16)
        properties.frame_color = int(metals[number][1:], 16)
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()

# the cell's aspect, so that the picture has no empty margin
box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.save_image(png_path, width, height)
print(f"gds_picture: {png_path}, {width} x {height} pixels")
