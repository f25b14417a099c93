# ---------------------------------------------------------------------------
# route_image.py    routed layout picture with KLayout
# ---------------------------------------------------------------------------

import os

import pya

# klayout -b -r flow/route_image.py -rd def_file=X.def -rd png_file=X.png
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
config.produce_cell_outlines = False
config.produce_obstructions = True
config.obstructions_suffix = ".OBS"
config.special_routing_suffix = ".SUPPLY"
config.special_routing_datatype = 1
config.routing_datatype = 0
config.labels_datatype = 2
config.pins_suffix = ".PIN"
config.lef_pins_suffix = ".PIN"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Signal wires by layer, the met5 straps, and the SRAMs by their met4
# obstructions; cell outlines would hide the wires under the filler.
colors = {"met1": 0x4060d0, "met2": 0xd04040, "met3": 0x30a050, "met4": 0x9040c0, "met5.SUPPLY": 0xd09040}
for layer in view.each_layer():
    name = layer.source_name.split(" ")[0]
    layer.visible = False
    if name == "met4.OBS":
        layer.visible = True
        layer.fill_color = 0xb0b0b0
        layer.frame_color = 0x808080
        layer.dither_pattern = 0
    elif name in colors:
        layer.visible = True
        layer.fill_color = colors[name]
        layer.frame_color = colors[name]
        layer.dither_pattern = 9 if name == "met5.SUPPLY" else 0

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 2000, 1000)
