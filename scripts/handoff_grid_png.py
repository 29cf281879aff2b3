# Power grid picture

import sys

import pya

# Read shapes (from handoff_grid.py), out and width from klayout -rd
width_px = int(width) if "width" in globals() else 2400

# Colours by layer and net
COLOURS = {
    ("M5", "VDD"): 0xc05050, ("M5", "VSS"): 0x5070c0,
    ("M6", "VDD"): 0xf0a040, ("M6", "VSS"): 0x40c0d0,
    ("M7", "VDD"): 0x803030, ("M7", "VSS"): 0x304080,
    ("M8", "VDD"): 0xf08030, ("M8", "VSS"): 0x30a0e0,
    ("M9", "VDD"): 0xffe040, ("M9", "VSS"): 0x60f080,
}
BUMP_COLOURS = {"VDD": 0xff4040, "VSS": 0x40a0ff}
OUTLINE = 0xffffff
NOTCH = 0xa0a0a0


def fail(message):
    print(f"handoff_grid_png: FAIL {message}", flush=True)
    sys.exit(1)


# Read the shapes
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("grid")
layers = {}


def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(x0, y0, x1, y1):
    return pya.DBox(float(x0), float(y0), float(x1), float(y1))


# Draw text as polygons to scale with the picture
def label(name, text, x, y, height):
    glyphs = pya.TextGenerator.default_generator().text(text, layout.dbu, height / 0.7)
    top.shapes(layer_of(name)).insert(glyphs.moved(round(x / layout.dbu), round(y / layout.dbu)))


die = None
tiles = []
bumps = []
counts = {}
try:
    lines = open(shapes).read().splitlines()
except OSError as error:
    fail(f"cannot read the shapes: {error}")
for number, line in enumerate(lines, 1):
    fields = line.split(",")
    try:
        if fields[0] == "die":
            die = box(*fields[1:5])
        elif fields[0] == "tile":
            tiles.append((fields[1], box(*fields[2:6])))
        elif fields[0] == "notch":
            top.shapes(layer_of("notch")).insert(box(*fields[1:5]))
        elif fields[0] == "strap":
            layer, net = fields[1], fields[2]
            if (layer, net) not in COLOURS:
                fail(f"{shapes}:{number}: no colour for {layer} {net}")
            top.shapes(layer_of(f"{layer} {net}")).insert(box(*fields[3:7]))
            counts[layer, net] = counts.get((layer, net), 0) + 1
        elif fields[0] == "bump":
            net, x, y, size = fields[1], float(fields[2]), float(fields[3]), float(fields[4])
            top.shapes(layer_of(f"bump {net}")).insert(pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
            bumps.append((net, x, y, size))
        else:
            fail(f"{shapes}:{number}: unknown record {fields[0]}")
    except (IndexError, ValueError):
        fail(f"{shapes}:{number}: unparsed line")
if die is None or not counts:
    fail(f"{shapes} has no die outline or no straps")

# Draw each tile's L
outline = layer_of("outline")
notches = list(top.shapes(layer_of("notch")).each())
for name, area in tiles or [("", die)]:
    region = pya.Region(pya.DBox(area).to_itype(layout.dbu))
    for notch in notches:
        region -= pya.Region(notch.box)
    top.shapes(outline).insert(region)
    if name:
        label_y = area.bottom + 0.06 * area.height() if area.center().y < die.center().y else area.top - 0.16 * area.height()
        label("outline", name, area.right - 0.25 * area.width(), label_y, 0.05 * area.height())
if tiles:
    top.shapes(outline).insert(die)

# Mark the bumps with their nets
for net, x, y, size in bumps:
    layer = layer_of(f"bump {net}")
    top.shapes(layer).insert(pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    label(f"bump {net}", net, x - 0.35 * size, y - 0.15 * size, 0.3 * size)

# Put a legend under the picture
legend_y = die.bottom - 0.05 * die.height()
step = die.width() / (len(counts) + 1)
for index, (layer, net) in enumerate(sorted(counts)):
    x = die.left + index * step
    size = 0.02 * die.height()
    top.shapes(layer_of(f"{layer} {net}")).insert(pya.DBox(x, legend_y - size, x + size, legend_y))
    label(f"{layer} {net}", f"{layer} {net}", x + 1.5 * size, legend_y - size, size)

# Show it
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(name, colour, dither, width=1):
    if name not in layers:
        return
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = width
    node.name = name
    view.insert_layer(view.end_layers(), node)


# Draw M8 and M9 as outlines
# The wide die straps would otherwise hide the layers below them.
for layer, net in sorted(COLOURS):
    if layer in ("M8", "M9"):
        show(f"{layer} {net}", COLOURS[layer, net], 1, 1 if layer == "M8" else 2)
    else:
        show(f"{layer} {net}", COLOURS[layer, net], 0)
show("notch", NOTCH, 5)
show("outline", OUTLINE, 1, 2)
for net, colour in BUMP_COLOURS.items():
    show(f"bump {net}", colour, 1, 3)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
frame = die.enlarged(0.02 * die.width(), 0.02 * die.height())
frame.bottom = legend_y - 0.06 * die.height()
view.zoom_box(frame)
height_px = int(width_px * frame.height() / frame.width())
view.save_image(out, width_px, height_px)
print(f"handoff_grid_png: wrote {out} ({width_px} x {height_px} px): "
      + ", ".join(f"{layer} {net} {count}" for (layer, net), count in sorted(counts.items())), flush=True)
