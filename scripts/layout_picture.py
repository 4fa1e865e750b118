# ============================================================
# layout_picture.py  Render the box list of a layout as a PNG
# ============================================================

import os

import klayout.db as db
import klayout.lay as lay

# Taps are left out: at this scale their columns hide the cells.
KINDS = ["die", "cell", "acs", "macro", "blockage", "region", "pin"]
COLOURS = {"die": 0x000000, "cell": 0x3070ff, "acs": 0xff6020,
           "macro": 0x20a040, "blockage": 0x800080, "region": 0xff0000, "pin": 0xffd000}
SOLID = {"cell", "acs", "pin"}
OUTLINED = {"die", "region"}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cdec")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(KINDS, 1)}

with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind not in layers:
            continue
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for kind, index in layers.items():
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = COLOURS[kind]
    node.frame_color = COLOURS[kind]
    node.dither_pattern = 0 if kind in SOLID else 1 if kind in OUTLINED else 2
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "1300"))
view.save_image(os.environ["PICTURE_PNG"], width, int(width / 1.3))
