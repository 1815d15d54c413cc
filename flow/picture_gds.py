# Layout pictures
#
# Run as: klayout -zz -r flow/picture_gds.py -rd gds=GDS -rd out=PNG
#     or: klayout -zz -r flow/picture_gds.py -rd def_file=DEF -rd lefs="LEF ..." -rd out=PNG
#         with -rd marks=TSV to mark the boxes of a table (name, x1, y1, x2, y2 in um)

import pya

CELL_LAYER = (1000, 0)
STRAP_LAYERS = {"VDD": (1001, 0), "VSS": (1002, 0)}
MACRO_LAYER = (1003, 0)
LABEL_LAYER = (1004, 0)
DIE_LAYER = (1005, 0)
MARK_LAYER = (1006, 0)
STRAP_WIDTH = 0.3


def style(view, colours, patterns=None):
    """Show only the layers named in colours, each in its colour."""
    patterns = patterns or {}
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        key = (properties.source_layer, properties.source_datatype)
        colour = colours.get(key)
        properties.visible = colour is not None
        if colour is not None:
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = patterns.get(key, 0)
            properties.width = 1
        view.set_layer_properties(layers, properties)
        layers.next()


def routed_picture():
    """Routing layers of the merged GDS in solid colours."""
    # M1 carries only the rails and cell pins, and M8 and M9 only the supply, so they are hidden.
    colours = {(20, 0): 0x3050FF, (30, 0): 0x30C030, (40, 0): 0xE0C020, (50, 0): 0xE04040,
               (60, 0): 0xC040E0, (70, 0): 0x40D0D0}
    view = pya.LayoutView()
    view.load_layout(gds, False)
    view.max_hier()
    view.set_config("background-color", "#000000")
    style(view, colours)
    view.zoom_fit()
    view.save_image(out, 1200, 860)


def placed_picture():
    """Cells, named macros and the upper straps of a DEF, without the signal wires."""
    # Read the placement alone, without pins, blockages or wires
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_cell_outlines = False
    for setting in ("produce_pins", "produce_lef_pins", "produce_obstructions", "produce_via_geometry",
                    "produce_labels", "produce_lef_labels", "produce_blockages", "produce_regions"):
        setattr(config, setting, False)
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    dbu = layout.dbu

    # Drop fill and taps, which would cover every free site
    for instance in list(top.each_inst()):
        if instance.cell.name.startswith(("FILLER", "TAPCELL", "DECAP")):
            instance.delete()

    # Fill each standard cell's box
    # The cells are read without their pins and blockages, so the box is all they show.
    sizes = read_sizes(lefs.split())
    cell_layer = layout.layer(*CELL_LAYER)
    for index in range(layout.cells()):
        cell = layout.cell(index)
        if cell.name in sizes and not cell.name.startswith("fake"):
            width, height = sizes[cell.name]
            cell.shapes(cell_layer).insert(pya.DBox(0, 0, width, height))

    # Draw each macro as a box with its wrapper's name along its long side
    # The macros have no outline of their own, since only the LEF's size is known. The names are
    # drawn as polygons of the built-in font, which scale with the picture.
    macro_layer = layout.layer(*MACRO_LAYER)
    label_layer = layout.layer(*LABEL_LAYER)
    font = pya.TextGenerator.default_generator()
    macros = 0
    for name, master, x, y, orient in read_macros(def_file):
        width, height = sizes[master]
        box = pya.DBox(x, y, x + width, y + height)
        top.shapes(macro_layer).insert(box)
        label = name.replace(".u_macro", "")
        size = min(0.45 * min(width, height), 0.8 * max(width, height) / (0.75 * len(label)))
        glyphs = font.text(label, dbu, size)
        glyphs.move(-glyphs.bbox().center().x, -glyphs.bbox().center().y)
        turn = pya.DCplxTrans(1.0, 90.0 if height > width else 0.0, False, box.center().x, box.center().y)
        top.shapes(label_layer).insert(glyphs.transformed(pya.ICplxTrans(turn.to_itrans(dbu))))
        macros += 1

    # Mark each M8 and M9 strap by a line along its middle
    # Drawn at full width the straps cover two thirds of the core and hide the cells.
    straps = 0
    for net, layer, x1, y1, x2, y2 in read_straps(def_file, ("M8", "M9")):
        line = pya.DBox(x1, y1, x2, y2).enlarged(STRAP_WIDTH / 2 if x1 == x2 else 0, STRAP_WIDTH / 2 if y1 == y2 else 0)
        top.shapes(layout.layer(*STRAP_LAYERS[net])).insert(line)
        straps += 1

    # Mark the boxes of a table, such as the spare clusters
    marked = 0
    if "marks" in globals():
        mark_layer = layout.layer(*MARK_LAYER)
        with open(marks) as table:
            table.readline()
            for line in table:
                fields = line.split("\t")
                x1, y1, x2, y2 = (float(fields[index]) for index in range(1, 5))
                top.shapes(mark_layer).insert(pya.DBox(x1, y1, x2, y2).enlarged(1.5, 1.5))
                marked += 1

    # Outline the die
    die = read_die(def_file)
    top.shapes(layout.layer(*DIE_LAYER)).insert(die)

    # Show the cells in grey, the macros dark and the straps in the colour of their net
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    colours = {CELL_LAYER: 0x9A9A9A, MACRO_LAYER: 0x34495E, LABEL_LAYER: 0xFFFFFF,
               STRAP_LAYERS["VDD"]: 0xD9705F, STRAP_LAYERS["VSS"]: 0x5D9BD1, DIE_LAYER: 0x404040,
               MARK_LAYER: 0xFF8C00}
    style(view, colours, patterns={DIE_LAYER: 1})
    frame = die.enlarged(2.0, 2.0)
    width = int(width_px)
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(out, width, height, 1, 2, 0.0, frame, False)
    print(f"picture: {macros} macros, {straps} straps on M8 and M9, {marked} boxes marked")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_macros(path):
    """Yield name, master, position in um and orientation of each SRAM macro in a DEF."""
    units = 1000.0
    inside = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return
            elif inside and len(words) > 8 and words[0] == "-" and words[2].startswith("fake"):
                at = words.index("(")
                yield (words[1].replace("\\", ""), words[2], int(words[at + 1]) / units,
                       int(words[at + 2]) / units, words[at + 4])


def read_die(path):
    """Return the die of a DEF as a box in um."""
    with open(path) as design:
        units = 1000.0
        for line in design:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                x1, y1, x2, y2 = (int(words[index]) / units for index in (2, 3, 6, 7))
                return pya.DBox(x1, y1, x2, y2)
    raise ValueError(f"{path} has no DIEAREA")


def read_straps(path, layers):
    """Yield net, layer and the ends in um of each special stripe on the given layers."""
    units = 1000.0
    net = None
    inside = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["SPECIALNETS"]:
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                return
            elif inside and words[:1] == ["-"]:
                net = words[1]
            elif inside and len(words) > 12 and words[1] in layers and "STRIPE" in words and net in STRAP_LAYERS:
                at = words.index("(")
                x1, y1, x2, y2 = words[at + 1], words[at + 2], words[at + 5], words[at + 6]
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                yield net, words[1], int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units


if "def_file" in globals():
    if "width_px" not in globals():
        width_px = 1000
    placed_picture()
else:
    routed_picture()
print(f"picture: wrote {out}")
