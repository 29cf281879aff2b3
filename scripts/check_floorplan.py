# Tile floorplan and scan check

import argparse
import re
import sys
import tomllib

import odb

# Floorplan and scan targets
UTILIZATION_TARGET = 0.52
# Utilization that the clock tree and repair may add after placement
PLACED_HEADROOM = (0.01, 0.07)
FILL = ("FILLER", "DECAP")
ASPECT = 1.5
NOTCH_FRACTION = 0.2
FIGURE_LAYER = "M4"
EDGE_LAYER = "M5"
POWER_LAYER = "M6"
CHAINS = 4
DIE_GRID = 0.048
BUFFERS = ("BUF", "HB")

failures = []


def report(name, problems):
    """Print and record one check"""
    if problems:
        print(f"check {name}: FAIL")
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  ... {len(problems) - 20} more")
        failures.append(name)
    else:
        print(f"check {name}: pass")
    sys.stdout.flush()


def read_settings(path):
    """Read NAME = value lines of a make file"""
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s*([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(box, area):
    x1, y1, x2, y2 = area
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


def covers(box, area):
    x1, y1, x2, y2 = area
    return box.xMin() <= x1 and box.yMin() <= y1 and box.xMax() >= x2 and box.yMax() >= y2


def on_track(position, grid_positions):
    return position in grid_positions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    arguments = parser.parse_args()

    print(f"check_floorplan: reading {arguments.database}")
    sys.stdout.flush()
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    settings = read_settings(arguments.config)
    with open(arguments.limits, "rb") as file:
        limits = tomllib.load(file)

    # Check the flow settings
    problems = []
    top_layer = limits["routing"]["top_layer"]
    if settings.get("MAX_ROUTING_LAYER") != top_layer:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the specification's top layer is {top_layer}")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    if settings.get("SCAN_CHAINS") != str(CHAINS):
        problems.append(f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, the target is {CHAINS}")
    max_layer = block.getMaxRoutingLayer()
    top_level = tech.findLayer(top_layer).getRoutingLevel()
    if max_layer > top_level:
        problems.append(f"the database routes up to level {max_layer}, above {top_layer}")
    report("settings", problems)

    # Find the notch and check the outline
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    rows = block.getRows()
    corner_blockages = [blockage.getBBox() for blockage in block.getBlockages()
                        if blockage.getBBox().xMin() == die.xMin() and blockage.getBBox().yMax() == die.yMax()]
    if not corner_blockages:
        report("outline", ["no placement blockage marks the notch in the top-left corner"])
        print("check_floorplan: FAIL (outline)")
        sys.exit(1)
    notch_x, notch_y = corner_blockages[0].xMax(), corner_blockages[0].yMin()
    notch = (die.xMin(), notch_y, notch_x, die.yMax())
    notch_area = (notch_x - die.xMin()) * (die.yMax() - notch_y)
    l_area = width * height - notch_area
    problems = []
    if abs(width / height - ASPECT) > 0.005 * ASPECT:
        problems.append(f"aspect {width / height:.4f}, not 3:2")
    if abs(notch_area / (width * height) - NOTCH_FRACTION) > 0.005:
        problems.append(f"notch takes {notch_area / (width * height):.4f} of the box, not a fifth")
    if die.xMin() != 0 or die.yMin() != 0:
        problems.append("the outline does not start at the origin")
    if width % round(DIE_GRID * dbu):
        problems.append(f"width {width / dbu} um is off the {DIE_GRID} um grid")
    if (height + round(DIE_GRID * dbu / 2)) % round(DIE_GRID * dbu):
        problems.append(f"height {height / dbu} um is not 0.024 um over a multiple of {DIE_GRID} um, so mirrored pins miss the tracks")
    print(f"check_floorplan: tile {width / dbu:.3f} x {height / dbu:.3f} um, notch {(notch_x - die.xMin()) / dbu:.3f} x "
          f"{(die.yMax() - notch_y) / dbu:.3f} um at the top-left, L of {l_area / dbu**2:.1f} um2")
    report("outline", problems)

    # Check utilization over the L
    # A placed database must leave room for the clock tree and repair, because the target holds
    # for the routed tile.
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getName().startswith(FILL):
            cell_area += master.getWidth() * master.getHeight()
    utilization = cell_area / l_area
    routed = any(net.getWire() for net in block.getNets())
    print(f"check_floorplan: cells {cell_area / dbu**2:.1f} um2, utilization over the L {100 * utilization:.1f}%"
          f" ({'routed' if routed else 'placed'})")
    problems = []
    if routed:
        if utilization > UTILIZATION_TARGET:
            problems.append(f"routed utilization {100 * utilization:.1f}%, the target is at most {100 * UTILIZATION_TARGET:.0f}%")
    else:
        lowest = UTILIZATION_TARGET - PLACED_HEADROOM[1]
        highest = UTILIZATION_TARGET - PLACED_HEADROOM[0]
        if not lowest <= utilization <= highest:
            problems.append(f"placed utilization {100 * utilization:.1f}%, which must lie from {100 * lowest:.0f}% to "
                            f"{100 * highest:.0f}% for the routed tile to reach the target of {100 * UTILIZATION_TARGET:.0f}%")
    report("utilization", problems)

    # Check the notch keep-outs
    problems = []
    for row in rows:
        if overlaps(row.getBBox(), notch):
            problems.append(f"row {row.getName()} reaches into the notch")
    for inst in block.getInsts():
        if overlaps(inst.getBBox(), notch):
            problems.append(f"{inst.getName()} lies in the notch")
    if not any(covers(blockage.getBBox(), notch) for blockage in block.getBlockages()):
        problems.append("no placement blockage covers the notch")

    # Check for supply metal in the notch, which the abstract must leave free
    inner = notch
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getBlockVia() or shape.getTechVia()
                    boxes = [odb.Rect(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()) for box in via.getBoxes()]
                else:
                    boxes = [shape]
                if any(overlaps(box, inner) for box in boxes):
                    problems.append(f"{net.getName()} has a supply shape in the notch at {shape.xMin() / dbu}, {shape.yMin() / dbu}")
                    break
    for level in range(1, top_level + 1):
        layer = tech.findRoutingLayer(level)
        if not any(obstruction.getBBox().getTechLayer() == layer and covers(obstruction.getBBox(), notch)
                   for obstruction in block.getObstructions()):
            problems.append(f"no routing obstruction covers the notch on {layer.getName()}")
    report("keep-outs", problems)

    # Check pin edges, layers and tracks
    # Figure pins must also land on track when the tile is placed MX at a y on the die grid.
    problems = []
    pin_count = 0
    grids = {}
    for name in (FIGURE_LAYER, EDGE_LAYER):
        layer = tech.findLayer(name)
        grid = block.findTrackGrid(layer)
        grids[name] = (set(grid.getGridX()), set(grid.getGridY()))
    die_grid = round(DIE_GRID * dbu)
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = bterm.getBPins()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in pins:
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() != POWER_LAYER:
                        problems.append(f"{name} has a pin on {box.getTechLayer().getName()}")
            if not pins:
                problems.append(f"{name} has no pin")
            continue
        if len(pins) != 1 or len(pins[0].getBoxes()) != 1:
            problems.append(f"{name} has {len(pins)} pins")
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        pin_count += 1
        if name.startswith("fig_"):
            centre = (box.yMin() + box.yMax()) // 2
            if layer != FIGURE_LAYER:
                problems.append(f"{name} is on {layer}, not {FIGURE_LAYER}")
            if box.xMin() != notch_x or box.yMin() < notch_y or box.yMax() > die.yMax():
                problems.append(f"{name} is not on the notch's vertical inner edge")
            if not on_track(centre, grids[FIGURE_LAYER][1]):
                problems.append(f"{name} is off the {FIGURE_LAYER} tracks")
            mirrored = height - centre
            offset = min(grids[FIGURE_LAYER][1])
            if (mirrored - offset) % die_grid:
                problems.append(f"{name} is off the {FIGURE_LAYER} tracks when the tile is placed MX")
        else:
            centre = (box.xMin() + box.xMax()) // 2
            if layer != EDGE_LAYER:
                problems.append(f"{name} is on {layer}, not {EDGE_LAYER}")
            if box.yMax() != notch_y or box.xMin() < die.xMin() or box.xMax() > notch_x:
                problems.append(f"{name} is not on the notch's horizontal inner edge")
            if not on_track(centre, grids[EDGE_LAYER][0]):
                problems.append(f"{name} is off the {EDGE_LAYER} tracks")
    # Keep pins clear of straps
    straps = []
    for net in block.getNets():
        for wire in net.getSWires():
            straps.extend(shape for shape in wire.getWires() if not shape.isVia())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                spacing = box.getTechLayer().getSpacing()
                grown = (box.xMin() - spacing, box.yMin() - spacing, box.xMax() + spacing, box.yMax() + spacing)
                for shape in straps:
                    if shape.getTechLayer() == box.getTechLayer() and overlaps(shape, grown):
                        problems.append(f"{bterm.getName()} is within a spacing of a supply strap")
                        break
    print(f"check_floorplan: {pin_count} signal pins")
    report("pins", problems)

    # Check routing layers and notch
    problems = []
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    layer = (shape.getTechVia() or shape.getBlockVia()).getTopLayer()
                else:
                    layer = shape.getTechLayer()
                if layer.getRoutingLevel() > top_level:
                    problems.append(f"{net.getName()} has a supply shape on {layer.getName()}")
                    break
    routed = [net for net in block.getNets() if net.getWire()]
    for net in routed:
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        found = False
        while not found and paths.getNextPath(path):
            while paths.getNextShape(shape):
                layer = shape.layer
                box = shape.shape.getBox()
                if layer.getRoutingLevel() > top_level:
                    problems.append(f"{net.getName()} is routed on {layer.getName()}")
                    found = True
                    break
                if overlaps(box, inner):
                    problems.append(f"{net.getName()} has a {layer.getName()} wire in the notch")
                    found = True
                    break
    print(f"check_floorplan: {len(routed)} routed nets")
    report("routing layers", problems)

    # Trace the scan chains
    problems = []
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
    problems.extend(f"{name} is a flop without scan" for name in plain_flops)

    def loads_through_buffers(net, seen):
        """Find input pins through buffers"""
        found = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(BUFFERS) and inst.getName() not in seen:
                seen.add(inst.getName())
                output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
                if output.getNet():
                    found.extend(loads_through_buffers(output.getNet(), seen))
            else:
                found.append(iterm)
        return found

    def ports_through_buffers(net, seen):
        names = [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith(BUFFERS) and inst.getName() not in seen:
                seen.add(inst.getName())
                output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
                if output.getNet():
                    names.extend(ports_through_buffers(output.getNet(), seen))
        return names

    lengths = []
    chained = set()
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if not bterm or not bterm.getNet():
            problems.append(f"scan_in[{chain}] is missing or unconnected")
            continue
        net = bterm.getNet()
        length = 0
        while True:
            scan_inputs = [iterm for iterm in loads_through_buffers(net, set()) if iterm.getMTerm().getName() == "SI"]
            if len(scan_inputs) != 1:
                if f"scan_out[{chain}]" not in ports_through_buffers(net, set()):
                    problems.append(f"chain {chain} stops after {length} flops at {net.getName()}")
                break
            inst = scan_inputs[0].getInst()
            if inst.getName() in chained:
                problems.append(f"chain {chain} meets {inst.getName()} twice")
                break
            chained.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
            if not net:
                problems.append(f"chain {chain} stops at the open output of {inst.getName()}")
                break
        lengths.append(length)
        print(f"check_floorplan: chain {chain} holds {length} flops")
        sys.stdout.flush()
    missing = scan_flops - chained
    problems.extend(f"{name} is on no chain" for name in sorted(missing))
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced within one flop")

    # Check SE pins reach scan_en
    scan_enable = block.findBTerm("scan_en")
    enabled = set()
    if scan_enable and scan_enable.getNet():
        enabled = {iterm.getInst().getName() for iterm in loads_through_buffers(scan_enable.getNet(), set())
                   if iterm.getMTerm().getName() == "SE"}
    problems.extend(f"{name} has its SE off scan_en" for name in sorted(scan_flops - enabled))
    report("scan chains", problems)

    if failures:
        print(f"check_floorplan: FAIL ({', '.join(failures)})")
        sys.exit(1)
    print("check_floorplan: all passed")


main()
