import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="layout picture from the boxes that flow/picture.tcl writes")
parser.add_argument("boxes")
parser.add_argument("png")
parser.add_argument("width", nargs="?", type=int, help="picture width in pixels")
parser.add_argument("--height", type=int, help="picture height in pixels, in place of the width")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="region to draw, in um (default: everything)")
arguments = parser.parse_args()
if (arguments.width is None) == (arguments.height is None):
    parser.error("give the picture's width or its height, not both")
if (arguments.width if arguments.width is not None else arguments.height) < 1:
    parser.error("the picture needs at least one pixel")
if arguments.window:
    x0, y0, x1, y1 = arguments.window
    if x1 <= x0 or y1 <= y0:
        parser.error("the window runs from its lower left corner to its upper right one")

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
    ("spare", 0x000000, 0, 1),
    ("spare_used", 0xff3000, 0, 1),
    ("macro", 0x283c80, 0, 1),
    ("pin", 0xd00000, 0, 1),
]
kinds.append(kinds.pop([kind for kind, *_ in kinds].index("spare_used")))
layers = {}
for number, (kind, colour, dither, frame) in enumerate(kinds):
    layers[kind] = layout.layer(number, 0, kind)

with open(arguments.boxes) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        if kind not in layers:
            raise SystemExit(f"picture: unknown kind {kind}")
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "pin":
            box = box.enlarged(0.6, 0.6)
        # a used spare is a single small cell, drawn larger so that it shows at the die's scale
        if kind == "spare_used":
            box = box.enlarged(0.8, 0.8)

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

box = top.dbbox()
if arguments.window:
    box = db.DBox(*arguments.window)
    view.zoom_box(box)
else:
    view.zoom_fit()
if arguments.width is not None:
    width = arguments.width
    height = max(100, int(width * box.height() / max(box.width(), 1e-9)))
else:
    height = arguments.height
    width = max(100, int(height * box.width() / max(box.height(), 1e-9)))
view.save_image(arguments.png, width, height)
print(f"picture: {arguments.png} {width}x{height}")
