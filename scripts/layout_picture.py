# Picture of a merged GDS, cropped to the die (klayout -zz -rd gds=FILE -rd image=PNG -r)
import re

import numpy
import pya

width = int(globals().get("width", "1400"))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, False)  # noqa: F821, set by -rd
layout = view.active_cellview().layout()
die = view.active_cellview().cell.dbbox()

# Supply grid apart from the signal wires
# The grid's vias are the generated ones (any via cell but the kit's
# single-cut VIA12 to VIA89), and its straps are the shapes of M5 and above
# that are 0.1 um wide or more; signal wires are at most 0.054 um. The view's
# layout is read-only, so shapes are copied to layers of their own
# (1000 + GDS layer for signals, 1000 for the grid).
metals = (19, 20, 30, 40, 50, 60, 70, 80, 90)
sources = {number: layout.find_layer(number, 0) for number in metals}
grid = layout.layer(1000, 0)
signals = {number: layout.layer(1000 + number, 0) for number in metals}
strap_width = round(0.1 / layout.dbu)

for cell in layout.each_cell():
    grid_via = cell.name.startswith("VIA_") and not re.fullmatch(r"VIA_VIA\d\d", cell.name)
    for number, index in sources.items():
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            box = shape.bbox()
            strap = number >= 50 and min(box.width(), box.height()) >= strap_width
            cell.shapes(grid if grid_via or strap else signals[number]).insert(shape)

view.clear_layers()
view.max_hier()


def draw(layer, color, pattern=0):
    node = pya.LayerProperties()
    node.source = "%d/0" % layer
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


# Layers from the bottom up, each drawn over the ones before it. M1 stands
# for the cells; the grid is a light grey under the signal wires.
draw(1019, 0xe8e8e8)
draw(1000, 0xd0d0d0)
draw(1020, 0x3b6fd4)
draw(1030, 0x2e9e5a)
draw(1040, 0xd08a1f)
draw(1050, 0xb23aa8)
draw(1060, 0x1aa3b5)
draw(1070, 0xd23c3c)
draw(235, 0x000000, 1)

# Drawn at three times the size and averaged down, so that a pixel shows
# how much of each layer lies under it. KLayout's own oversampling draws every
# wire at least one pixel wide, which fills the dense areas solid.
height = round(width * die.height() / die.width())
scale = 3
pixels = view.get_pixels_with_options(width * scale, height * scale, 0, 1, 0, die)
drawn = numpy.array([[pixels.pixel(x, y) for x in range(width * scale)] for y in range(height * scale)], dtype=numpy.uint32)
channels = numpy.stack([(drawn >> shift) & 0xff for shift in (16, 8, 0)], axis=-1).astype(float)
mean = channels.reshape(height, scale, width, scale, 3).mean(axis=(1, 3)).round().astype(numpy.uint32)

picture = pya.PixelBuffer(width, height)
for y in range(height):
    for x in range(width):
        red, green, blue = mean[y, x]
        picture.set_pixel(x, y, 0xff000000 | int(red) << 16 | int(green) << 8 | int(blue))
picture.write_png(image)  # noqa: F821
print("picture: %s, %d x %d pixels, die %.3f x %.3f um" % (image, width, height, die.width(), die.height()))  # noqa: F821
