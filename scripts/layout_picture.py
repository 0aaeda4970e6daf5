import pya

boxes_file = globals()["boxes"]
picture = globals()["png"]
width = int(globals().get("width", 600))
height = int(globals().get("height", 900))

# LAYERS
# name: (layer, fill, frame, dither pattern)
style = {
    "die": (0, 0x000000, 0x000000, 1),
    "core": (1, 0x808080, 0x808080, 1),
    "cell": (2, 0x4060C0, 0x203080, 0),
    "buf": (3, 0x30B030, 0x106010, 0),
    "flop": (4, 0xE0A000, 0x805000, 0),
    "tap": (5, 0xC00000, 0x800000, 0),
    "macro": (6, 0x909090, 0x000000, 0),
    "blockage": (7, 0xFF0000, 0xFF0000, 5),
    "pin": (8, 0xFF00FF, 0xFF00FF, 0),
    "density0": (10, 0xF2F5FB, 0xF2F5FB, 0),
    "density1": (11, 0xC9D6F0, 0xC9D6F0, 0),
    "density2": (12, 0x93AEE0, 0x93AEE0, 0),
    "density3": (13, 0x5A7FC8, 0x5A7FC8, 0),
    "density4": (14, 0x23489A, 0x23489A, 0),
    "keepout": (15, 0xD02020, 0xD02020, 2),
    "pin_training": (16, 0xE07000, 0xE07000, 0),
    "pin_request": (17, 0x00A040, 0x00A040, 0),
    "pin_register": (18, 0x9030C0, 0x9030C0, 0),
    "pin_scan": (19, 0x00A0B0, 0x00A0B0, 0),
    "pin_clock": (20, 0xD00000, 0xD00000, 0),
    "label": (21, 0x000000, 0x000000, 1),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("l2pf")
layers = {name: layout.layer(entry[0], 0) for name, entry in style.items()}

with open(boxes_file) as lines:
    for line in lines:
        kind, *fields = line.split()
        if kind == "label" and len(fields) >= 3:
            text = pya.Text(" ".join(fields[2:]), pya.Trans(pya.Point(int(fields[0]), int(fields[1]))))
            text.halign = pya.Text.HAlignCenter
            text.valign = pya.Text.VAlignCenter
            top.shapes(layers[kind]).insert(text)
            continue
        if kind not in layers or len(fields) != 4:
            raise SystemExit(f"layout_picture: cannot read line {line.strip()!r}")
        top.shapes(layers[kind]).insert(pya.Box(*map(int, fields)))

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", globals().get("text_size", "2.5"))
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name, (number, fill, frame, dither) in style.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, height)
