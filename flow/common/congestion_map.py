#!/usr/bin/env python3
"""Congestion map from route guides"""

import argparse
import os
import re
import struct
import subprocess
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
    "<": "00010 00100 01000 10000 01000 00100 00010",
}

# Colour stops of demand over capacity
STOPS = np.array([0.0, 0.5, 0.75, 0.9, 1.0])
RAMP = np.array([[215, 228, 250], [40, 90, 210], [250, 220, 0], [250, 140, 0], [225, 30, 30]], dtype=float)
OVER = (90, 0, 0)
RASTER = 600
BLOCKED = (230, 0, 230)

# Database dump
DUMP_TCL = r"""
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set out [open $::env(CONGESTION_DUMP) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Tracks
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getDirection] eq "VERTICAL"} {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      puts $out "track [$layer getName] VERTICAL [$grid getGridPatternX $i]"
    }
  } else {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      puts $out "track [$layer getName] HORIZONTAL [$grid getGridPatternY $i]"
    }
  }
}

# Macros and their obstructions in the master's own coordinates
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [$master getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
    [$master getWidth] [$master getHeight]"
  foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL"} {
      puts $out "obstruction [$inst getName] [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}

# Supply wires, and each via's outline on its two metal layers
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set box "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      if {![$shape isVia]} {
        puts $out "wire [[$shape getTechLayer] getName] $box"
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      puts $out "wire [[$via getBottomLayer] getName] $box"
      puts $out "wire [[$via getTopLayer] getName] $box"
    }
  }
}

# Routing blockages
foreach blockage [$block getObstructions] {
  set shape [$blockage getBBox]
  set layer [$shape getTechLayer]
  if {$layer ne "NULL"} {
    puts $out "blockage [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
  }
}
puts $out "end"
close $out
"""


def fail(message):
    print(f"congestion_map: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"congestion_map: {message}", flush=True)


def need(path, what):
    if not Path(path).is_file():
        fail(f"missing {what} {path}")


def read_tech_layers(path):
    """Name, direction and pitch in um of each routing layer, bottom up"""
    layers = []
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                current = {"name": words[1]}
            elif current is None:
                continue
            elif words[0] == "TYPE":
                current["type"] = words[1]
            elif words[0] == "DIRECTION":
                current["direction"] = words[1]
            elif words[0] == "PITCH":
                current["pitch"] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
                if current.get("type") == "ROUTING":
                    if "direction" not in current or "pitch" not in current:
                        fail(f"{path}: routing layer {current['name']} has no DIRECTION or PITCH")
                    layers.append(current)
                current = None
    if not layers:
        fail(f"{path} has no routing layers")
    return layers


def read_settings(path):
    """Layer adjustments and routing layer range of the level"""
    text = Path(path).read_text()
    found = re.search(r"^\s*set\s+layer_adjustments\s+\{([^}]*)\}", text, re.M)
    if not found:
        fail(f"{path} sets no layer_adjustments")
    words = found.group(1).split()
    if len(words) % 2:
        fail(f"{path}: layer_adjustments has an odd number of words")
    adjustments = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    limits = []
    for name in ("min_routing_layer", "max_routing_layer"):
        found = re.search(rf"^\s*set\s+{name}\s+(\S+)", text, re.M)
        if not found:
            fail(f"{path} sets no {name}")
        limits.append(found.group(1))
    return adjustments, limits[0], limits[1]


def read_guides(path, known):
    """Boxes as net, layer index and x0 y0 x1 y1 in database units"""
    nets, boxes = [], []
    net = None
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words:
                continue
            if inside:
                if words == [")"]:
                    inside = False
                    net = None
                    continue
                if len(words) != 5:
                    fail(f"{path} line {number} cannot be parsed: {line.strip()[:80]}")
                try:
                    x0, y0, x1, y1 = (int(word) for word in words[:4])
                except ValueError:
                    fail(f"{path} line {number} cannot be parsed: {line.strip()[:80]}")
                if words[4] not in known:
                    fail(f"{path} line {number} names layer {words[4]}, which is no routing layer of the tech LEF")
                if x1 <= x0 or y1 <= y0:
                    fail(f"{path} line {number} has an empty box: {line.strip()[:80]}")
                boxes.append((len(nets) - 1, known[words[4]], x0, y0, x1, y1))
            elif words == ["("]:
                if net is None:
                    fail(f"{path} line {number} opens a box list without a net name")
                inside = True
            elif len(words) == 1 and net is None:
                net = words[0]
                nets.append(net)
            else:
                fail(f"{path} line {number} cannot be parsed: {line.strip()[:80]}")
    if inside or net is not None:
        fail(f"{path} ends inside the guides of net {nets[-1]}")
    if not boxes:
        fail(f"{path} is empty: no guide boxes")
    return nets, np.array(boxes, dtype=np.int64)


def dump_database(odb, work):
    work.mkdir(parents=True, exist_ok=True)
    script = work / "congestion_dump.tcl"
    dump = work / "congestion_dump.txt"
    script.write_text(DUMP_TCL)
    dump.unlink(missing_ok=True)
    log = work / "congestion_dump.log"
    environment = {"CONGESTION_ODB": str(odb), "CONGESTION_DUMP": str(dump)}
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "-log", str(log), str(script)]
    try:
        result = subprocess.run(command, env={**os.environ, **environment},
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True, timeout=1200)
    except FileNotFoundError:
        fail("openroad is not on the PATH, so the database cannot be read")
    except subprocess.TimeoutExpired:
        fail(f"reading {odb} took more than 20 minutes")
    if result.returncode != 0 or not dump.is_file():
        fail(f"openroad could not dump {odb} (see {log}): {result.stderr.strip()[-200:]}")
    lines = dump.read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{dump} is cut short")
    return lines


def read_dump(lines):
    database = {"tracks": {}, "macros": [], "shapes": []}
    macros = {}
    for line in lines[:-1]:
        words = line.split()
        kind = words[0]
        if kind == "dbu":
            database["dbu"] = int(words[1])
        elif kind == "die":
            database["die"] = [int(word) for word in words[1:5]]
        elif kind == "track":
            origin, count, step = (int(word) for word in words[3:6])
            positions = origin + step * np.arange(count, dtype=np.int64)
            previous = database["tracks"].get(words[1], np.zeros(0, dtype=np.int64))
            database["tracks"][words[1]] = np.union1d(previous, positions)
        elif kind == "macro":
            name, master, orient = words[1:4]
            x0, y0, x1, y1, width, height = (int(word) for word in words[4:10])
            macros[name] = (orient, x0, y0, width, height)
            database["macros"].append((name, master, x0, y0, x1, y1))
        elif kind == "obstruction":
            orient, left, bottom, width, height = macros[words[1]]
            x0, y0, x1, y1 = (int(word) for word in words[3:7])
            if orient == "R0":
                box = (x0, y0, x1, y1)
            elif orient == "R180":
                box = (width - x1, height - y1, width - x0, height - y0)
            elif orient == "MY":
                box = (width - x1, y0, width - x0, y1)
            elif orient == "MX":
                box = (x0, height - y1, x1, height - y0)
            else:
                fail(f"macro {words[1]} is placed {orient}, which the map does not turn")
            database["shapes"].append((words[2], box[0] + left, box[1] + bottom, box[2] + left, box[3] + bottom))
        elif kind in ("wire", "blockage"):
            database["shapes"].append((words[1], *(int(word) for word in words[2:6])))
        else:
            fail(f"unknown dump line: {line[:80]}")
    for key in ("dbu", "die"):
        if key not in database:
            fail(f"the database dump has no {key}")
    return database


def gcell_edges(low, high, size):
    """Gcell edges from the low die edge, the last gcell taking the remainder as the router does"""
    count = max(1, (high - low) // size)
    edges = low + size * np.arange(count + 1, dtype=np.int64)
    edges[-1] = high
    return edges


def cell_index(values, edges, upper):
    """Gcell of each low (or, with upper, high) box edge"""
    if upper:
        index = np.searchsorted(edges, values, side="left") - 1
    else:
        index = np.searchsorted(edges, values, side="right") - 1
    return np.clip(index, 0, len(edges) - 2)


def expand(low_x, high_x, low_y, high_y):
    """Owner and x and y of every cell in each box's index span, an empty span giving none"""
    spans_x = np.clip(high_x - low_x + 1, 0, None)
    cells = spans_x * np.clip(high_y - low_y + 1, 0, None)
    owner = np.repeat(np.arange(len(cells)), cells)
    offset = np.arange(cells.sum()) - np.repeat(np.cumsum(cells) - cells, cells)
    return owner, low_x[owner] + offset % spans_x[owner], low_y[owner] + offset // spans_x[owner]


def blocked_share(shapes, name, x_edges, y_edges):
    """Share of each gcell under the layer's obstructions and supply wires, on a raster of RASTER dbu"""
    x_cuts = np.round((x_edges - x_edges[0]) / RASTER).astype(int)
    y_cuts = np.round((y_edges - y_edges[0]) / RASTER).astype(int)
    mask = np.zeros((y_cuts[-1], x_cuts[-1]), dtype=np.uint8)
    for shape in shapes:
        if shape[0] == name:
            x0, x1 = (int(round((value - x_edges[0]) / RASTER)) for value in (shape[1], shape[3]))
            y0, y1 = (int(round((value - y_edges[0]) / RASTER)) for value in (shape[2], shape[4]))
            mask[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = 1
    counts = np.add.reduceat(np.add.reduceat(mask.astype(np.int32), y_cuts[:-1], axis=0), x_cuts[:-1], axis=1)
    return counts / np.outer(np.diff(y_cuts), np.diff(x_cuts))


def group_cells(selected):
    """Selected gcells joined when within two gcells of each other, largest group first"""
    left = {tuple(cell) for cell in np.argwhere(selected)}
    groups = []
    while left:
        pending = [left.pop()]
        group = []
        while pending:
            row, column = pending.pop()
            group.append((row, column))
            for near in [(row + dy, column + dx) for dy in range(-2, 3) for dx in range(-2, 3)]:
                if near in left:
                    left.remove(near)
                    pending.append(near)
        groups.append(np.array(group))
    groups.sort(key=len, reverse=True)
    return groups


def colours(ratio):
    painted = np.stack([np.interp(ratio, STOPS, RAMP[:, channel]) for channel in range(3)], axis=-1)
    painted[ratio > 1.0 + 1e-9] = OVER
    return painted.astype(np.uint8)


def draw_text(image, text, left, top, scale=2, colour=(0, 0, 0)):
    x = left
    for character in text.upper():
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row, bits in enumerate(glyph.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y0, x0 = top + row * scale, x + column * scale
                    image[y0:y0 + scale, x0:x0 + scale] = colour
        x += 6 * scale
    return x


def draw_box(image, left, top, right, bottom, colour, thickness=1):
    image[top:top + thickness, left:right + 1] = colour
    image[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + thickness] = colour
    image[top:bottom + 1, right - thickness + 1:right + 1] = colour


def write_png(path, image, text):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for key, value in text.items():
            stream.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1", "replace")))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def read_report(path):
    """Direction and box in um of each congested gcell in the global router's report"""
    boxes = []
    direction = None
    with open(path) as stream:
        for line in stream:
            found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
            kind = re.match(r"violation type: (Vertical|Horizontal) congestion", line)
            if found and direction:
                boxes.append((direction, [float(value) for value in found.groups()[:4]], found.group(5)))
            elif kind:
                direction = kind.group(1).upper()
            elif "srcs:" in line or "comment:" in line or not line.strip():
                continue
            else:
                fail(f"{path}: cannot parse {line.strip()[:80]}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Draw guide demand over track capacity per gcell as a PNG")
    parser.add_argument("--guide", required=True, help="route guides written by write_guides")
    parser.add_argument("--odb", required=True, help="database of the same stage, for die, tracks and macros")
    parser.add_argument("--settings", required=True, help="the level's settings.tcl with layer_adjustments")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the routing layers")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--work", required=True, help="folder for the database dump")
    parser.add_argument("--run", default="", help="run name printed in the caption")
    parser.add_argument("--report", help="global router congestion report whose boxes are outlined")
    parser.add_argument("--demand", choices=("edges", "cover"), default="edges",
                        help="draw edge crossings (default) or every gcell a box covers")
    parser.add_argument("--width", type=int, default=560, help="map width in pixels")
    arguments = parser.parse_args()

    # Read the layers, the adjustments and the guides
    for path, what in ((arguments.guide, "guide file"), (arguments.tech_lef, "tech LEF"),
                       (arguments.settings, "settings file")):
        need(path, what)
    tech = read_tech_layers(arguments.tech_lef)
    names = [layer["name"] for layer in tech]
    adjustments, lowest, highest = read_settings(arguments.settings)
    for name in [*adjustments, lowest, highest]:
        if name not in names:
            fail(f"{arguments.settings} names layer {name}, which is no routing layer of the tech LEF")
    say(f"routing layers {lowest} to {highest}, adjustments " +
        " ".join(f"{name} {value}" for name, value in adjustments.items()))
    say(f"reading {arguments.guide}")
    nets, boxes = read_guides(arguments.guide, {name: index for index, name in enumerate(names)})
    say(f"{len(nets)} nets, {len(boxes)} guide boxes")

    # Read the database
    need(arguments.odb, "database")
    say(f"dumping {arguments.odb}")
    database = read_dump(dump_database(Path(arguments.odb).resolve(), Path(arguments.work)))
    dbu = database["dbu"]
    die = database["die"]
    say(f"die {die[2] / dbu:.2f} x {die[3] / dbu:.2f} um, {len(database['macros'])} macros, "
        f"{len(database['shapes'])} obstruction and supply shapes")

    # Gcell grid from the most common box width
    widths, counts = np.unique(np.concatenate([boxes[:, 4] - boxes[:, 2], boxes[:, 5] - boxes[:, 3]]),
                               return_counts=True)
    size = int(widths[np.argmax(counts)])
    x_edges = gcell_edges(die[0], die[2], size)
    y_edges = gcell_edges(die[1], die[3], size)
    for column, edges in ((2, x_edges), (3, y_edges), (4, x_edges), (5, y_edges)):
        if not np.isin(boxes[:, column], edges).all():
            fail(f"{int((~np.isin(boxes[:, column], edges)).sum())} guide boxes leave the {size / dbu} um gcell grid")
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    say(f"gcell {size / dbu} um, {columns} x {rows} gcells")

    # Cover demand, once a net a gcell and layer
    low_x = cell_index(boxes[:, 2], x_edges, False)
    high_x = cell_index(boxes[:, 4], x_edges, True)
    low_y = cell_index(boxes[:, 3], y_edges, False)
    high_y = cell_index(boxes[:, 5], y_edges, True)
    planes = len(names) * rows * columns
    owner, cell_x, cell_y = expand(low_x, high_x, low_y, high_y)
    unique = np.unique(boxes[owner, 0] * planes + (boxes[owner, 1] * rows + cell_y) * columns + cell_x)
    cover = np.bincount(unique % planes, minlength=planes).reshape(len(names), rows, columns).astype(float)
    say(f"cover: {len(owner)} box-gcells, {len(unique)} after counting each net once a gcell and layer")

    # Edge demand along each layer's preferred direction
    vertical = np.array([layer["direction"] == "VERTICAL" for layer in tech])[boxes[:, 1]]
    owner, edge_x, edge_y = expand(low_x, np.where(vertical, high_x, high_x - 1),
                                   low_y, np.where(vertical, high_y - 1, high_y))
    unique = np.unique(boxes[owner, 0] * planes + (boxes[owner, 1] * rows + edge_y) * columns + edge_x)
    crossing = np.bincount(unique % planes, minlength=planes).reshape(len(names), rows, columns).astype(float)
    say(f"edges: {len(owner)} box-edge crossings, {len(unique)} after counting each net once an edge and layer")

    # Capacity from tracks, adjustment and blocked share
    routed = [index for index, name in enumerate(names) if names.index(lowest) <= index <= names.index(highest)]
    capacity = np.zeros_like(cover)
    for index in routed:
        layer = tech[index]
        name = layer["name"]
        edges = x_edges if layer["direction"] == "VERTICAL" else y_edges
        tracks = database["tracks"].get(name)
        if tracks is None:
            pitch = int(round(layer["pitch"] * dbu))
            tracks = np.arange(edges[0] + pitch // 2, edges[-1], pitch)
            say(f"{name}: no track grid in the database, using the LEF pitch {layer['pitch']} um")
        per_cell = np.histogram(tracks, bins=edges)[0].astype(float)
        free = per_cell[None, :] if layer["direction"] == "VERTICAL" else per_cell[:, None]
        free = np.broadcast_to(free, (rows, columns)) * (1.0 - adjustments.get(name, 0.0))
        blocked = blocked_share(database["shapes"], name, x_edges, y_edges)
        capacity[index] = free * (1.0 - blocked)
        say(f"{name}: {np.median(per_cell):.0f} tracks a gcell, {adjustments.get(name, 0.0)} adjustment, "
            f"{int((blocked > 0.99).sum())} gcells blocked, {int(((blocked > 0.01) & (blocked <= 0.99)).sum())} "
            "in part")

    # Ratios of both demands. An edge takes the mean capacity of its two gcells, rounded down to whole tracks as
    # the router's congestion report gives them.
    ratios = {"cover": np.zeros_like(cover), "edges": np.zeros_like(cover)}
    edge_capacity = np.zeros_like(cover)
    for index in routed:
        if tech[index]["direction"] == "VERTICAL":
            edge_capacity[index, :-1] = np.floor((capacity[index, :-1] + capacity[index, 1:]) / 2 + 1e-6)
        else:
            edge_capacity[index, :, :-1] = np.floor((capacity[index, :, :-1] + capacity[index, :, 1:]) / 2 + 1e-6)
    with np.errstate(divide="ignore", invalid="ignore"):
        for kind, use, room in (("cover", cover, capacity), ("edges", crossing, edge_capacity)):
            ratios[kind][routed] = np.where(room[routed] >= 0.5, use[routed] / room[routed],
                                            np.where(use[routed] > 0, np.inf, 0.0))

    # A gcell shows the worse of the edges on either side
    gcell_edges_ratio = ratios["edges"].copy()
    for index in routed:
        if tech[index]["direction"] == "VERTICAL":
            gcell_edges_ratio[index, 1:] = np.maximum(gcell_edges_ratio[index, 1:], ratios["edges"][index, :-1])
        else:
            gcell_edges_ratio[index, :, 1:] = np.maximum(gcell_edges_ratio[index, :, 1:],
                                                         ratios["edges"][index, :, :-1])

    # Summary per layer and demand
    say("guides are the router's routing regions, not its wires, so either demand only estimates routing demand")
    for kind, use, room, ratio in (("cover", cover, capacity, ratios["cover"]),
                                   ("edges", crossing, edge_capacity, ratios["edges"])):
        unit = "gcells" if kind == "cover" else "edges"
        say(f"{kind}: layer       boxes  demand  capacity  {unit} used  max ratio  at (um)             "
            ">90%  =100%  >100%  no capacity")
        for index, name in enumerate(names):
            on_layer = int((boxes[:, 1] == index).sum())
            if index not in routed:
                if on_layer:
                    say(f"{kind}: {name:10s} {on_layer:6d}  below or above the level's routing layers "
                        "(pin access), not drawn")
                continue
            finite = np.where(np.isfinite(ratio[index]), ratio[index], 0.0)
            spot = np.unravel_index(np.argmax(finite), finite.shape)
            where = f"({x_edges[spot[1]] / dbu:.1f}, {y_edges[spot[0]] / dbu:.1f})"
            say(f"{kind}: {name:10s} {on_layer:6d}  {int(use[index].sum()):6d}  {room[index].sum():8.0f}  "
                f"{int((use[index] > 0).sum()):11d}  {finite.max():9.2f}  "
                f"{where:18s} {int((ratio[index] > 0.9).sum()):5d}  {int(np.isclose(ratio[index], 1.0).sum()):5d}  "
                f"{int((ratio[index] > 1.0 + 1e-9).sum()):5d}  "
                f"{int(np.isinf(ratio[index]).sum()):5d}")
            over = np.argwhere(np.isfinite(ratio[index]) & (ratio[index] > 1.0 + 1e-9))
            if len(over):
                say(f"{kind}: {name:10s} over 100% within x {x_edges[over[:, 1].min()] / dbu:.1f} to "
                    f"{x_edges[over[:, 1].max() + 1] / dbu:.1f} um, y {y_edges[over[:, 0].min()] / dbu:.1f} to "
                    f"{y_edges[over[:, 0].max() + 1] / dbu:.1f} um")
        worst = ratio[routed].max(axis=0)
        worst_layer = np.array(routed)[ratio[routed].argmax(axis=0)]
        order = np.argsort(np.where(np.isfinite(worst), worst, -1.0), axis=None)[::-1][:6]
        for flat in order:
            row, column = divmod(int(flat), columns)
            layer = worst_layer[row, column]
            say(f"{kind}: worst gcell ({x_edges[column] / dbu:.1f}, {y_edges[row] / dbu:.1f}) um: "
                f"{names[layer]} {use[layer, row, column]:.0f} / {room[layer, row, column]:.1f} = "
                f"{worst[row, column]:.2f}")

    # Router's own congested edges, looked up in the map
    marked = []
    if arguments.report:
        need(arguments.report, "congestion report")
        for direction, box, layer in read_report(arguments.report):
            marked.append(box)
            column = int(cell_index(np.array([int(round(box[0] * dbu))]), x_edges, False)[0])
            row = int(cell_index(np.array([int(round(box[1] * dbu))]), y_edges, False)[0])
            along = [index for index in routed if tech[index]["direction"] == direction]
            sides = []
            if direction == "VERTICAL":
                neighbours = ((row - 1, column, "south"), (row, column, "north"))
            else:
                neighbours = ((row, column - 1, "west"), (row, column, "east"))
            for edge_row, edge_column, side in neighbours:
                use = sum(crossing[index, edge_row, edge_column] for index in along)
                room = sum(edge_capacity[index, edge_row, edge_column] for index in along)
                layers = " ".join(f"{names[index]} {crossing[index, edge_row, edge_column]:.0f}/"
                                  f"{edge_capacity[index, edge_row, edge_column]:.0f}" for index in along)
                sides.append(f"{side} edge {use:.0f}/{room:.0f} ({layers})")
            say(f"report gcell ({box[0]:.1f}, {box[1]:.1f}) um, {direction.lower()} on layer {layer}, demand/capacity "
                + ", ".join(sides))
        say(f"{len(marked)} congested gcells in {arguments.report}")

    drawn = ratios["cover"] if arguments.demand == "cover" else gcell_edges_ratio
    worst = drawn[routed].max(axis=0)
    worst_layer = np.array(routed)[drawn[routed].argmax(axis=0)]

    # Group the drawn gcells over 90% and over 100%
    for threshold, shown in ((0.9, 8), (1.0 + 1e-9, 20)):
        groups = group_cells(worst > threshold)
        say(f"{arguments.demand}: {sum(len(group) for group in groups)} drawn gcells over "
            f"{threshold * 100:.0f}% in {len(groups)} groups")
        for group in groups[:shown]:
            layers = sorted({names[worst_layer[row, column]] for row, column in group}, key=names.index)
            finite = [worst[row, column] for row, column in group if np.isfinite(worst[row, column])]
            say(f"{arguments.demand}: {len(group):5d} gcells in x {x_edges[group[:, 1].min()] / dbu:.1f} to "
                f"{x_edges[group[:, 1].max() + 1] / dbu:.1f} um, y {y_edges[group[:, 0].min()] / dbu:.1f} to "
                f"{y_edges[group[:, 0].max() + 1] / dbu:.1f} um, worst {max(finite, default=np.inf):.2f} on "
                + " ".join(layers))

    # Map, north up, each pixel showing its gcell's worst layer
    width = arguments.width
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    margin, legend = 10, 120
    image = np.full((height + 2 * margin + legend, width + 2 * margin, 3), 255, dtype=np.uint8)
    pixel_x = cell_index((die[0] + (np.arange(width) + 0.5) / scale).astype(np.int64), x_edges, False)
    pixel_y = cell_index((die[3] - (np.arange(height) + 0.5) / scale).astype(np.int64), y_edges, False)
    values = worst[np.ix_(pixel_y, pixel_x)]
    used = cover[routed].sum(axis=0)[np.ix_(pixel_y, pixel_x)] > 0
    area = image[margin:margin + height, margin:margin + width]
    area[used] = colours(np.where(np.isfinite(values[used]), values[used], 0.0))
    area[np.isinf(values)] = BLOCKED

    # Die, macros and the router's congested edges
    def pixel(x, y):
        return margin + int((x - die[0]) * scale), margin + int((die[3] - y) * scale)

    draw_box(image, margin - 1, margin - 1, margin + width, margin + height, (0, 0, 0))
    for name, master, x0, y0, x1, y1 in database["macros"]:
        left, top = pixel(x0, y1)
        right, bottom = pixel(x1, y0)
        draw_box(image, left, top, right, bottom, (0, 0, 0), 2)
        label = name.split(".")[-1].replace("u_", "").replace("_", " ")
        if bottom - top > 20 and len(label) * 12 < right - left:
            draw_text(image, label, (left + right) // 2 - len(label) * 6, (top + bottom) // 2 - 7, 2, (90, 90, 90))
    for box in marked:
        left, top = pixel(box[0] * dbu, box[3] * dbu)
        right, bottom = pixel(box[2] * dbu, box[1] * dbu)
        draw_box(image, left - 3, top - 3, right + 3, bottom + 3, (0, 0, 0))

    # Legend: colour bar, swatches and caption
    top = margin + height + 10
    steps = np.linspace(0.0, 1.0, 240)
    image[top:top + 14, margin:margin + 240] = colours(steps)[None, :, :]
    for value in (0.0, 0.5, 0.75, 1.0):
        draw_text(image, f"{int(value * 100)}%", min(margin + int(value * 239) - 6, margin + 222), top + 18, 1)
    swatches = [(OVER, "OVER 100%"), (BLOCKED, "NO CAPACITY")]
    left = margin + 262
    for colour, label in swatches:
        image[top:top + 14, left:left + 14] = colour
        left = draw_text(image, label, left + 20, top + 4, 1) + 14
    if marked:
        draw_box(image, left, top, left + 13, top + 13, (0, 0, 0))
        draw_text(image, "ROUTER OVERFLOW", left + 20, top + 4, 1)
    lines = ["GUIDE EDGE CROSSINGS / TRACKS" if arguments.demand == "edges" else "GUIDE BOX COVER / TRACKS",
             f"WORST LAYER, {size / dbu:g} UM GCELLS, ESTIMATE",
             f"{Path(arguments.guide).name} {arguments.run}".strip(),
             "FLOW/COMMON/CONGESTION_MAP.PY"]
    for number, line in enumerate(lines):
        draw_text(image, line, margin, top + 36 + 20 * number, 2)

    text = {"Title": f"Guide demand ({arguments.demand}) over track capacity, worst layer, {size / dbu:g} um gcells",
            "Source": f"{Path(arguments.guide).parent.name}/{Path(arguments.guide).name} {arguments.run}".strip(),
            "Software": "flow/common/congestion_map.py"}
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    write_png(arguments.out, image, text)
    say(f"wrote {arguments.out} ({image.shape[1]} x {image.shape[0]} pixels)")


if __name__ == "__main__":
    main()
