# Die bump map and feed points

import argparse
import sys

import odb

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
POINT_STEP = 2.0
PAD_MARGIN = 2.0


def log(message):
    print(f"die_bumps: {message}", flush=True)


def fail(message):
    print(f"die_bumps: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(prog="openroad -python -exit scripts/die_bumps.py")
    parser.add_argument("database")
    parser.add_argument("--toml", help="write the [power] sources table here")
    parser.add_argument("--vsrc", help="write PREFIX_VDD.csv and PREFIX_VSS.csv for analyze_power_grid")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD in volts for the --vsrc files")
    args = parser.parse_args()

    # Open the die
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    spine = odb.dbIntProperty.find(block, "die_spine_center")
    if spine is None:
        fail("no die_spine_center property, which the die floorplan sets")
    spine_center = spine.getValue() / dbu
    log(f"die {width:.3f} x {height:.3f} um, spine centre at y {spine_center:.3f} um")

    # Centre the bump columns on the die
    # Rounding the column count leaves the outer columns a quarter to three quarters of a pitch
    # from the edges.
    columns = round(width / BUMP_PITCH)
    first_x = width / 2 - (columns - 1) * BUMP_PITCH / 2
    if first_x < PAD_SIZE / 2 + PAD_MARGIN:
        fail(f"outer bump columns at {first_x:.3f} um from the edges leave no room for the pads")
    xs = [first_x + i * BUMP_PITCH for i in range(columns)]

    # Place the bump rows with one on the spine centre
    below = int((spine_center - PAD_SIZE / 2 - PAD_MARGIN) // BUMP_PITCH)
    above = int((height - PAD_SIZE / 2 - PAD_MARGIN - spine_center) // BUMP_PITCH)
    ys = [spine_center + j * BUMP_PITCH for j in range(-below, above + 1)]
    log(f"{columns} columns from x {xs[0]:.3f} um and {len(ys)} rows from y {ys[0]:.3f} um, pitch {BUMP_PITCH} um")

    # Assign nets in a checkerboard, VDD where i + j is even
    bumps = []
    for j, y in enumerate(ys):
        for i, x in enumerate(xs):
            bumps.append(("VDD" if (i + j) % 2 == 0 else "VSS", x, y))

    # Collect the M9 straps of each net
    tech = db.getTech()
    layer = tech.findLayer("M9")
    straps = {"VDD": [], "VSS": []}
    for net_name in straps:
        net = block.findNet(net_name)
        if net is None:
            fail(f"no net {net_name}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer() == layer:
                    straps[net_name].append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
        if not straps[net_name]:
            fail(f"{net_name} has no M9 straps")
        log(f"{net_name}: {len(straps[net_name])} M9 straps")

    # Put feed points on the straps under each pad
    half = PAD_SIZE / 2
    points = {"VDD": [], "VSS": []}
    for net_name, x, y in bumps:
        count = 0
        for x0, y0, x1, y1 in straps[net_name]:
            centre = round((x0 + x1) / 2, 3)
            if not (x - half <= centre <= x + half):
                continue
            steps = int(PAD_SIZE / POINT_STEP)
            for k in range(steps + 1):
                py = round(y - half + k * POINT_STEP, 3)
                if y0 <= py <= y1:
                    points[net_name].append((centre, py))
                    count += 1
        if count == 0:
            fail(f"{net_name} bump at ({x:.3f}, {y:.3f}) covers no {net_name} M9 strap")

    # Print the bump map, north row first
    log("bump map (x across, y down the page)")
    print("          " + "".join(f"{x:>9.3f}" for x in xs))
    for j in reversed(range(len(ys))):
        row = [b for b in bumps if b[2] == ys[j]]
        print(f"{ys[j]:>9.3f} " + "".join(f"{b[0]:>9}" for b in row))
    for net_name in points:
        log(f"{net_name}: {sum(1 for b in bumps if b[0] == net_name)} bumps, {len(points[net_name])} feed points")

    # Write the sign-off sources
    if args.toml:
        with open(args.toml, "w") as out:
            out.write("# Die bump feed points, written by scripts/die_bumps.py from the die floorplan; do not edit\n")
            out.write(f"# {len(bumps)} bumps at a {BUMP_PITCH:g} um pitch, each fed over a {PAD_SIZE:g} um pad on its M9 straps\n")
            out.write("[power]\n")
            for net_name in ("VDD", "VSS"):
                entries = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points[net_name])
                out.write(f"sources.{net_name} = [{entries}]\n")
        log(f"wrote {args.toml}")

    # Write pads for the flow's drop analysis
    if args.vsrc:
        for net_name, voltage in (("VDD", f"{args.supply:g}"), ("VSS", "0")):
            path = f"{args.vsrc}_{net_name}.csv"
            with open(path, "w") as out:
                for name, x, y in bumps:
                    if name == net_name:
                        out.write(f"{x:.3f},{y:.3f},{PAD_SIZE:g},{voltage}\n")
            log(f"wrote {path}")


main()
