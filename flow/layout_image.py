import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef", "fakeram7_64x256.lef")]

# UNITS AND COLOURS
# Cells are coloured by the unit whose instance name they carry. Repair
# buffers and cells that synthesis left without a unit name stay grey.
units = [
    ("u_ingest", 0x1f77b4),
    ("u_node_buffer", 0x17becf),
    ("u_context", 0xd62728),
    ("u_task_queue", 0xff9896),
    ("u_collapse", 0xe377c2),
    ("u_quantizer", 0x2ca02c),
    ("u_assembler", 0x98df8a),
    ("u_output_fifo", 0x9467bd),
    ("u_fifo", 0x9467bd),
    ("u_axi_writer", 0xff7f0e),
    ("u_config_ring", 0x8c564b),
    ("u_core_control", 0xbcbd22),
    ("u_sync", 0xbcbd22),
]
other_colour = 0xb0b0b0
macro_colour = 0x404040
keepout_colour = 0xff0000

sizes = {}
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.instance_property_name = "name"
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# PICTURE LAYOUT
picture = pya.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell("picture")
layer_of = {}


def layer(colour):
    if colour not in layer_of:
        layer_of[colour] = picture.layer(len(layer_of) + 1, 0)
    return layer_of[colour]


for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes or master.startswith("TAPCELL"):
        continue
    width, height = sizes[master]
    box = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(instance.trans)
    name = instance.property("name") or ""
    if master.startswith("fakeram"):
        colour = macro_colour
    else:
        colour = next((colour for part, colour in units if part in name), other_colour)
    cell.shapes(layer(colour)).insert(box)

die = top.bbox()
cell.shapes(layer(0x000000)).insert(pya.Path([pya.Point(die.left, die.bottom), pya.Point(die.right, die.bottom),
                                              pya.Point(die.right, die.top), pya.Point(die.left, die.top),
                                              pya.Point(die.left, die.bottom)], round(0.5 / layout.dbu)))
blockage = layout.find_layer(pya.LayerInfo("PLACEMENT_BLK"))
if blockage is not None:
    for shape in top.shapes(blockage).each():
        cell.shapes(layer(keepout_colour)).insert(shape.polygon)

# RENDERING
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for colour, index in layer_of.items():
    node = pya.LayerPropertiesNode()
    info = picture.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 820)
