import pya

# gds, lyp and image come from klayout -rd
# only the routing layers are drawn, because fill and cell outlines would cover them
colors = {20: 0x1f4fd0, 30: 0xd02020, 40: 0x20a040, 50: 0xe08a00, 60: 0x8a30c0, 70: 0x00a0b0}

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    color = colors.get(properties.source_layer) if properties.source_datatype == 0 else None
    properties.visible = color is not None
    if color is not None:
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(image, 1200, 620)
