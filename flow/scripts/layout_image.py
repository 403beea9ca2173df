# Layout picture
import pya

colours = {
    "die": 0x404040,
    "macro": 0x3060c0,
    "logic": 0x60a060,
    "buffer": 0xd0a020,
    "flop": 0xc04040,
    "tap": 0xa0a0a0,
    "pin": 0x000000,
}

# Build a layout with one layer for each kind of shape
layout = pya.Layout()
layout.dbu = 1.0 / float(database_units)
top = layout.create_cell("layout")
layers = {}
for number, kind in enumerate(colours):
    layers[kind] = layout.layer(number + 1, 0)

with open(shapes_file) as shapes:
    for line in shapes:
        kind, x_min, y_min, x_max, y_max = line.split()
        box = pya.Box(int(x_min), int(y_min), int(x_max), int(y_max))
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.Path([box.p1, pya.Point(box.right, box.bottom), box.p2, pya.Point(box.left, box.top), box.p1], 60))
        else:
            top.shapes(layers[kind]).insert(box)

# Draw each kind in its own colour
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (list(colours).index(kind) + 1)
    properties.fill_color = 0xff000000 | colour
    properties.frame_color = 0xff000000 | colour
    properties.dither_pattern = 0
    properties.width = 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(top.dbbox().enlarged(2.0, 2.0))
extent = top.dbbox()
height = int(int(width) * (extent.height() + 4.0) / (extent.width() + 4.0))
view.save_image(image_file, int(width), height)
print("Wrote " + image_file)
