# Layout picture of a crx DEF, rendered by KLayout: klayout -zz -r scripts/layout_picture.py -rd def_file=... -rd png=...
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef",
                        "sky130_sram_1kbyte_1rw1r_32x256_8.lef")

# DEF with the technology, cell and SRAM abstracts
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
                    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"), sram_lef]
lefdef.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 1200, 820)
