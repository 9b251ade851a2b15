# Layout picture of a DEF or GDS (klayout -zz -r, with -rd source=FILE -rd image=PNG)
import glob

import pya

platform = flow_home + "/platforms/asap7"  # noqa: F821, set by -rd

technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(source, options, True)  # noqa: F821
view.load_layer_props(platform + "/KLayout/asap7.lyp")
view.max_hier()

# Metal layers in solid colors, the outline as a frame
colors = {(20, 0): 0x4060c0, (30, 0): 0xc04040, (40, 0): 0x40a040, (50, 0): 0xb040b0, (50, 251): 0x000000}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colors or key == (100, 0)
    if key in colors:
        node.fill_color = colors[key]
        node.frame_color = colors[key]
        node.dither_pattern = 0
    elif key == (100, 0):
        node.frame_color = 0x000000
        node.dither_pattern = 1
    layers.next()
view.zoom_fit()
view.save_image(image, 1600, 1400)  # noqa: F821
print("image: wrote %s" % image)  # noqa: F821
