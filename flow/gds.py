import glob
import os
import re
import sys

import pya

# INPUTS
# Passed by klayout -rd: the routed DEF, the top cell and the GDS to write.
def_file = globals()["def"]
top_name = globals()["top"]
out_file = globals()["out"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


# KLayout ends with status 0 when sys.exit is given a message, so the message is printed apart.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# READ THE DEF
# The technology file maps LEF and DEF layers to the kit's GDS layers. Its LEF list counts from the
# DEF's folder, so a DEF streamed from anywhere else silently loses its vias. Every LEF is named
# here by its full path instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lef_folder = os.path.join(platform, "lef")
lefdef.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_folder, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")
] + [os.path.join(lef_folder, f"{name}.lef") for name in ("fakeram7_64x256", "fakeram_256x128", "fakeram7_128x64")]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"{def_file} has no cell {top_name}")

# MERGE THE CELLS
# The DEF reader draws each LEF macro as its abstract. Those shells are emptied and the kit's GDS
# fills the standard cells in under the same names, so that they stay instances. The SRAM macros
# ship no GDS and stay empty, as black boxes with the pins of their LEF. Vias stay as read.
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
library = pya.Layout()
for path in cell_gds:
    library.read(path)
library_cells = {cell.name for cell in library.each_cell()}

macro_pattern = re.compile(r"^fakeram")
used = {layout.cell(index).name for index in top.called_cells()}
for name in used:
    if name in library_cells or macro_pattern.match(name):
        layout.cell(name).clear()
for path in cell_gds:
    layout.read(path)

# Every standard cell of the design must have come in with shapes.
empty = sorted(name for name in used if layout.cell(name).is_empty() and not macro_pattern.match(name)
               and not name.upper().startswith("VIA"))
if empty:
    fail(f"cells with no layout: {', '.join(empty[:10])}")

# WRITE
# Only the top cell's tree is written, which leaves out the library cells that nothing places.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"wrote {out_file}: {len(used)} cells under {top_name}")
