# Ravine-TMX GDS: the final DEF merged with the kit's cell GDS by KLayout
#   klayout -zz -r flow/scripts/gds.py -rd def_file=DEF -rd gds_file=GDS [-rd png_file=PNG]
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LEFs by absolute path. The platform's .lyt names them relative to the DEF's
# folder, and a DEF streamed from elsewhere then loses its vias with only a
# warning.
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
]
cell_gds = [
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
]

# The kit ships no layout for its fakeram macros, so they stay empty cells,
# as the platform's own flow allows
allowed_empty = re.compile(r"fakeram.*")

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: {def_file} gave {len(tops)} top cells instead of one")
top = tops[0]
design = top.name

# Cell views from the LEFs are replaced by the kit's GDS, and the vias made
# by the DEF reader stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds:
    layout.read(os.path.join(platform, "gds", name))

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} left empty, the kit has no layout for it")
        else:
            print(f"gds: ERROR, {cell.name} has no layout")
            errors += 1
for cell in merged.top_cells():
    if cell.cell_index() != merged_top.cell_index():
        print(f"gds: ERROR, stray top cell {cell.name}")
        errors += 1

via_cells = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
if via_cells == 0:
    print("gds: ERROR, no via cells, so the LEFs were not read with the DEF")
    errors += 1

merged.write(gds_file)
print(f"gds: wrote {gds_file}, {merged.cells()} cells, {via_cells} via cells, {errors} errors")

# Picture of the routed block: M2 to M7 only, since the M1 rails and the
# M8 and M9 mesh would hide the signal wiring
if "png_file" in globals():
    view = pya.LayoutView()
    view.load_layout(gds_file, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    colours = {20: 0x3060ff, 30: 0x20a020, 40: 0xe08000, 50: 0xc000c0, 60: 0x00a0a0, 70: 0xc00000}
    for layer in view.each_layer():
        colour = colours.get(layer.source_layer) if layer.source_datatype == 0 else None
        layer.visible = colour is not None
        if colour is not None:
            layer.fill_color = colour
            layer.frame_color = colour
            layer.dither_pattern = 0
    view.zoom_fit()
    view.save_image(png_file, 1000, 1440)
    print(f"gds: wrote {png_file}")

sys.exit(1 if errors else 0)
