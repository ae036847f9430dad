# ============================================================================
# layout_image.py
# Layout picture of a placed DEF, drawn by KLayout
# ============================================================================

import os

import pya

platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    os.environ["SRAM_LEF"],
]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

# Rails and cell pins hide the placement at this scale
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if properties.source_name.startswith(("Metal1", "Cont", "Via1")):
        properties.visible = False
    layers.next()

view.zoom_fit()
view.save_image(os.environ["IMAGE"], 1800, 1200)
