# Layout picture, second step

import os
import pya

# Read the DEF with the technology, cell and macro LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_labels = False
config.produce_lef_labels = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.load_layout(def_file, options, "")
view.max_hier_levels = 10
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
# Show the cell outlines, the macros' obstructions and the placement blockages, not the grid
shown = ("OUTLINE", "Metal4.OBS", "Metal4 ", "PLACEMENT_BLK")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.source.startswith(shown)
    layers.next()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(picture, int(width), int(int(width) * box.height() / box.width()))
print(f"Picture: {picture}")
