# Picture of a placed DEF, drawn off-screen (klayout -zz -rd def_file=... -rd png_file=...)
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cells by threshold flavour, macros, the M7 band and the pins; the rest is hidden
# (colour, dither pattern: 0 solid, 1 hollow, 5 hatched)
shown = {
    "OUTLINE": (0xc0c0c0, 1),
    "LVTN.OBS": (0x4070d0, 0),
    "SLVTN.OBS": (0xe04030, 0),
    "M4.OBS": (0x909090, 0),
    "M7.BLK": (0xe0a000, 5),
    "M4.PIN": (0x00a000, 0),
    "M5.PIN": (0x00a000, 0),
}
for layer in view.each_layer():
    name = layer.source.split(" ")[0]
    layer.visible = name in shown
    if layer.visible:
        layer.fill_color, layer.dither_pattern = shown[name]
        layer.frame_color = layer.fill_color

view.zoom_fit()
view.save_image(png_file, 1200, 1600)
print(f"wrote {png_file}")
