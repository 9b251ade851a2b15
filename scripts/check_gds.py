# Merged GDS of the top against its netlist: the block's layout in every instance (klayout -zz -r)
import re
import sys

import pya

gds_file = gds  # noqa: F821, set by -rd
netlist_file = netlist  # noqa: F821
top_name = top  # noqa: F821
block_name = block  # noqa: F821

with open(netlist_file) as handle:
    expected = len(re.findall(r"^\s*%s\s" % re.escape(block_name), handle.read(), re.MULTILINE))

layout = pya.Layout()
layout.read(gds_file)
failures = []

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top_name]:
    failures.append("top cells %s, not %s alone" % (top_cells, top_name))
top_cell = layout.cell(top_name)
block_cell = layout.cell(block_name)

if top_cell is None or block_cell is None:
    failures.append("no %s or no %s" % (top_name, block_name))
else:
    placed = sum(1 for instance in top_cell.each_inst() if instance.cell_index == block_cell.cell_index())
    if placed != expected:
        failures.append("%d instances of %s, the netlist has %d" % (placed, block_name, expected))

    # The block's own wiring must be there, not a stand-in with its pins alone
    shapes = sum(block_cell.shapes(layer).size() for layer in layout.layer_indexes())
    children = sum(1 for _ in block_cell.each_inst())
    if shapes == 0 or children == 0:
        failures.append("%s has %d shapes and %d cells: no layout" % (block_name, shapes, children))

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        failures.append("%d cells without layout: %s" % (len(empty), ", ".join(empty[:5])))

    box = top_cell.dbbox()
    print("gds: %s %.3f x %.3f um, %d instances of %s (%d shapes, %d cells inside), %d cells in all"
          % (top_name, box.width(), box.height(), placed, block_name, shapes, children, layout.cells()))

for failure in failures:
    print("gds: " + failure)
print("gds: %s" % ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
