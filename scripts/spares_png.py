# Layout picture with the spare groups marked

import re

import pya

# Read gds, def, out and width from klayout -rd
width_px = int(width) if "width" in globals() else 1200

# Find each group's cells in the DEF
with open(globals()["def"]) as file:
    text = file.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
groups = {}
for name, x, y in re.findall(r"-\s+(spare_g\d+)_\w+\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
    groups.setdefault(name, []).append((int(x) / units, int(y) / units))
if not groups:
    raise SystemExit(f"spares_png: no spare group in {globals()['def']}")

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
box = view.cellview(0).cell.dbbox()
height_px = max(200, int(width_px * box.height() / box.width()))

# Show M1 and M2 dimmed, so that the marks stand out
view.clear_layers()
for number, colour in ((19, 0x304870), (20, 0x305878)):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
boundary = pya.LayerPropertiesNode()
boundary.source = "235/0@1"
boundary.frame_color = 0xffffff
boundary.dither_pattern = 1
view.insert_layer(view.end_layers(), boundary)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Mark each group by a box around its cells, widened to stay visible at this scale
margin = max(box.width(), box.height()) / 150
markers = []
for name, places in sorted(groups.items()):
    left = min(x for x, y in places)
    bottom = min(y for x, y in places)
    right = max(x for x, y in places) + 1.4
    top = max(y for x, y in places) + 0.27
    marker = pya.Marker(view)
    marker.set(pya.DBox(left - margin, bottom - margin, right + margin, top + margin))
    marker.color = 0xffe000
    marker.frame_color = 0xffe000
    marker.line_width = 3
    marker.dither_pattern = 1
    markers.append(marker)
view.zoom_box(box)
view.save_image(out, width_px, height_px)
print(f"spares_png: wrote {out} ({width_px} x {height_px} px) with {len(groups)} groups marked from {gds}")
