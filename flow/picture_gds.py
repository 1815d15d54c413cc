# Routed layout picture
#
# Run as: klayout -zz -r flow/picture_gds.py -rd gds=GDS -rd out=PNG

import pya

# Colour the routing layers by GDS layer number
# M1 carries only the rails and cell pins, and M8 and M9 only the supply, so they are hidden.
colours = {
    20: 0x3050FF,
    30: 0x30C030,
    40: 0xE0C020,
    50: 0xE04040,
    60: 0xC040E0,
    70: 0x40D0D0,
}

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#000000")

# Show each routing layer in solid colour
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    colour = colours.get(properties.source_layer) if properties.source_datatype == 0 else None
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()

# Save the whole die
view.zoom_fit()
view.save_image(out, 1200, 860)
print(f"picture: wrote {out}")
