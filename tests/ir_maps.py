#!/usr/bin/env python3
"""IR drop maps"""

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# 5x7 glyphs, one string of five columns a row
GLYPHS = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    "+": "00000 00100 00100 11111 00100 00100 00000",
}

# Colour ramp from no drop to the worst: blue, cyan, green, yellow, red
RAMP = np.array([[40, 40, 160], [0, 170, 220], [40, 190, 60], [250, 220, 0], [220, 30, 30]], dtype=float)


def fail(message):
    print(f"ir_maps: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def colours(fractions):
    scaled = np.clip(fractions, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(scaled).astype(int).clip(0, len(RAMP) - 2)
    weight = (scaled - low)[:, None]
    return (RAMP[low] * (1 - weight) + RAMP[low + 1] * weight).astype(np.uint8)


def draw_text(image, text, left, top, scale=2, colour=(0, 0, 0)):
    x = left
    for character in text.upper():
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row, bits in enumerate(glyph.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y0 = top + row * scale
                    x0 = x + column * scale
                    image[y0:y0 + scale, x0:x0 + scale] = colour
        x += 6 * scale
    return x


def write_png(path, image, title):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Title\x00" + title.encode("latin-1", "replace")))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def die_from_def(path):
    units = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                if units is None:
                    fail(f"{path} gives DIEAREA before UNITS")
                return [int(value) / units for value in found.groups()]
    fail(f"{path} has no rectangular DIEAREA")
    return None


COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


def read_points(path):
    """x and y in um and the voltage of every pin row"""
    if not path.exists():
        fail(f"missing {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        header = [name.strip() for name in header]
        if tuple(header) != COLUMNS:
            fail(f"{path} has columns {header}, expected {list(COLUMNS)}")
        xs, ys, volts = [], [], []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path} line {number} has {len(row)} fields")
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except ValueError:
                fail(f"{path} line {number} is not numeric: {row}")
    if not volts:
        fail(f"{path} has a header and no rows")
    return np.array(xs), np.array(ys), np.array(volts)


def supply_voltage(log_path, net, given):
    """The net's supply, from the ir log beside the file or from --supply"""
    if net in given:
        return given[net]
    if log_path.exists():
        with open(log_path) as stream:
            for line in stream:
                found = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
                if found:
                    return float(found.group(1))
    fail(f"no supply voltage for {net}: {log_path} gives none, so pass --supply {net}=VOLTS")
    return None


def render(net, xs, ys, drops, die, width, title):
    """Image of the drop at each point over the die, with the title and a colour bar"""
    x0, y0, x1, y1 = die
    scale = width / (x1 - x0)
    map_height = max(1, int(round((y1 - y0) * scale)))
    margin, top, bar = 12, 40, 110
    image = np.full((top + map_height + 2 * margin, width + 2 * margin + bar, 3), 255, dtype=np.uint8)

    # Paint the worst drop that falls in each pixel, then grow painted pixels into empty neighbours
    worst = float(drops.max()) if drops.size else 0.0
    columns = np.clip(((xs - x0) * scale).astype(int), 0, width - 1)
    rows = np.clip(((y1 - ys) * scale).astype(int), 0, map_height - 1)
    grid = np.full((map_height, width), -np.inf)
    np.maximum.at(grid, (rows, columns), drops)
    for _ in range(2):
        grown = grid.copy()
        np.maximum(grown[1:], grid[:-1], out=grown[1:])
        np.maximum(grown[:-1], grid[1:], out=grown[:-1])
        np.maximum(grown[:, 1:], grid[:, :-1], out=grown[:, 1:])
        np.maximum(grown[:, :-1], grid[:, 1:], out=grown[:, :-1])
        grid = np.where(np.isfinite(grid), grid, grown)
    painted = np.isfinite(grid)
    area = image[top + margin:top + margin + map_height, margin:margin + width]
    area[:] = (235, 235, 235)
    if worst > 0:
        area[painted] = colours(grid[painted] / worst)
    else:
        area[painted] = RAMP[0].astype(np.uint8)

    # Die outline
    outline = (0, 0, 0)
    image[top + margin - 1, margin - 1:margin + width + 1] = outline
    image[top + margin + map_height, margin - 1:margin + width + 1] = outline
    image[top + margin - 1:top + margin + map_height + 1, margin - 1] = outline
    image[top + margin - 1:top + margin + map_height + 1, margin + width] = outline

    # Colour bar from no drop at the foot to the worst at the head
    bar_left = 2 * margin + width + 10
    bar_height = min(map_height, 300)
    steps = np.linspace(1.0, 0.0, bar_height)
    image[top + margin:top + margin + bar_height, bar_left:bar_left + 20] = colours(steps)[:, None, :]
    draw_text(image, f"{worst:.1f} MV", bar_left + 24, top + margin, 1)
    draw_text(image, "0 MV", bar_left + 24, top + margin + bar_height - 7, 1)

    # Title, kept inside the image width
    scale_text = 2 if len(title) * 12 < image.shape[1] - margin else 1
    draw_text(image, title, margin, 12, scale_text)
    return image


def main():
    parser = argparse.ArgumentParser(description="Draw one IR drop map a supply net from sign-off's ir folder")
    parser.add_argument("--run", required=True, help="folder of a signoff run, holding ir/NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", help="DEF whose DIEAREA is drawn")
    parser.add_argument("--die", help="die outline x0,y0,x1,y1 in um, instead of --def")
    parser.add_argument("--nets", default="VDD VDD_D VSS", help="supply nets, each needs its file")
    parser.add_argument("--supply", action="append", default=[], help="NET=VOLTS where the ir log gives none")
    parser.add_argument("--out", required=True, help="folder for NET.png")
    parser.add_argument("--width", type=int, default=900, help="map width in pixels")
    arguments = parser.parse_args()

    # Die outline
    if arguments.die:
        die = [float(value) for value in arguments.die.split(",")]
        if len(die) != 4:
            fail("--die needs x0,y0,x1,y1")
    elif arguments.def_file:
        if not Path(arguments.def_file).exists():
            fail(f"missing {arguments.def_file}")
        die = die_from_def(arguments.def_file)
    else:
        fail("give --def or --die for the die outline")
    print(f"ir_maps: die {die[0]:.2f},{die[1]:.2f} to {die[2]:.2f},{die[3]:.2f} um")
    given = {}
    for item in arguments.supply:
        net, _, volts = item.partition("=")
        given[net] = float(volts)

    # One map a net. The drop is the supply less the voltage on a power net, and the voltage itself on ground.
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = []
    for net in arguments.nets.split():
        folder = Path(arguments.run) / "ir"
        xs, ys, volts = read_points(folder / f"{net}.voltage.csv")
        supply = supply_voltage(folder / f"{net}.log", net, given)
        drops = (volts - supply if supply == 0 else supply - volts) * 1000.0
        outside = (xs < die[0]) | (xs > die[2]) | (ys < die[1]) | (ys > die[3])
        if outside.any():
            fail(f"{net}: {int(outside.sum())} points lie outside the die")
        worst = int(np.argmax(drops))
        share = f" ({100 * drops[worst] / 1000 / supply:.2f}% OF {supply:.2f} V)" if supply > 0 else ""
        title = (f"{net}: WORST DROP {drops[worst]:.2f} MV{share} AT ({xs[worst]:.0f}, {ys[worst]:.0f}) UM, "
                 f"{len(drops)} PINS")
        image = render(net, xs, ys, drops, die, arguments.width, title)
        path = out / f"{net}.png"
        write_png(path, image, title)
        print(f"ir_maps: {net}: {len(drops)} pins, supply {supply:.3f} V, worst drop {drops[worst]:.3f} mV "
              f"at ({xs[worst]:.2f}, {ys[worst]:.2f}), mean {drops.mean():.3f} mV; wrote {path}")
        summary.append(f"| {net} | {supply:.3f} | {len(drops)} | {drops[worst]:.3f} | {drops.mean():.3f} | "
                       f"{xs[worst]:.2f}, {ys[worst]:.2f} |")

    with open(out / "ir_maps.md", "w") as stream:
        stream.write(f"IR drop from {arguments.run}/ir\n\n")
        stream.write("| Net | Supply (V) | Pins | Worst drop (mV) | Mean drop (mV) | Worst at (um) |\n")
        stream.write("|---|---|---|---|---|---|\n")
        stream.write("\n".join(summary) + "\n")
    print(f"ir_maps: wrote {out / 'ir_maps.md'}")


if __name__ == "__main__":
    main()
