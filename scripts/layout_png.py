# Layout picture

import pya

# Read gds, out and width from klayout -rd
width_px = int(width) if "width" in globals() else 1200
view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
height_px = max(200, int(width_px * box.height() / box.width()))

# Show M1 to M6 only
# The supply straps on M7 to M9 cover the whole die and would hide the cells.
view.clear_layers()
colours = {"M1": 0x4060c0, "M2": 0x40a0e0, "M3": 0x40c080, "M4": 0xc0c040, "M5": 0xe08040, "M6": 0xc04080}
numbers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60}
for name, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{numbers[name]}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    node.name = name
    view.insert_layer(view.end_layers(), node)
boundary = pya.LayerPropertiesNode()
boundary.source = "235/0@1"
boundary.frame_color = 0xffffff
boundary.dither_pattern = 1
view.insert_layer(view.end_layers(), boundary)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(box)
view.save_image(out, width_px, height_px)
print(f"layout_png: wrote {out} ({width_px} x {height_px} px) from {gds}")
