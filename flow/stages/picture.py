# Layout picture from the GDS

import os
import sys

import klayout.db as db
import klayout.lay as lay

block = os.environ["BLOCK"]
width = int(os.environ.get("WIDTH", "1200"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
gds = f"build/{block}/final.gds"
out = sys.argv[1] if len(sys.argv) > 1 else f"build/{block}/final_gds.png"

# Show metal and macro outlines only; the cells' inner layers turn a full die grey
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
# Signal metals in fixed colours; the supply straps on M6 and M7 would hide the rest
colours = {"M3 drawing": 0x2f7fd0, "M4 drawing": 0xd04a4a}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = " ".join(props.name.split()[3:])
    props.visible = name in colours
    if name in colours:
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        props.dither_pattern = 0
        props.transparent = False
    view.set_layer_properties(layer, props)
    layer.next()

# Draw the whole die on a black background
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-visible", "false")
die = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(die)
height = int(width * die.height() / die.width())
view.save_image(out, width, height)
print(f"picture: wrote {out} ({width} x {height})")
