import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
options.lefdef_config = config
source = pya.Layout()
source.read(def_file, options)
source_top = source.top_cell()

# PICTURE LAYERS
# The picture is a flat copy with one layer for each kind of cell, so that
# flops, clock gates and the pass stage stand out and no cell frame or
# label is drawn.
picture = pya.Layout()
picture.dbu = source.dbu
top = picture.create_cell(source_top.name)
styles = {}


def layer(label, colour, pattern=0):
    index = picture.layer(pya.LayerInfo(len(styles) + 1, 0, label))
    styles[index] = (label, colour, pattern)
    return index


logic = layer("logic", "#5d6d7e")
buffers = layer("buffers", "#58d68d")
flops = layer("scan flops", "#3498db")
gates = layer("clock gates", "#f4d03f")
taps = layer("taps", "#2e2e2e")
macros = layer("macros", "#922b21", 5)
outline = layer("outline", "#bdbdbd", 1)
blockages = layer("blockages", "#f5b041", 1)
regions = layer("regions", "#ec7063", 1)
pins = layer("pins", "#ff3030")

for instance in source_top.each_inst():
    name = instance.cell.name
    if name.startswith(("VIA", "via", "FILLER", "DECAP")):
        continue
    box = instance.bbox()
    if instance.cell.bbox().width() * source.dbu > 10:
        kind = macros
    elif name.startswith("SDFH"):
        kind = flops
    elif name.startswith("ICG"):
        kind = gates
    elif name.startswith(("BUF", "HB")):
        kind = buffers
    elif name.startswith("TAPCELL"):
        kind = taps
    else:
        kind = logic
    top.shapes(kind).insert(box)

for index in source.layer_indexes():
    name = source.get_info(index).name
    if name in ("M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"):
        target = pins
    elif name == "PLACEMENT_BLK":
        target = blockages
    elif name == "REGIONS":
        target = regions
    else:
        continue
    for shape in source_top.shapes(index).each():
        box = shape.bbox()
        if target == pins:
            box = box.enlarged(400, 400)
        top.shapes(target).insert(box)
top.shapes(outline).insert(source_top.bbox())

# DISPLAY
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for index, (label, colour, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.name = label
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1800, 1240)
