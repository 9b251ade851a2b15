# Where ECO 1 put its cells and what it removed, over the die and the tiles
# (klayout -zz -rd base_def=DEF -rd eco_def=DEF -rd tile_lef=LEF -rd image=PNG -r)
import re

import pya

width = int(globals().get("width", "1400"))
marker = 1.5


def components(path):
    """Placed cells by name: (master, x, y) in DEF units, and the DEF's die and units."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", section, re.M):
        name, master, x, y = match.groups()
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        cells[name] = (master, int(x), int(y))
    return cells, die, units


base, die, units = components(base_def)  # noqa: F821, set by -rd
eco, _, _ = components(eco_def)  # noqa: F821, set by -rd
tile_size = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(tile_lef).read()).groups()]  # noqa: F821

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "tile", "added", "removed"])}
scale = 1000.0 / units

top.shapes(layers["die"]).insert(pya.Box(*(round(value * scale) for value in die)))
for name, (master, x, y) in eco.items():
    if master == "decoder_tile":
        x0, y0 = round(x * scale), round(y * scale)
        top.shapes(layers["tile"]).insert(pya.Box(x0, y0, x0 + round(tile_size[0] * 1000), y0 + round(tile_size[1] * 1000)))
for kind, names, cells in (("removed", base.keys() - eco.keys(), base), ("added", eco.keys() - base.keys(), eco)):
    for name in names:
        _, x, y = cells[name]
        x0, y0 = round(x * scale), round(y * scale)
        half = round(marker * 500)
        top.shapes(layers[kind]).insert(pya.Box(x0 - half, y0 - half, x0 + half, y0 + half))
print(f"picture: {len(eco.keys() - base.keys())} cells added, {len(base.keys() - eco.keys())} removed")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, colour, fill in (("die", 0x000000, False), ("tile", 0x8c8c8c, True), ("removed", 0x1f5fbf, True), ("added", 0xd62020, True)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name)}/0"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die[0] * scale / 1000, die[1] * scale / 1000, die[2] * scale / 1000, die[3] * scale / 1000))
height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(image, width, height)  # noqa: F821, set by -rd
