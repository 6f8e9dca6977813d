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
view.zoom_fit()

# the cell's aspect, so that the picture has no empty margin
box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.save_image(png_path, width, height)
print(f"gds_picture: {png_path}, {width} x {height} pixels")
