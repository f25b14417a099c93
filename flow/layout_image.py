# ---------------------------------------------------------------------------
# layout_image.py    placed layout picture with KLayout
# ---------------------------------------------------------------------------

import os

import pya

# klayout -b -r flow/layout_image.py -rd def_file=X.def -rd png_file=X.png
def_file = globals()["def_file"]
png_file = globals()["png_file"]
platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/"
views = os.path.abspath("build/flow/views") + "/"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "sky130_fd_sc_hd.tlef", platform + "sky130_fd_sc_hd_merged.lef"] + [
    views + name + ".lef"
    for name in ("sky130_sram_2kbyte_1rw1r_32x512_8",
                 "sky130_sram_1kbyte_1rw1r_32x256_8",
                 "sky130_sram_1kbyte_1rw1r_8x1024_8")]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cell outlines and the met5 straps only
for layer in view.each_layer():
    name = layer.source_name
    layer.visible = name.startswith("OUTLINE") or name.startswith("met5")
    if name.startswith("OUTLINE"):
        layer.frame_color = 0x3060c0
        layer.dither_pattern = 1
    elif name.startswith("met5"):
        layer.fill_color = 0xd09040
        layer.frame_color = 0xd09040
        layer.dither_pattern = 9

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 2000, 1000)
