#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_drop_map.py: static drop map of a supply as a PNG
# ------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

import numpy

# 3 x 5 glyphs for the scale labels
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    "m": ["000", "000", "111", "111", "101"],
    "V": ["101", "101", "101", "101", "010"],
    " ": ["000", "000", "000", "000", "000"],
}

LEVELS = 64
BACKGROUND = LEVELS
OUTLINE = LEVELS + 1
OVER = LEVELS + 2
TEXT = LEVELS + 3


def palette():
    # Blue through green and yellow to red, then grey, dark grey, magenta
    # and black
    stops = numpy.array([[40, 60, 160], [40, 170, 90], [240, 220, 40], [210, 40, 30]], dtype=float)
    colours = []
    for level in range(LEVELS):
        position = level / (LEVELS - 1) * (len(stops) - 1)
        index = min(int(position), len(stops) - 2)
        weight = position - index
        colours.append(stops[index] * (1 - weight) + stops[index + 1] * weight)
    colours += [[235, 235, 235], [60, 60, 60], [200, 0, 200], [0, 0, 0]]
    return bytes(int(value) for colour in colours for value in colour)


def write_png(path, pixels, comment):
    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette()))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_text(pixels, x, y, text, scale):
    for character in text:
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    pixels[y + row * scale:y + (row + 1) * scale,
                           x + column * scale:x + (column + 1) * scale] = TEXT
        x += 4 * scale


def read_drops(path, volts, ground):
    xs, ys, drops, names = [], [], [], []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_drop_map: {path} is not a voltage file (header {header})")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                sys.exit(f"ir_drop_map: unparsed line in {path}: {line.strip()}")
            voltage = float(fields[5])
            names.append(fields[0])
            xs.append(float(fields[3]))
            ys.append(float(fields[4]))
            drops.append(voltage if ground else volts - voltage)
    if not drops:
        sys.exit(f"ir_drop_map: {path} holds no nodes")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops) * 1000.0, names


def read_blocks(path, master):
    # Die and the placed boxes of one master, from the DEF's head
    die = None
    places = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:5]]
                die = numbers
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif f" {master} " in line and "FIXED" in line:
                words = line.split()
                at = words.index("(")
                places.append((words[1], int(words[at + 1]), int(words[at + 2])))
            elif line.startswith("END COMPONENTS"):
                break
    if die is None or not places:
        sys.exit(f"ir_drop_map: {path} gives no die or no {master}")
    return [value / units for value in die], [(name, x / units, y / units) for name, x, y in places]


def main():
    parser = argparse.ArgumentParser(description="Static drop map of a supply net")
    parser.add_argument("--voltage", required=True, help="voltage CSV of the drop analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF, for the die and the blocks")
    parser.add_argument("--master", default="rbl_slice")
    parser.add_argument("--block-size", default="177.12x118.8", help="block width x height in um")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-mv", type=float, default=12.6, help="top of the colour scale")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is its voltage")
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per um")
    parser.add_argument("--sources", help="bump list whose feed points are drawn")
    parser.add_argument("--net", default="VDD", help="net of the feed points")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, blocks = read_blocks(arguments.def_file, arguments.master)
    block_width, block_height = (float(value) for value in arguments.block_size.split("x"))
    xs, ys, drops, names = read_drops(arguments.voltage, arguments.volts, arguments.ground)

    scale = arguments.scale
    width = int(round((die[2] - die[0]) * scale))
    height = int(round((die[3] - die[1]) * scale))
    bar = 40
    pixels = numpy.full((height + bar, width), BACKGROUND, dtype=numpy.int32)

    def level(value):
        if value > arguments.limit_mv:
            return OVER
        return int(max(value, 0.0) / arguments.limit_mv * (LEVELS - 1))

    # Blocks take the drop of their own node
    by_name = {name: drop for name, drop in zip(names, drops)}
    for name, x, y in blocks:
        if name not in by_name:
            sys.exit(f"ir_drop_map: {name} has no node in {arguments.voltage}")
        x1, x2 = int(x * scale), int((x + block_width) * scale)
        y1, y2 = height - int((y + block_height) * scale), height - int(y * scale)
        pixels[y1:y2, x1:x2] = level(by_name[name])
        pixels[y1, x1:x2] = pixels[y2 - 1, x1:x2] = OUTLINE
        pixels[y1:y2, x1] = pixels[y1:y2, x2 - 1] = OUTLINE

    # Cells, worst drop of each pixel
    columns = numpy.clip((xs * scale).astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - (ys * scale).astype(int), 0, height - 1)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (rows, columns), drops)
    placed = worst >= 0.0
    levels = numpy.where(worst > arguments.limit_mv, OVER,
                         (numpy.clip(worst, 0.0, None) / arguments.limit_mv * (LEVELS - 1)).astype(int))
    pixels[:height][placed] = levels[placed]

    # Feed points of the net, in black
    if arguments.sources:
        with open(arguments.sources) as handle:
            text = handle.read()
        match = re.search(rf"^sources\.{arguments.net} = \[(.*?)^\]", text, re.S | re.M)
        if not match:
            sys.exit(f"ir_drop_map: {arguments.sources} has no sources.{arguments.net}")
        for x, y in re.findall(r'\["\w+", ([0-9.]+), ([0-9.]+)\]', match.group(1)):
            column = min(int(float(x) * scale), width - 1)
            row = min(height - 1 - int(float(y) * scale), height - 1)
            pixels[row, column] = TEXT

    # Colour scale from no drop to the limit
    left, right = 20, width - 120
    for column in range(left, right):
        pixels[height + 8:height + 20, column] = int((column - left) / (right - left - 1) * (LEVELS - 1))
    pixels[height + 8:height + 20, right + 4:right + 16] = OVER
    draw_text(pixels, left, height + 24, "0", 2)
    middle = f"{arguments.limit_mv / 2:.1f}"
    draw_text(pixels, (left + right) // 2 - 4 * len(middle), height + 24, middle, 2)
    label = f"{arguments.limit_mv:.1f} mV"
    draw_text(pixels, right - 8 * len(label) + 8, height + 24, label, 2)

    comment = (f"Generated by scripts/ir_drop_map.py from {arguments.voltage}; "
               f"drop from 0 to {arguments.limit_mv} mV, magenta above")
    write_png(arguments.out, pixels, comment)
    worst_index = int(numpy.argmax(drops))
    print(f"ir_drop_map: {len(drops)} nodes, worst {drops[worst_index]:.2f} mV at {names[worst_index]} "
          f"({xs[worst_index]:.3f} {ys[worst_index]:.3f}), written to {arguments.out}")


if __name__ == "__main__":
    main()
