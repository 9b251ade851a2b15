# Streams final.def with the kit's cell layouts into final.gds (klayout -zz -r)
import glob
import os
import sys

import pya

platform = flow_home + "/platforms/asap7"  # noqa: F821, set by -rd

technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options

# The LEF files are named in full, because the technology file's own list
# counts from the DEF's folder and a miss there only drops the vias with a
# warning. A hardened block's LEF is needed too: without it the reader makes
# an empty stand-in, and a mirrored instance then lands one block height off.
options.lefdef_config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [
    os.path.abspath(lef) for lef in globals().get("macro_lefs", "").split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(out + "/final.def", options)  # noqa: F821
top_index = layout.cell(level).cell_index()  # noqa: F821

# Cell views from the DEF are replaced by the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for gds in sorted(glob.glob(platform + "/gds/asap7sc7p5t_28_*_220121a.gds")):
    layout.read(gds)

# A hardened block's GDS replaces its abstract. Its copies of the kit's
# cells are the same as those read above and replace them unchanged.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in globals().get("macros", "").split():
    layout.read(gds, block_options)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(level)  # noqa: F821
top.copy_tree(layout.cell(level))  # noqa: F821

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != level]  # noqa: F821
for name in empty:
    print("gds: cell %s has no layout" % name)
result.write(out + "/final.gds")  # noqa: F821
print("gds: wrote %s/final.gds with %d cells" % (out, result.cells()))  # noqa: F821
sys.exit(1 if empty else 0)
