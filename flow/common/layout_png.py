import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, lyt_file, lyp_file = sys.argv[1:5]
lef_files = sys.argv[5:]

technology = db.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001
options.lefdef_config.produce_obstructions = True
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(lyp_file)

# Fill is left out, because at this scale its outlines would cover the rows and the wires.
layout = view.cellview(0).layout()
for name in [cell.name for cell in layout.each_cell() if cell.name.startswith("FILLER")]:
    layout.delete_cell(layout.cell(name).cell_index())
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Vias and labels would clutter the picture at this scale, so only metal and outlines are shown.
metals = {19, 20, 30, 40, 50, 60, 70, 80, 90}
for layer in view.each_layer():
    shown = layer.source_layer in metals and layer.source_datatype in (0, 3, 251)
    layer.visible = shown or layer.source_layer == 235
    if layer.source_layer == 235:
        layer.dither_pattern = 1

box = layout.top_cell().dbbox()
width = 1600
height = max(200, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
