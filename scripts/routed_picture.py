import pya

gds = globals()["gds"]
picture = globals()["png"]
width = int(globals().get("width", 600))
height = int(globals().get("height", 900))

# LAYERS
# GDS layer: (fill, frame). M3 to M7 in warm to cool colours and the supply mesh faint; M1 and M2
# are left out, since their follow-pin rails would cover the rest.
style = {
    30: (0xE0A000, 0xE0A000),
    40: (0x40A040, 0x40A040),
    50: (0x3070E0, 0x3070E0),
    60: (0x8040C0, 0x8040C0),
    70: (0x20B0B0, 0x20B0B0),
    80: (0xC0C0C0, 0xC0C0C0),
    90: (0xA0A0A0, 0xA0A0A0),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.clear_layers()
for number, (fill, frame) in style.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0 if number < 80 else 9
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, height)
