#!/usr/bin/env python3
"""Maps of the static IR drop on both rails of one level, from a sign-off run's voltage files."""
import argparse
import csv
import json
import re
import struct
import zlib

import numpy

from ir_sum import PAD_UM, RAILS, read_bumps, read_level, unreadable

LONG_SIDE_PX = 800
MARGIN_PX = 12
BAR_PX = 14
FILL_STEPS = 5

BACKGROUND = (216, 216, 216)
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)

# blue for no drop through green and yellow to red at the level's worst
RAMP = numpy.array([(0.0, 40, 40, 150), (0.25, 30, 140, 220), (0.5, 60, 180, 80),
                    (0.75, 240, 220, 40), (1.0, 210, 30, 30)])

# 5 x 7 glyphs for the labels, one hex pair a row
GLYPHS = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "a": "00000e010f110f", "b": "1010161911111e",
    "c": "00000e1010110e", "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808",
    "g": "000f11110f010e", "h": "10101619111111", "i": "04000c0404040e", "j": "0200060202120c",
    "k": "10101214181412", "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111",
    "o": "00000e1111110e", "p": "00001e111e1010", "q": "00000d130f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "000011110f010e", "z": "00001f0204081f",
    "D": "1c12111111121c", "S": "0f10100e01011e", "V": "1111110a0a0404", "_": "0000000000001f",
    "-": "0000001f000000", ".": "00000000000c0c", "%": "18190204081303", " ": "00000000000000",
}


def read_voltages(path, supply, rail, lumped_names):
    points, lumped = [], {}
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows)
            if header[3:6] != ["X location", "Y location", "Voltage"]:
                unreadable(f"{path}: unexpected columns {header}")
            for row in rows:
                volts = float(row[5])
                point = (float(row[3]), float(row[4]), supply - volts if rail == "VDD" else volts)
                if row[0] in lumped_names:
                    lumped[row[0]] = point
                else:
                    points.append(point)
    except (OSError, ValueError, IndexError, StopIteration) as error:
        unreadable(f"{path}: {error}")
    if not points:
        unreadable(f"{path}: no voltages")
    return numpy.array(points), lumped


def raster(points, width_um, height_um, scale, tiles):
    columns, rows = int(round(width_um * scale)), int(round(height_um * scale))
    drop = numpy.full((rows, columns), -1.0)
    outside = numpy.ones((rows, columns), bool)
    for left, bottom, right, upper in tiles.values():
        outside[int((height_um - upper) * scale):int((height_um - bottom) * scale) + 1,
                int(left * scale):int(right * scale) + 1] = False
    x = numpy.clip((points[:, 0] * scale).astype(int), 0, columns - 1)
    y = numpy.clip(((height_um - points[:, 1]) * scale).astype(int), 0, rows - 1)
    numpy.maximum.at(drop, (y, x), points[:, 2])

    # spread into the pixels between rails, which hold no pin, but not into
    # the tiles
    for _ in range(FILL_STEPS):
        empty = (drop < 0) & outside
        if not empty.any():
            break
        padded = numpy.pad(drop, 1, constant_values=-1.0)
        neighbours = numpy.stack([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
        found = (neighbours >= 0).sum(axis=0)
        total = numpy.where(neighbours >= 0, neighbours, 0.0).sum(axis=0)
        grow = empty & (found > 0)
        drop[grow] = total[grow] / found[grow]
    return drop


def colours(values, top):
    share = numpy.clip(values / top, 0.0, 1.0)
    return numpy.stack([numpy.interp(share, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)], axis=-1)


def draw_text(image, x, y, text, colour, size=2):
    for glyph in text:
        bits = bytes.fromhex(GLYPHS[glyph])
        for row, byte in enumerate(bits):
            for column in range(5):
                if byte & (0x10 >> column):
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 6 * size


def draw_box(image, x0, y0, x1, y1, colour):
    image[y0, x0:x1 + 1] = colour
    image[y1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0] = colour
    image[y0:y1 + 1, x1] = colour


def write_png(path, image, notes):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width, _ = image.shape
    raw = b"".join(b"\0" + image[row].tobytes() for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = b"".join(chunk(b"tEXt", key.encode() + b"\0" + value.encode()) for key, value in notes.items())
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_tiles(def_path, tile_report):
    try:
        figures = json.load(open(tile_report))["figures"]
        width, height = figures["die_width_um"], figures["die_height_um"]
        text = open(def_path).read()
    except (OSError, ValueError, KeyError) as error:
        unreadable(f"tile outlines: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    places = re.findall(r"- (u_tile_\d+) rel_tile .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
    if not units or not places:
        unreadable(f"{def_path}: no tiles placed")
    scale = float(units.group(1))
    return {name: (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height) for name, x, y in places}


def draw_level(image, x0, y0, scale, height_um, tiles, lumped, top, bumps, worst):
    def pixel(x_um, y_um):
        return x0 + int(x_um * scale), y0 + int((height_um - y_um) * scale)

    # The analysis takes each tile's current at one node in its middle, so
    # that node is drawn as a square and the rest of the tile is left empty.
    for name, (left, bottom, right, upper) in tiles.items():
        draw_box(image, *pixel(left, upper), *pixel(right, bottom), BLACK)
        if name in lumped:
            x, y, drop = lumped[name]
            px, py = pixel(x, y)
            image[py - 3:py + 4, px - 3:px + 4] = colours(numpy.array(drop), top)
            draw_box(image, px - 4, py - 4, px + 4, py + 4, BLACK)

    # each bump's pad, centred on its feed points
    for points in bumps:
        for x, y in points:
            px, py = pixel(x, y)
            image[py - 1:py + 2, px - 1:px + 2] = BLACK
        x = sum(x for x, _ in points) / len(points)
        y = sum(y for _, y in points) / len(points)
        draw_box(image, *pixel(x - PAD_UM / 2, y + PAD_UM / 2), *pixel(x + PAD_UM / 2, y - PAD_UM / 2), WHITE)

    # a cross on the worst point
    px, py = pixel(*worst)
    for offset in range(-4, 5):
        image[py + offset, px + offset] = WHITE
        image[py + offset, px - offset] = WHITE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the level's sign-off output folder")
    parser.add_argument("prefix", help="image path before _vdd.png and _vss.png")
    parser.add_argument("--run", required=True, help="the sign-off run, named in the images")
    parser.add_argument("--bumps", help="the block's sign-off configuration, whose feed points are drawn")
    parser.add_argument("--tiles", nargs=2, metavar=("DEF", "TILE_REPORT"), help="the block's DEF and the tile's report.json")
    args = parser.parse_args()

    level = read_level(args.folder)
    try:
        width_um, height_um = level["figures"]["die_width_um"], level["figures"]["die_height_um"]
    except KeyError:
        unreadable(f"{args.folder}/report.json: no die size")
    scale = LONG_SIDE_PX / max(width_um, height_um)
    tiles = read_tiles(*args.tiles) if args.tiles else {}
    bumps = read_bumps(args.bumps) if args.bumps else {}

    # both rails share one scale, up to the worse rail's worst pin
    drops, lumped = {}, {}
    for rail in RAILS:
        drops[rail], lumped[rail] = read_voltages(f"{args.folder}/ir/{rail}.voltage.csv", level["volts"], rail, tiles)
    worst_drop = {rail: max([drops[rail][:, 2].max()] + [point[2] for point in lumped[rail].values()]) for rail in RAILS}
    top = max(worst_drop.values())

    for rail in RAILS:
        drop = raster(drops[rail], width_um, height_um, scale, tiles)
        rows, columns = drop.shape
        x0, y0 = MARGIN_PX, 2 * MARGIN_PX + 32
        bar_x = x0 + columns + MARGIN_PX
        text_x = bar_x + BAR_PX + 6
        image = numpy.zeros((y0 + rows + MARGIN_PX, text_x + 8 * 12 + MARGIN_PX, 3), numpy.uint8)
        image[:] = BACKGROUND
        draw_text(image, x0, MARGIN_PX, f"{level['name']} {rail}", BLACK)
        draw_text(image, x0, MARGIN_PX + 18, args.run, BLACK)

        painted = drop >= 0
        image[y0:y0 + rows, x0:x0 + columns][painted] = colours(drop[painted], top)
        worst = (level[rail]["x"], level[rail]["y"])
        draw_level(image, x0, y0, scale, height_um, tiles, lumped[rail], top, bumps.get(rail, []), worst)
        draw_box(image, x0 - 1, y0 - 1, x0 + columns, y0 + rows, BLACK)

        shares = numpy.linspace(top, 0.0, rows)[:, None].repeat(BAR_PX, axis=1)
        image[y0:y0 + rows, bar_x:bar_x + BAR_PX] = colours(shares, top)
        draw_box(image, bar_x - 1, y0 - 1, bar_x + BAR_PX, y0 + rows, BLACK)
        draw_text(image, text_x, y0, f"{top * 1000:.2f} mV", BLACK)
        draw_text(image, text_x, y0 + 18, f"{top / level['volts'] * 100:.2f}%", BLACK)
        draw_text(image, text_x, y0 + rows - 14, "0 mV", BLACK)

        path = f"{args.prefix}_{rail.lower()}.png"
        write_png(path, image, {
            "Title": f"{level['name']} static IR drop on {rail} at 1x virus power",
            "Source": f"generated by scripts/ir_maps.py from sign-off run {args.run}, ir/{rail}.voltage.csv",
        })
        print(f"{path}: {rail} {worst_drop[rail] * 1000:.3f} mV at worst, {len(drops[rail]) + len(lumped[rail])} pins, run {args.run}")


if __name__ == "__main__":
    main()
