# Layout picture, with the spare groups marked when a DEF is given

# With a box (x1 y1 x2 y2 in um) the picture shows that region only, and with a base GDS as well,
# every metal and via shape inside the box that differs from the base is outlined, which shows the
# wires of a metal-only change.

import re

import pya

# Read gds, out, width, def, box and base from klayout -rd
width_px = int(width) if "width" in globals() else 1200
def_path = globals().get("def")
zoom = [float(value) for value in globals()["box"].split()] if "box" in globals() else None
base_path = globals().get("base")
if base_path and not zoom:
    raise SystemExit("layout_png: a base GDS needs a box")

# Find each spare group's cells in the DEF
groups = {}
if def_path:
    with open(def_path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name, x, y in re.findall(
            r"-\s+(spare_g\d+)_\w+\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        groups.setdefault(name, []).append((int(x) / units, int(y) / units))
    if not groups:
        raise SystemExit(f"layout_png: no spare group in {def_path}")

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
box = pya.DBox(*zoom) if zoom else view.cellview(0).cell.dbbox()
height_px = max(200, int(width_px * box.height() / box.width()))

# Show M1 to M6 only, or M1 and M2 dimmed under the marks
# The supply straps on M7 to M9 cover the whole die and would hide the cells.
view.clear_layers()
if groups:
    colours = {"M1": 0x304870, "M2": 0x305878}
else:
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
# Outline the metal and via shapes in the box that differ from the base
changed = 0
if base_path:
    layout = view.cellview(0).layout()
    base = pya.Layout()
    base.read(base_path)
    search = box.to_itype(layout.dbu)
    for number in (19, 21, 20, 25, 30, 35, 40, 45, 50, 55, 60):
        new_layer = layout.find_layer(number, 0)
        old_layer = base.find_layer(number, 0)
        new_shapes = pya.Region(layout.top_cell().begin_shapes_rec_overlapping(new_layer, search)) \
            if new_layer is not None else pya.Region()
        old_shapes = pya.Region(base.top_cell().begin_shapes_rec_overlapping(old_layer, search)) \
            if old_layer is not None else pya.Region()
        for polygon in ((new_shapes ^ old_shapes) & pya.Region(search)).each():
            marker = pya.Marker(view)
            marker.set(pya.DPolygon(polygon).transformed(pya.DCplxTrans(layout.dbu)))
            marker.color = 0xffffff
            marker.frame_color = 0xffffff
            marker.line_width = 2
            marker.dither_pattern = 1
            markers.append(marker)
            changed += 1
view.zoom_box(box)
view.save_image(out, width_px, height_px)
print(f"layout_png: wrote {out} ({width_px} x {height_px} px) with {len(groups)} spare groups marked"
      f"{f' and {changed} changed shapes outlined' if base_path else ''} from {gds}")
