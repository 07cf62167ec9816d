# Layout picture
import sys

import klayout.db as db
import klayout.lay as lay

gds, layers, out = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 800

# Routing layers M4 to M7, as the kit numbers them, in colours of their own
colours = {40: 0x3060ff, 50: 0xe04040, 60: 0x30c060, 70: 0xe0c020}

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = node.source_layer in colours and node.source_datatype == 0
    if node.visible:
        node.fill_color = colours[node.source_layer]
        node.frame_color = colours[node.source_layer]
        node.dither_pattern = 2
    iterator.next()

box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box)
print(f"layout picture: {gds} to {out}, {width} x {height} px")
view.save_image(out, width, height)
