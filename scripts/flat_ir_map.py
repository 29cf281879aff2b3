# Flat drop figures and maps

import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy

WIDTH_PX = 1000
BIN_UM = 0.5
BAR_PX = 16
TEXT_PX = 7
MARGIN_PX = 6

# 5 x 7 glyphs for the labels, one string a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
}

# Colour scale from no drop (dark blue) to the worst drop (yellow)
SCALE = numpy.array([[20, 20, 90], [30, 90, 170], [40, 160, 150], [140, 200, 70], [250, 230, 40]], dtype=float)


def log(message):
    print(f"flat_ir_map: {message}", flush=True)


def fail(message):
    print(f"flat_ir_map: FAIL {message}", flush=True)
    sys.exit(1)


def read_layout(path):
    die = None
    tiles = []
    bumps = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(",")
        try:
            if fields[0] == "die" and len(fields) == 5:
                die = [float(value) for value in fields[1:]]
            elif fields[0] == "tile" and len(fields) == 6:
                tiles.append((fields[1], *[float(value) for value in fields[2:]]))
            elif fields[0] == "bump" and len(fields) == 5:
                bumps.append((fields[1], *[float(value) for value in fields[2:]]))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if die is None:
        fail(f"{path} gives no die box")
    if not tiles:
        fail(f"{path} gives no tile box")
    return die, tiles, bumps


def read_voltages(path, net, supply):
    names = []
    points = []
    drops = []
    with open(path) as voltages:
        header = voltages.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(voltages, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            if fields[1] != net:
                continue
            names.append(fields[0])
            points.append((x, y))
            drops.append(supply - voltage if net == "VDD" else voltage)
    if not drops:
        fail(f"{path} holds no {net} pin")
    return names, numpy.array(points), numpy.array(drops)


def tile_of(name, tiles):
    prefix = name.split("/", 1)[0]
    for tile in tiles:
        if tile[0] in (prefix, "*"):
            return prefix if tile[0] == prefix else "tile"
    return None


def draw_text(image, x, y, text, colour=(255, 255, 255)):
    for char in text:
        glyph = GLYPHS.get(char)
        if glyph is None:
            fail(f"no glyph for '{char}'")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1" and 0 <= y + row < image.shape[0] and 0 <= x + column < image.shape[1]:
                    image[y + row, x + column] = colour
        x += 6
    return x


def colours(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(SCALE) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(SCALE) - 2)
    part = (position - low)[..., None]
    return (SCALE[low] * (1 - part) + SCALE[low + 1] * part).astype(numpy.uint8)


def outline(image, x0, y0, x1, y1, colour):
    height, width = image.shape[:2]
    x0, x1 = max(0, min(x0, x1)), min(width - 1, max(x0, x1))
    y0, y1 = max(0, min(y0, y1)), min(height - 1, max(y0, y1))
    image[y0, x0:x1 + 1] = colour
    image[y1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0] = colour
    image[y0:y1 + 1, x1] = colour


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, net, points, drops, worst, supply, die, tiles, bumps):
    x0, y0, x1, y1 = die
    scale = WIDTH_PX / (x1 - x0)
    height = max(1, round((y1 - y0) * scale))

    # Bin the worst pin drops
    step = max(1, round(BIN_UM * scale))
    bin_columns = -(-WIDTH_PX // step)
    bin_rows = -(-height // step)
    columns = numpy.clip(((points[:, 0] - x0) * scale).astype(int) // step, 0, bin_columns - 1)
    rows = numpy.clip(((y1 - points[:, 1]) * scale).astype(int) // step, 0, bin_rows - 1)
    bins = numpy.full((bin_rows, bin_columns), -1.0)
    numpy.maximum.at(bins, (rows, columns), drops)

    # Fill empty bins from neighbours
    for _ in range(2):
        padded = numpy.pad(bins, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[1 + dy:1 + dy + bin_rows, 1 + dx:1 + dx + bin_columns]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        bins = numpy.where(bins < 0, neighbours, bins)
    grid = numpy.repeat(numpy.repeat(bins, step, axis=0), step, axis=1)[:height, :WIDTH_PX]

    top = TEXT_PX + 2 * MARGIN_PX + BAR_PX
    image = numpy.full((height + top, WIDTH_PX, 3), 60, dtype=numpy.uint8)
    body = image[top:]
    filled = grid >= 0
    body[filled] = colours(grid[filled] / worst)

    # Mark the tiles and the net's bumps
    for _, tx0, ty0, tx1, ty1 in tiles:
        outline(body, round((tx0 - x0) * scale), round((y1 - ty1) * scale),
                round((tx1 - x0) * scale) - 1, round((y1 - ty0) * scale) - 1, (255, 255, 255))
    for bump_net, bx, by, size in bumps:
        if bump_net == net:
            half = size / 2
            outline(body, round((bx - half - x0) * scale), round((y1 - by - half) * scale),
                    round((bx + half - x0) * scale), round((y1 - by + half) * scale), (230, 40, 40))

    # Draw the colour bar with its end labels
    left = draw_text(image, MARGIN_PX, MARGIN_PX, f"{net} 0 mV") + MARGIN_PX
    label = f"{worst * 1e3:.2f} mV {100 * worst / supply:.2f}%"
    right = WIDTH_PX - MARGIN_PX - 6 * len(label)
    draw_text(image, right, MARGIN_PX, label)
    bar = numpy.linspace(0.0, 1.0, right - MARGIN_PX - left)
    image[MARGIN_PX:MARGIN_PX + BAR_PX, left:right - MARGIN_PX] = colours(bar)[None, :, :]
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(prog="python3 scripts/flat_ir_map.py")
    parser.add_argument("--layout", required=True, help="die, tile and bump boxes written by scripts/flat_ir.tcl")
    parser.add_argument("--voltages", required=True, help="directory with VDD.csv and VSS.csv from analyze_power_grid")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True, help="limit in percent of the supply")
    parser.add_argument("--out", required=True, help="directory for the maps")
    args = parser.parse_args()

    voltages = Path(args.voltages)
    out = Path(args.out)
    for path in (Path(args.layout), voltages / "VDD.csv", voltages / "VSS.csv"):
        if not path.is_file():
            fail(f"no {path}")
    die, tiles, bumps = read_layout(Path(args.layout))

    failed = False
    for net in ("VDD", "VSS"):
        names, points, drops = read_voltages(voltages / f"{net}.csv", net, args.supply)
        worst_index = int(numpy.argmax(drops))
        worst = float(drops[worst_index])
        if worst <= 0:
            fail(f"{net} shows no drop, because the solver had no current")
        log(f"{net}: {len(drops)} pins")

        # Find each tile's worst pin
        by_tile = {}
        for name, drop in zip(names, drops):
            tile = tile_of(name, tiles) or "top"
            if drop > by_tile.get(tile, (-1.0, ""))[0]:
                by_tile[tile] = (drop, name)
        for tile, (drop, name) in sorted(by_tile.items()):
            log(f"{net}: {tile:<12} worst {drop * 1e3:7.3f} mV {100 * drop / args.supply:6.3f}% at {name}")
        worst_tile = max((entry for entry in by_tile.items() if entry[0] != "top"), key=lambda entry: entry[1][0],
                         default=("none", (0.0, "")))

        pct = 100 * worst / args.supply
        map_path = out / f"flat_ir_{net}.png"
        draw_map(map_path, net, points, drops, worst, args.supply, die, tiles, bumps)
        log(f"{net}: wrote {map_path}")
        verdict = "within" if pct <= args.limit else "OVER"
        print(f"flat_ir: {net} worst drop {worst * 1e3:.3f} mV, {pct:.3f}% of {args.supply:.2f} V at {names[worst_index]}; "
              f"worst tile {worst_tile[0]} at {100 * worst_tile[1][0] / args.supply:.3f}%; {verdict} the limit of "
              f"{args.limit:g}%", flush=True)
        if pct > args.limit:
            failed = True
    sys.exit(1 if failed else 0)


main()
