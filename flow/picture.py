"""Layout picture"""
import os

import klayout.db as db
import klayout.lay as lay

layout_file = os.environ["LAYOUT"]
picture = os.environ["PICTURE"]
width = int(os.environ.get("WIDTH", "800"))

# read the layout, with the kit's LEFs for a DEF
options = db.LoadLayoutOptions()
lefs = os.environ.get("LEF_FILES", "").split()
if lefs:
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, options, True)
view.max_hier()

# write the picture at the outline's aspect ratio
box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"picture: {picture} ({width} x {height})")
