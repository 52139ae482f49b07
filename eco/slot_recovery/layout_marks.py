import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS
# As flow/layout_picture.py, Metal2 to Metal4 without fill, with the cells
# that the ECO added drawn over them in red.
SHOWN = [
    (10, 0, "#3060ff"),  # Metal2
    (30, 0, "#20b040"),  # Metal3
    (50, 0, "#e08020"),  # Metal4
    (39, 0, "#808080"),  # EdgeSeal
]
MARK = (1000, 0, "#e00000")

gds, cells, png = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 700

view = lay.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()

# a marker a few microns wide, so that single cells show at this scale
marks = layout.layer(MARK[0], MARK[1])
count = 0
with open(cells) as stream:
    for line in stream:
        fields = line.split()
        x0, y0, x1, y1 = (float(value) for value in fields[2:6])
        box = db.DBox(x0, y0, x1, y1).enlarged(6, 6)
        layout.top_cell().shapes(marks).insert(box)
        count += 1

for number, datatype, color in SHOWN + [MARK]:
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/{datatype}@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"layout picture: {png}, {width} x {height} pixels, {count} added cells marked")
