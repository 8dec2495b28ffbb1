import os
import sys

import klayout.db as db

# The DEF's cells are placed as instances of the kit's cell layouts. The SRAMs come with no layout,
# so their cells stay empty in the stream and are named in the output.
definition, stream = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
lef_folder = os.path.join(platform, "lef")
cell_lefs = [os.path.join(lef_folder, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "R", "SL")]
sram_lefs = [os.path.join(lef_folder, name + ".lef") for name in ("fakeram_256x64", "fakeram7_256x32")]
cell_layouts = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour) for flavour in ("L", "R", "SL")]

# the platform's layer map, with the LEF paths given in full
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + cell_lefs + sram_lefs
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
for path in cell_layouts:
    layout.read(path)

# library cells that the design does not use
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)
empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    sys.exit("cells without a layout: " + " ".join(unexpected))
print("top cell %s, %d cells; without a layout: %s" % (top.name, layout.cells(), " ".join(empty)))
layout.write(stream)
