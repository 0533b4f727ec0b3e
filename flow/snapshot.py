"""Small picture of the placed Fluke-RX, drawn by KLayout from the placed DEF."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")
] + [os.path.join(srams, name) for name in sorted(os.listdir(srams)) if "1P_512x32" in name or "1P_256x32" in name]

# Placement regions, where the DEF has any, as bold outlines
config.produce_regions = True
config.region_layer = "REGIONS"

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(definition, options, True)
view.max_hier()
layout = view.cellview(0).layout()
for entry in view.each_layer():
    info = layout.get_info(entry.layer_index()) if entry.layer_index() >= 0 else None
    if info is not None and info.name == "REGIONS":
        entry.frame_color = 0x0000FF
        entry.fill_color = 0x0000FF
        entry.dither_pattern = 1
        entry.width = 3
view.max_hier()
view.zoom_fit()
view.save_image(picture, 800, 800)
