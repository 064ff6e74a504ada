#!/usr/bin/env python3
"""Picture of a placed level with its spare clusters and chosen units marked.

Reads the level's DEF and the LEF files of its cells and macros, and draws each placed
standard cell in grey, each macro as a green box, and the instances that --mark names in
their colours; every spare cluster (spare_CC_*) gets a red frame, and the entries of a
spare map (--map), such as the slices' spares at their places in the top, a yellow
frame each. Writes a PNG with the standard library alone.

    spare_picture.py --def X.def --lef A.lef ... --out X.png [--scale 4]
        [--mark 'u_ingress.u_table.*=blue'] [--map psb_top_spares.txt]
"""

import argparse
import fnmatch
import re
import struct
import sys
import zlib

COLOURS = {
    "grey": (95, 95, 95),
    "green": (60, 110, 60),
    "light_green": (150, 210, 150),
    "red": (255, 40, 40),
    "yellow": (255, 220, 0),
    "blue": (70, 150, 255),
    "cyan": (0, 220, 220),
    "magenta": (230, 60, 230),
    "white": (255, 255, 255),
}


def stop(reason):
    print(f"spare_picture: FAIL {reason}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        stop(f"{path} gives no units")
    units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        stop(f"{path} gives no die area")
    die = [int(value) / units for value in match.groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        stop(f"{path} has no components")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not placed:
            continue
        components.append((name.replace("\\", ""), master, int(placed.group(2)) / units,
                           int(placed.group(3)) / units, placed.group(4)))
    return die, components


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--mark", action="append", default=[], help="PATTERN=COLOUR")
    parser.add_argument("--map", help="spare map whose block entries get a yellow frame")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    die, components = read_def(arguments.def_file)
    scale = arguments.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        px0 = max(0, int((x0 - die[0]) * scale))
        px1 = min(width - 1, max(px0, int((x1 - die[0]) * scale) - 1))
        py0 = max(0, int((die[3] - y1) * scale))
        py1 = min(height - 1, max(py0, int((die[3] - y0) * scale) - 1))
        line = bytes(colour) * (px1 - px0 + 1)
        for py in range(py0, py1 + 1):
            start = (py * width + px0) * 3
            pixels[start:start + len(line)] = line

    def frame(x0, y0, x1, y1, colour, thickness):
        t = thickness / scale
        fill(x0 - t, y0 - t, x1 + t, y0, colour)
        fill(x0 - t, y1, x1 + t, y1 + t, colour)
        fill(x0 - t, y0, x0, y1, colour)
        fill(x1, y0, x1 + t, y1, colour)

    marks = []
    for mark in arguments.mark:
        if "=" not in mark or mark.split("=", 1)[1] not in COLOURS:
            stop(f"--mark {mark} is not PATTERN=COLOUR with a colour of {', '.join(COLOURS)}")
        pattern, colour = mark.split("=", 1)
        marks.append([pattern, COLOURS[colour], 0])

    unknown = set()
    clusters = {}
    macros = []
    marked = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if not re.match(r".*_ASAP7_75t_", master):
            macros.append((name, x, y, x + w, y + h))
            continue
        colour = COLOURS["grey"]
        for entry in marks:
            if fnmatch.fnmatchcase(name, entry[0]):
                colour = entry[1]
                entry[2] += 1
                marked.append((x, y, x + w, y + h, colour))
                break
        fill(x, y, x + w, y + h, colour)
        found = re.match(r"spare_(\d+)_", name)
        if found:
            box = clusters.get(found.group(1), [x, y, x + w, y + h])
            clusters[found.group(1)] = [min(box[0], x), min(box[1], y), max(box[2], x + w), max(box[3], y + h)]
    if unknown:
        stop(f"no LEF size for {', '.join(sorted(unknown)[:5])}")
    for name, x0, y0, x1, y1 in macros:
        fill(x0, y0, x1, y1, COLOURS["green"])
        frame(x0, y0, x1, y1, COLOURS["light_green"], 1)
    # Marked cells again over the macros' fill, so that none is hidden
    for x0, y0, x1, y1, colour in marked:
        fill(x0, y0, x1, y1, colour)
    for pattern, colour, count in marks:
        if not count:
            stop(f"--mark pattern {pattern} matches no placed instance")
        print(f"spare_picture: {count} instances of {pattern} marked")
    for box in clusters.values():
        frame(box[0] - 1.0, box[1] - 1.0, box[2] + 1.0, box[3] + 1.0, COLOURS["red"], 2)
    print(f"spare_picture: {len(clusters)} spare clusters framed")

    if arguments.map:
        block_clusters = {}
        with open(arguments.map) as stream:
            for line in stream:
                words = line.split()
                if not words or words[0].startswith("#") or "/" not in words[0]:
                    continue
                found = re.match(r"(.*)/spare_(\d+)_", words[0])
                if not found or words[1] not in sizes:
                    stop(f"unreadable map line: {line.strip()}")
                x, y = float(words[2]), float(words[3])
                w, h = sizes[words[1]]
                key = (found.group(1), found.group(2))
                box = block_clusters.get(key, [x, y, x + w, y + h])
                block_clusters[key] = [min(box[0], x), min(box[1], y), max(box[2], x + w), max(box[3], y + h)]
        for box in block_clusters.values():
            fill(box[0], box[1], box[2], box[3], COLOURS["red"])
            frame(box[0] - 1.0, box[1] - 1.0, box[2] + 1.0, box[3] + 1.0, COLOURS["yellow"], 2)
        print(f"spare_picture: {len(block_clusters)} spare clusters of the blocks framed from {arguments.map}")

    write_png(arguments.out, width, height, pixels)
    print(f"spare_picture: wrote {arguments.out}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
