#!/usr/bin/env python3
"""Congestion map of a globally routed level: placed cells in grey, macros outlined, overflow in red."""

import argparse
import re
import struct
import zlib

import numpy as np


def read_def(path, macro_sizes):
    """Die box in DEF units, the DEF's units per micron, cell origins and macro boxes."""
    units = 1000
    die = None
    cells = []
    macros = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                match = re.search(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if not match:
                    continue
                master, x, y, orientation = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
                if master in macro_sizes:
                    width, height = (units * size for size in macro_sizes[master])
                    if orientation in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((x, y, x + width, y + height))
                elif not master.startswith(("FILLER", "TAPCELL")):
                    cells.append((x, y))
    return units, die, cells, macros


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_overflow(path):
    """Boxes in microns with their overflow in tracks, horizontal and vertical added up."""
    boxes = []
    overflow = None
    with open(path) as report:
        for line in report:
            match = re.search(r"congestion:(-?\d+)", line)
            if match:
                overflow = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and overflow is not None:
                boxes.append(tuple(float(value) for value in match.groups()) + (overflow,))
                overflow = None
    return boxes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("picture")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    units, die, cells, macros = read_def(arguments.def_file, read_macro_sizes(arguments.lef))
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = arguments.width / die_width
    width = arguments.width
    height = max(1, int(round(die_height * scale)))

    # Cell density on bins of about 2 um
    bin_size = max(1, int(round(2.0 * scale)))
    density = np.zeros((height // bin_size + 1, width // bin_size + 1))
    for x, y in cells:
        column = int((x - die[0]) / units * scale) // bin_size
        row = int((die[3] - y) / units * scale) // bin_size
        if 0 <= row < density.shape[0] and 0 <= column < density.shape[1]:
            density[row, column] += 1
    if density.max() > 0:
        density /= np.percentile(density[density > 0], 98)
    shade = np.clip(density, 0, 1).repeat(bin_size, axis=0).repeat(bin_size, axis=1)[:height, :width]
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    grey = (255 - 150 * shade).astype(np.uint8)
    for channel in range(3):
        image[:, :, channel] = grey

    def pixels(x0, y0, x1, y1):
        return (int(x0 * scale), int((die_height - y1) * scale), int(x1 * scale) + 1, int((die_height - y0) * scale) + 1)

    for box in macros:
        left, top, right, bottom = pixels(*(value / units for value in box))
        image[top:bottom, left:right] = (200, 215, 235)
        image[top:bottom, [left, min(right, width) - 1]] = (40, 60, 120)
        image[[top, min(bottom, height) - 1], left:right] = (40, 60, 120)

    # Overflow: light red for one track, dark red from five
    for x0, y0, x1, y1, overflow in read_overflow(arguments.report):
        if overflow <= 0:
            continue
        strength = min(overflow, 5) / 5.0
        left, top, right, bottom = pixels(x0, y0, x1, y1)
        image[top:bottom, left:right] = (255, int(200 - 200 * strength), int(200 - 200 * strength))

    write_png(arguments.picture, image)


if __name__ == "__main__":
    main()
