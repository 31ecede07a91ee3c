import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")

# one layer for each kind, drawn in this order
kinds = [
    ("die", 0x000000, 1, 1),
    ("cell", 0xa8b8c8, 0, 0),
    ("strap_M5", 0xe0b070, 0, 0),
    ("strap_M6", 0xe09090, 0, 0),
    ("strap_M7", 0xc0a0d0, 0, 0),
    ("clock", 0x109010, 0, 0),
    ("macro", 0x283c80, 0, 1),
    ("pin", 0xd00000, 0, 1),
]
layers = {}
for number, (kind, colour, dither, frame) in enumerate(kinds):
    layers[kind] = layout.layer(number, 0, kind)

with open(boxes_file) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        if kind not in layers:
            raise SystemExit(f"picture: unknown kind {kind}")
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "pin":
            box = box.enlarged(0.6, 0.6)

        # straps as hairlines, so that the cells under them stay visible
        if kind.startswith("strap"):
            centre = box.center()
            if box.width() > box.height():
                box = db.DBox(box.left, centre.y - 0.1, box.right, centre.y + 0.1)
            else:
                box = db.DBox(centre.x - 0.1, box.bottom, centre.x + 0.1, box.top)
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, colour, dither, frame in kinds:
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layers[kind]
    props.source_cellview = index
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = frame
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
height = max(100, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(png_file, width, height)
print(f"picture: {png_file} {width}x{height}")
