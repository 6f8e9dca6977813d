import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from kit_cells import cell_sizes

def_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
# Optional: a regular expression on instance names, whose cells are drawn in
# red over the density map, each at least 1 um across so that it shows.
marked_names = re.compile(sys.argv[4]) if len(sys.argv) > 4 else None
bin_um = 2.0

# cell sizes from the kit's LEFs
sizes = cell_sizes()

# die and placed components from the DEF
with open(def_path) as text:
    design = text.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die_numbers = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", design).groups()]
die_x0, die_y0, die_x1, die_y1 = [value / units for value in die_numbers]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", design, re.S | re.M).group(1)
placed = re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components, re.M)
if not placed:
    raise SystemExit(f"layout_picture: no placed components in {def_path}")

# cell area per bin
columns = int((die_x1 - die_x0) / bin_um) + 1
rows = int((die_y1 - die_y0) / bin_um) + 1
filled = [[0.0] * columns for _ in range(rows)]
macros = []
marked = []
for name, master, x, y, orient in placed:
    if master not in sizes:
        raise SystemExit(f"layout_picture: no LEF size for {master}")
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    x0, y0 = int(x) / units, int(y) / units
    x1, y1 = x0 + cell_width, y0 + cell_height
    if master.startswith("fake"):
        macros.append((x0, y0, x1, y1))
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if marked_names is not None and marked_names.search(name.replace("\\", "")):
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        half_x, half_y = max(0.5, (x1 - x0) / 2), max(0.5, (y1 - y0) / 2)
        marked.append((middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y))
    for row in range(int((y0 - die_y0) / bin_um), min(rows, int((y1 - die_y0) / bin_um) + 1)):
        for column in range(int((x0 - die_x0) / bin_um), min(columns, int((x1 - die_x0) / bin_um) + 1)):
            left = die_x0 + column * bin_um
            bottom = die_y0 + row * bin_um
            overlap_x = min(x1, left + bin_um) - max(x0, left)
            overlap_y = min(y1, bottom + bin_um) - max(y0, bottom)
            if overlap_x > 0 and overlap_y > 0:
                filled[row][column] += overlap_x * overlap_y

# Density is drawn in six shades, from under 15% to over 75% of a bin,
# macros in orange and the die as a frame.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
shades = [0xdce6f2, 0xb0c8e6, 0x7fa6d6, 0x4f82c0, 0x2a5c9e, 0x0f3466]
levels = [layout.layer(100 + level, 0) for level in range(len(shades))]
for row in range(rows):
    for column in range(columns):
        share = filled[row][column] / (bin_um * bin_um)
        if share <= 0.0:
            continue
        level = 0 if share < 0.15 else min(len(shades) - 1, int((share - 0.15) / 0.12) + 1)
        left = die_x0 + column * bin_um
        bottom = die_y0 + row * bin_um
        top.shapes(levels[level]).insert(db.DBox(left, bottom, min(left + bin_um, die_x1), min(bottom + bin_um, die_y1)))
macro_layer = layout.layer(200, 0)
for box in macros:
    top.shapes(macro_layer).insert(db.DBox(*box))
marked_layer = layout.layer(202, 0)
for box in marked:
    top.shapes(marked_layer).insert(db.DBox(*box))
if marked_names is not None and not marked:
    raise SystemExit(f"layout_picture: no instance in {def_path} matches {marked_names.pattern}")
die_layer = layout.layer(201, 0)
top.shapes(die_layer).insert(db.DBox(die_x0, die_y0, die_x1, die_y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
styles = [(layer, shade, shade, 0) for layer, shade in zip(levels, shades)]
styles += [(macro_layer, 0xe8a040, 0x804000, 0), (marked_layer, 0xe00000, 0xe00000, 0), (die_layer, 0x000000, 0x000000, 1)]
for layer, fill, frame, pattern in styles:
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(die_x0, die_y0, die_x1, die_y1))
height = max(1, round(width * (die_y1 - die_y0) / (die_x1 - die_x0)))
view.save_image(png_path, width, height)
print(f"layout_picture: {png_path}, {width} x {height} px, {len(placed)} components, {len(macros)} macros, {len(marked)} marked")
