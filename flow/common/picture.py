# Layout picture, second step

import os
import pya

# Read the DEF with the technology, cell and macro LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.load_layout(def_file, options, "")
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(picture, int(width), int(int(width) * box.height() / box.width()))
print(f"Picture: {picture}")
