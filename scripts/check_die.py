# Die floorplan check

import os
import sys
from collections import Counter

import odb

CHANNEL_MAX = 10.0
SPINE_MIN = 20.0
NOTCH_BLOAT = 0.1
WEST = ("fig_", "clk", "rst_n", "scan_en", "test_mode", "scan_in")
EAST = ("pix_", "scan_out")

failures = []
passes = 0


def check(condition, message):
    global passes
    if condition:
        passes += 1
    else:
        failures.append(message)
        print(f"check_die: FAIL {message}", flush=True)


def log(message):
    print(f"check_die: {message}", flush=True)


def is_port(name, prefixes):
    return any(name == p or name.startswith(p) for p in prefixes)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def place(tile, x, y):
    """Map a tile point to die coordinates"""
    box = tile.getBBox()
    if tile.getOrient() == "MX":
        return box.xMin() + x, box.yMax() - y
    return box.xMin() + x, box.yMin() + y


def scan_loads(net, depth=0):
    """Find the scan loads behind a net"""
    found = []
    if net is None or depth > 16:
        return found
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(("port", bterm))
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.getName().startswith("SDFH") and pin == "SI":
            found.append(("flop", inst))
        elif master.isBlock() and pin.startswith("scan_in"):
            found.append(("block", iterm))
        elif master.getName().startswith(("BUF", "HB", "INV")):
            found += scan_loads(inst.findITerm("Y").getNet(), depth + 1)
    return found


def trace_chain(block, start, block_chains=None):
    """Follow a chain to its scan output"""
    net = block.findBTerm(start).getNet()
    flops = 0
    passed = []
    inner = 0
    seen = set()
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            return None, f"{start}: {len(loads)} scan loads after {flops} flops"
        kind, item = loads[0]
        if kind == "port":
            return (item.getName(), flops, passed, inner), None
        if kind == "flop":
            if item.getName() in seen:
                return None, f"{start}: loop at {item.getName()}"
            seen.add(item.getName())
            flops += 1
            net = item.findITerm("QN").getNet()
        else:
            inst = item.getInst()
            pin = item.getMTerm().getName()
            if block_chains is None:
                return None, f"{start}: reaches {inst.getName()}/{pin} with no block database to count its chain"
            if pin not in block_chains:
                return None, f"{start}: block chain {pin} was not traced"
            out_pin, length = block_chains[pin]
            passed.append(f"{inst.getName()}/{pin}")
            inner += length
            net = inst.findITerm(out_pin).getNet()


def check_chains(block, tile_path):
    """Trace and balance the die chains"""
    tile_chains = None
    if tile_path is None:
        check(False, "no tile database, so the die chains cannot be counted")
    elif not os.path.isfile(tile_path):
        check(False, f"no tile database {tile_path}")
    else:
        tile_db = odb.dbDatabase.create()
        odb.read_db(tile_db, tile_path)
        tile_block = tile_db.getChip().getBlock()
        tile_chains = {}
        for bterm in sorted(tile_block.getBTerms(), key=lambda b: b.getName()):
            if bterm.getName().startswith("scan_in"):
                result, problem = trace_chain(tile_block, bterm.getName())
                check(result is not None, f"tile chain: {problem}")
                if result:
                    out_pin, flops, _, _ = result
                    tile_chains[bterm.getName()] = (out_pin, flops)
                    log(f"tile chain {bterm.getName()} to {out_pin}: {flops} flops")
    if tile_chains is None:
        return
    lengths = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_in"):
            continue
        result, problem = trace_chain(block, name, tile_chains)
        check(result is not None, f"die chain: {problem}")
        if result is None:
            continue
        out_pin, flops, passed, inner = result
        check(out_pin == name.replace("scan_in", "scan_out"), f"{name} ends at {out_pin}")
        lengths[name] = flops + inner
        log(f"chain {name} to {out_pin}: {flops} top flops, {' and '.join(passed)} with {inner}, total {flops + inner}")
    if lengths:
        longest = max(lengths.values())
        shortest = min(lengths.values())
        spread = 100.0 * (longest - shortest) / longest
        log(f"{len(lengths)} die chains of {shortest} to {longest} flops, {spread:.2f}% apart")
        check(spread <= 1.0, f"die chains of {shortest} to {longest} flops are {spread:.2f}% apart, over 1%")


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: openroad -python -exit scripts/check_die.py DATABASE [TILE_DATABASE]")
        sys.exit(2)
    if not os.path.isfile(sys.argv[1]):
        check(False, f"no database {sys.argv[1]}")
        return
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    um = lambda v: v / dbu
    log(f"reading {sys.argv[1]}, die {um(die.dx()):.3f} x {um(die.dy()):.3f} um")

    # Find the tiles
    tiles = sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getName())
    check(len(tiles) == 8, f"expected 8 tiles, found {len(tiles)}")
    if not tiles:
        return
    master = tiles[0].getMaster()
    width = master.getWidth()
    height = master.getHeight()

    # Check the abstract's pins and notch
    notch_x = width
    notch_y = 0
    pin_layers = Counter()
    for mterm in master.getMTerms():
        name = mterm.getName()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer().getName()
                pin_layers[(name.split("[")[0], layer)] += 1
                if name.startswith("fig_"):
                    notch_x = min(notch_x, box.xMin())
                    check(layer == "M4", f"tile pin {name} on {layer}, not M4")
                else:
                    if name.startswith("pix_"):
                        notch_y = max(notch_y, box.yMax())
                    check(layer == "M5", f"tile pin {name} on {layer}, not M5")
    log(f"tile {um(width):.3f} x {um(height):.3f} um, notch {um(notch_x):.3f} x {um(height - notch_y):.3f} um")
    # The abstract may bloat its obstructions past the inner edges by less than a wire width
    # and its spacing, which leaves every track in the notch free.
    bloat = int(NOTCH_BLOAT * dbu)
    notch = (0, notch_y + bloat, notch_x - bloat, height)
    for obs in master.getObstructions():
        check(not overlaps((obs.xMin(), obs.yMin(), obs.xMax(), obs.yMax()), notch),
              f"tile obstruction on {obs.getTechLayer().getName()} reaches over {NOTCH_BLOAT} um into the notch")

    # Check rows and orientations
    ys = sorted({t.getLocation()[1] for t in tiles})
    check(len(ys) == 2, f"tiles stand in {len(ys)} rows, not 2")
    south_y, north_y = ys[0], ys[-1]
    for tile in tiles:
        x, y = tile.getLocation()
        orient = tile.getOrient()
        expected = "R0" if y == south_y else "MX"
        check(orient == expected, f"{tile.getName()} is {orient}, not {expected}")
        check(x % 48 == 0, f"{tile.getName()} x {um(x):.3f} um is not a multiple of 48 nm")
        check(tile.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{tile.getName()} is not fixed")
    check(south_y % 192 == 0, f"south row y {um(south_y):.3f} um is not a multiple of 192 nm")
    spine = north_y - (south_y + height)
    check(um(spine) >= SPINE_MIN - 1e-6, f"spine of {um(spine):.3f} um is under {SPINE_MIN} um")
    spine_bottom = south_y + height
    spine_top = north_y

    # Check channels and pitch
    pitches = set()
    for row_y in ys:
        row = sorted((t for t in tiles if t.getLocation()[1] == row_y), key=lambda t: t.getLocation()[0])
        check(len(row) == 4, f"row at y {um(row_y):.3f} um holds {len(row)} tiles")
        for a, b in zip(row, row[1:]):
            channel = b.getBBox().xMin() - a.getBBox().xMax()
            check(0 < channel <= CHANNEL_MAX * dbu,
                  f"channel {a.getName()}-{b.getName()} of {um(channel):.3f} um is outside 0 to {CHANNEL_MAX} um")
            pitches.add(b.getLocation()[0] - a.getLocation()[0])
    check(len(pitches) == 1, f"tile pitch varies: {sorted(um(p) for p in pitches)}")
    columns = {t.getLocation()[0] for t in tiles}
    check(len(columns) == 4, f"the rows do not share their 4 columns: {sorted(um(c) for c in columns)}")

    # Check tile pins on track
    m4 = block.findTrackGrid(tech.findLayer("M4"))
    m5 = block.findTrackGrid(tech.findLayer("M5"))
    m4_ys = set(m4.getGridY())
    m5_xs = set(m5.getGridX())
    off_track = Counter()
    for tile in tiles:
        for iterm in tile.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    x_mid, y_mid = place(tile, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                    layer = box.getTechLayer().getName()
                    if layer == "M4" and y_mid not in m4_ys:
                        off_track[tile.getName()] += 1
                    if layer == "M5" and x_mid not in m5_xs:
                        off_track[tile.getName()] += 1
    for tile in tiles:
        check(off_track[tile.getName()] == 0, f"{tile.getName()} has {off_track[tile.getName()]} pins off the die's tracks")

    # Check die pin edges
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        check(len(pins) > 0, f"port {name} has no pin")
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                y_mid = (box.yMin() + box.yMax()) // 2
                if is_port(name, WEST):
                    check(box.xMin() == die.xMin(), f"port {name} is not on the west edge")
                elif is_port(name, EAST):
                    check(box.xMax() == die.xMax(), f"port {name} is not on the east edge")
                else:
                    check(False, f"port {name} belongs to no edge")
                check(layer == "M4", f"port {name} on {layer}, not M4")
                check(spine_bottom <= y_mid <= spine_top, f"port {name} at y {um(y_mid):.3f} um is outside the spine")

    # Keep top cells out of tiles
    boxes = [(t.getBBox().xMin(), t.getBBox().yMin(), t.getBBox().xMax(), t.getBBox().yMax()) for t in tiles]
    inside = 0
    cells = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED"):
            continue
        cells += 1
        b = inst.getBBox()
        if any(overlaps((b.xMin(), b.yMin(), b.xMax(), b.yMax()), t) for t in boxes):
            inside += 1
    check(inside == 0, f"{inside} of {cells} placed top cells lie inside a tile box")
    bad_rows = 0
    for row in block.getRows():
        b = row.getBBox()
        if any(overlaps((b.xMin(), b.yMin(), b.xMax(), b.yMax()), t) for t in boxes):
            bad_rows += 1
    check(bad_rows == 0, f"{bad_rows} rows reach into a tile box")
    log(f"{cells} placed top cells with taps, {len(block.getRows())} rows")

    # Compare the grid over each tile
    # Straps and vias above M6 are clipped to each tile box and moved into its frame, mirrored for the
    # north row. Every tile must then give the same list.
    def upper_shapes():
        for net_name in ("VDD", "VSS"):
            net = block.findNet(net_name)
            if net is None:
                check(False, f"no net {net_name}")
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getBlockVia() or box.getTechVia()
                        if via.getBottomLayer().getName() not in ("M6", "M7", "M8"):
                            continue
                        kind = f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"
                    else:
                        kind = box.getTechLayer().getName()
                        if kind not in ("M7", "M8", "M9"):
                            continue
                    yield net_name, kind, box

    supply = list(upper_shapes())
    signatures = {}
    pin_vias = Counter()
    for tile in tiles:
        bx = tile.getBBox()
        tx0, ty0, tx1, ty1 = bx.xMin(), bx.yMin(), bx.xMax(), bx.yMax()
        mirrored = tile.getOrient() == "MX"
        shapes = []
        for net_name, kind, box in supply:
            x0, y0 = max(box.xMin(), tx0), max(box.yMin(), ty0)
            x1, y1 = min(box.xMax(), tx1), min(box.yMax(), ty1)
            if x0 >= x1 or y0 >= y1:
                continue
            if mirrored:
                local = (x0 - tx0, ty1 - y1, x1 - tx0, ty1 - y0)
            else:
                local = (x0 - tx0, y0 - ty0, x1 - tx0, y1 - ty0)
            shapes.append((net_name, kind) + local)
            if kind == "M6-M7":
                pin_vias[tile.getName()] += 1
        signatures[tile.getName()] = sorted(shapes)
    reference_name = tiles[0].getName()
    reference = signatures[reference_name]
    check(len(reference) > 0, f"no supply straps above M6 over {reference_name}")
    for name, shapes in signatures.items():
        differ = len(set(shapes) ^ set(reference))
        check(differ == 0, f"grid over {name} differs from {reference_name} in {differ} shapes")
        check(pin_vias[name] > 0, f"no M6 to M7 vias over {name}")
    log(f"grid over each tile: {len(reference)} supply shapes and vias from M6 up, "
        f"{pin_vias[reference_name]} of them M6 to M7 vias")

    # Trace the scan chains
    check_chains(block, sys.argv[2] if len(sys.argv) == 3 else None)


main()
total = passes + len(failures)
print(f"check_die: {passes} passed, {len(failures)} failed", flush=True)
sys.exit(1 if failures else 0)
