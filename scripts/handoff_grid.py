# Power grid figures of one level

import argparse
import collections
import csv
import datetime
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import tomllib

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Solve voltage of signoff's drop check and of the flat run (typical corner)
SUPPLY = 0.7

# Drop limits in percent
# The level shares apply at 1.0 times the peak power and the flat limit at 1.25 times.
LIMITS = {"rast_tile": 0.8, "rast_top": 1.6, "flat": 3.0}

PICTURE_LAYERS = {"rast_tile": ("M5", "M6"), "rast_top": ("M7", "M8", "M9")}

# Group feed points closer than this into one bump (bump pitch 50 um)
BUMP_GAP_UM = 10.0


class Failure(Exception):
    pass


def say(message):
    print(f"handoff_grid: {message}", flush=True)


def stamp(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M")


def shown(path):
    path = pathlib.Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def require(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"missing {path}")
    return path


def open_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(require(path)))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failure(f"{path} holds no block")
    return database, chip.getBlock()


# Find the tile's notch
def tile_notch(block):
    die = block.getDieArea()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMin() == die.xMin() and box.yMax() == die.yMax():
            return box.xMax() - die.xMin(), die.yMax() - box.yMin()
    raise Failure("no placement blockage marks the tile's notch in its top-left corner")


# Collect supply shapes by layer
def supply_shapes(block):
    shapes = collections.defaultdict(list)
    vias = []
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            raise Failure(f"no net {net_name}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    vias.append(box)
                elif box.getWireShapeType() in ("STRIPE", "FOLLOWPIN"):
                    shapes[box.getTechLayer().getName(), net_name].append(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not shapes:
        raise Failure("the database has no supply straps")
    return shapes, vias


def mode(values):
    return collections.Counter(values).most_common(1)[0][0] if values else None


# Tabulate straps by layer
def strap_table(block, shapes):
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDataBase().getTech()
    layers = sorted({layer for layer, _ in shapes}, key=lambda name: tech.findLayer(name).getRoutingLevel())
    rows = []
    for layer in layers:
        boxes = shapes.get((layer, "VDD"), []) + shapes.get((layer, "VSS"), [])
        vertical = sum(1 for x0, y0, x1, y1 in boxes if y1 - y0 > x1 - x0) > len(boxes) / 2
        centres = {}
        widths = collections.Counter()
        length = 0
        for net_name in ("VDD", "VSS"):
            lines = set()
            for x0, y0, x1, y1 in shapes.get((layer, net_name), []):
                if vertical:
                    lines.add(x0 + x1)
                    widths[x1 - x0] += 1
                    length += y1 - y0
                else:
                    lines.add(y0 + y1)
                    widths[y1 - y0] += 1
                    length += x1 - x0
            centres[net_name] = sorted(value / 2 for value in lines)
        if not centres["VDD"] or not centres["VSS"]:
            raise Failure(f"{layer} carries only one supply")

        # Find pitch and VSS offset
        pitch = mode([round(b - a) for a, b in zip(centres["VDD"], centres["VDD"][1:])])
        offsets = [round(min(abs(centre - value) for value in centres["VDD"])) for centre in centres["VSS"]]
        rows.append({
            "layer": layer,
            "direction": "vertical" if vertical else "horizontal",
            "width_um": ", ".join(um(width / dbu) for width, _ in widths.most_common()),
            "pitch_um": um(pitch / dbu) if pitch else "",
            "vss_offset_um": um(mode(offsets) / dbu),
            "vdd_straps": len(centres["VDD"]),
            "vss_straps": len(centres["VSS"]),
            "length_um": round(length / dbu),
        })
    return rows


# Read the grid script's cut pitches
def set_cut_pitches(script):
    pitches = []
    for line in require(script).read_text().splitlines():
        match = re.search(r"add_pdn_connect\b.*-layers\s+\{(\w+)\s+(\w+)\}.*-cut_pitch\s+\{([\d.]+)\s+([\d.]+)\}", line)
        if match:
            pitches.append((match.group(1), match.group(2), f"{match.group(3)} x {match.group(4)}"))
    return pitches


# Tabulate via arrays
def via_table(block, vias, script):
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDataBase().getTech()
    level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()}
    arrays = collections.Counter()
    for box in vias:
        via = box.getBlockVia()
        if via is not None:
            params = via.getViaParams()
            key = (params.getBottomLayer().getName(), params.getTopLayer().getName(),
                   params.getNumCutRows(), params.getNumCutCols(),
                   params.getXCutSize() + params.getXCutSpacing(), params.getYCutSize() + params.getYCutSpacing())
        else:
            via = box.getTechVia()
            cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
            key = (via.getBottomLayer().getName(), via.getTopLayer().getName(), 1, len(cuts), 0, 0)
        arrays[key] += 1
    set_pitches = set_cut_pitches(script)
    rows = []
    for (bottom, top, cut_rows, cut_columns, x_pitch, y_pitch), count in sorted(
            arrays.items(), key=lambda item: (level[item[0][0]], -item[1])):
        set_pitch = [text for low, high, text in set_pitches if level[low] <= level[bottom] and level[top] <= level[high]]
        rows.append({
            "layers": f"{bottom}-{top}",
            "cuts": f"{cut_rows} x {cut_columns}",
            "cut_pitch_um": f"{um(x_pitch / dbu)} x {um(y_pitch / dbu)}" if x_pitch else "",
            "set_in_script_um": set_pitch[0] if set_pitch else "",
            "arrays": count,
        })
    return rows


# Read signoff's worst drops
def signoff_drop(folder, limit):
    rows = []
    for net_name in ("VDD", "VSS"):
        log = require(pathlib.Path(folder) / f"{net_name}.log")
        fields = {}
        for line in log.read_text().splitlines():
            match = re.match(r"^(Total power|Worstcase IR drop|Percentage drop|Supply voltage)\s*:\s*([-+\d.eE]+)", line)
            if match:
                fields[match.group(1)] = float(match.group(2))
        missing = {"Total power", "Worstcase IR drop", "Percentage drop"} - fields.keys()
        if missing:
            raise Failure(f"{log} has no line for {', '.join(sorted(missing))}")
        rows.append({
            "source": f"signoff ir, {shown(log)} ({stamp(log)})",
            "rail": net_name,
            "power": "1.0 x, " + um(fields["Total power"] * 1e3) + " mW",
            "drop_mv": f"{fields['Worstcase IR drop'] * 1e3:.2f}",
            "drop_pct": f"{fields['Percentage drop']:.2f}",
            "limit_pct": um(limit),
            "where": "",
        })
    return rows


# Read the flat run's worst drops
def flat_drop(folder):
    rows = []
    for net_name in ("VDD", "VSS"):
        path = require(pathlib.Path(folder) / f"{net_name}.csv")
        worst = None
        with path.open() as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or "Voltage" not in header or "Instance" not in header:
                raise Failure(f"{path} has no Instance and Voltage columns")
            voltage_column = header.index("Voltage")
            instance_column = header.index("Instance")
            for number, fields in enumerate(reader, 2):
                try:
                    voltage = float(fields[voltage_column])
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: unparsed line")
                drop = SUPPLY - voltage if net_name == "VDD" else voltage
                if worst is None or drop > worst[0]:
                    worst = (drop, fields[instance_column])
        if worst is None:
            raise Failure(f"{path} holds no voltages")
        rows.append({
            "source": f"flat run, {shown(path)} ({stamp(path)})",
            "rail": net_name,
            "power": "1.25 x peak",
            "drop_mv": f"{worst[0] * 1e3:.2f}",
            "drop_pct": f"{100 * worst[0] / SUPPLY:.2f}",
            "limit_pct": um(LIMITS["flat"]),
            "where": worst[1],
        })
    return rows


# Match feed points to bump pads
def bump_sites(bumps_path, database_path):
    sources = tomllib.loads(require(bumps_path).read_text()).get("power", {}).get("sources", {})
    groups = {}
    for net_name in ("VDD", "VSS"):
        points = sources.get(net_name)
        if not points:
            raise Failure(f"{bumps_path} lists no {net_name} feed points")
        clusters = []
        for _, x, y in points:
            near = [cluster for cluster in clusters
                    if any(math.hypot(x - px, y - py) < BUMP_GAP_UM for px, py in cluster)]
            merged = [(x, y)]
            for cluster in near:
                merged += cluster
                clusters.remove(cluster)
            clusters.append(merged)
        groups[net_name] = clusters

    # Read pads from the die floorplan
    with tempfile.TemporaryDirectory() as folder:
        prefix = pathlib.Path(folder) / "bumps"
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(ROOT / "scripts/die_bumps.py"),
                                 str(database_path), "--vsrc", str(prefix)], capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"scripts/die_bumps.py failed\n{result.stdout[-1500:]}{result.stderr[-1500:]}")
        pads = []
        for net_name in ("VDD", "VSS"):
            for line in require(f"{prefix}_{net_name}.csv").read_text().split():
                x, y, size, _ = (float(value) for value in line.split(","))
                pads.append((net_name, x, y, size))

    # Check each group lies on one pad
    for net_name, clusters in groups.items():
        own = [pad for pad in pads if pad[0] == net_name]
        if len(clusters) != len(own):
            raise Failure(f"{bumps_path} feeds {len(clusters)} {net_name} bumps, the die's bump map has {len(own)}")
        for cluster in clusters:
            home = [pad for pad in own if all(abs(x - pad[1]) <= pad[3] / 2 and abs(y - pad[2]) <= pad[3] / 2
                                              for x, y in cluster)]
            if len(home) != 1:
                x, y = cluster[0]
                raise Failure(f"{net_name} feed point ({x}, {y}) of {bumps_path} lies on no {net_name} pad of the die")
        say(f"{net_name}: {len(clusters)} bumps, {sum(len(cluster) for cluster in clusters)} feed points in {shown(bumps_path)}")
    return pads


def list_table(title, columns, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for index, (key, heading) in enumerate(columns):
        lines.append(f"   {'* ' if index == 0 else '  '}- {heading}")
    for row in rows:
        for index, (key, _) in enumerate(columns):
            lines.append(f"   {'* ' if index == 0 else '  '}- {row[key]}".rstrip())
    return lines + [""]


def print_table(columns, rows):
    widths = [max(len(heading), *(len(str(row[key])) for row in rows)) for key, heading in columns]
    print("  " + "  ".join(heading.ljust(width) for (_, heading), width in zip(columns, widths)))
    for row in rows:
        print("  " + "  ".join(str(row[key]).ljust(width) for (key, _), width in zip(columns, widths)))


def main():
    parser = argparse.ArgumentParser(prog="openroad -python -exit scripts/handoff_grid.py")
    parser.add_argument("--level", required=True, choices=sorted(PICTURE_LAYERS))
    parser.add_argument("--database", required=True, help="finished database of the level")
    parser.add_argument("--tile", default="build/rast_tile/6_final.odb", help="finished tile database, for the notch")
    parser.add_argument("--ir", required=True, help="folder of signoff's drop check of the level")
    parser.add_argument("--flat", help="folder of the flat run (the die only)")
    parser.add_argument("--bumps", help="bump feed points of the sign-off configuration (the die only)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    level = args.level
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if level == "rast_top" and not (args.flat and args.bumps):
        raise Failure("the die needs --flat and --bumps")

    # Open the level and the tile
    database_path = require(args.database)
    say(f"{level}: reading {shown(database_path)}")
    _, block = open_block(database_path)
    dbu = block.getDbUnitsPerMicron()
    if level == "rast_tile":
        tile_block = block
    else:
        _, tile_block = open_block(args.tile)
    notch_width, notch_height = tile_notch(tile_block)
    tile_height = tile_block.getDieArea().dy()

    # Measure straps and vias
    shapes, vias = supply_shapes(block)
    straps = strap_table(block, shapes)
    script = ROOT / "flow" / level / "pdn.tcl"
    arrays = via_table(block, vias, script)
    say(f"{level}: {sum(len(boxes) for boxes in shapes.values())} strap and rail shapes on "
        f"{len(straps)} layers, {len(vias)} vias")

    # Read the measured drop
    drops = signoff_drop(args.ir, LIMITS[level])
    if level == "rast_top":
        drops += flat_drop(args.flat)

    # Write the tables
    strap_columns = [("layer", "Layer"), ("direction", "Direction"), ("width_um", "Width (um)"),
                     ("pitch_um", "Pitch (um)"), ("vss_offset_um", "VDD to VSS (um)"),
                     ("vdd_straps", "VDD straps"), ("vss_straps", "VSS straps"), ("length_um", "Length (um)")]
    via_columns = [("layers", "Layers"), ("cuts", "Cuts"), ("cut_pitch_um", "Cut pitch (um)"),
                   ("set_in_script_um", "Set in the grid script (um)"), ("arrays", "Arrays")]
    drop_columns = [("source", "Source"), ("rail", "Rail"), ("power", "Power"), ("drop_mv", "Worst drop (mV)"),
                    ("drop_pct", "Worst drop (%)"), ("limit_pct", "Limit (%)"), ("where", "At")]
    lines = [f".. Written by scripts/handoff_grid.py from {shown(database_path)} ({stamp(database_path)}); do not edit", ""]
    lines += list_table(f"Supply straps and rails of {level}", strap_columns, straps)
    lines += list_table(f"Supply via arrays of {level}", via_columns, arrays)
    lines += list_table(f"Static drop of {level}", drop_columns, drops)
    table_path = out / f"{level}_grid.rst"
    table_path.write_text("\n".join(lines))
    for columns, rows in ((strap_columns, straps), (via_columns, arrays), (drop_columns, drops)):
        print_table(columns, rows)

    # Write the shapes of the picture
    die = block.getDieArea()
    picture = [f"die,{die.xMin() / dbu},{die.yMin() / dbu},{die.xMax() / dbu},{die.yMax() / dbu}"]
    if level == "rast_tile":
        picture.append(f"notch,0,{(tile_height - notch_height) / dbu},{notch_width / dbu},{tile_height / dbu}")
    else:
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                if inst.getOrient() == "R0":
                    notch = (box.xMin(), box.yMax() - notch_height, box.xMin() + notch_width, box.yMax())
                elif inst.getOrient() == "MX":
                    notch = (box.xMin(), box.yMin(), box.xMin() + notch_width, box.yMin() + notch_height)
                else:
                    raise Failure(f"{inst.getName()} is placed {inst.getOrient()}, not R0 or MX")
                picture.append(f"tile,{inst.getName()},{box.xMin() / dbu},{box.yMin() / dbu},{box.xMax() / dbu},{box.yMax() / dbu}")
                picture.append(f"notch,{notch[0] / dbu},{notch[1] / dbu},{notch[2] / dbu},{notch[3] / dbu}")
        for net_name, x, y, size in bump_sites(args.bumps, database_path):
            picture.append(f"bump,{net_name},{x},{y},{size}")
    for (layer, net_name), boxes in sorted(shapes.items()):
        if layer in PICTURE_LAYERS[level]:
            for x0, y0, x1, y1 in boxes:
                picture.append(f"strap,{layer},{net_name},{x0 / dbu},{y0 / dbu},{x1 / dbu},{y1 / dbu}")
    shapes_path = out / f"{level}_grid_shapes.csv"
    shapes_path.write_text("\n".join(picture) + "\n")
    say(f"{level}: wrote {shown(table_path)} and {shown(shapes_path)}")


try:
    main()
except Failure as error:
    say(f"FAIL {error}")
    sys.exit(1)
