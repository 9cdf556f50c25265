#!/usr/bin/env python3
"""Draw a placed DEF as a PNG: flops coloured by unit, other cells grey, macros dark with their pin edge,
spare cell groups outlined and, when given, the worst setup paths."""

import argparse
import re
import struct
import sys
import zlib

import numpy

from check_floorplan import read_def, read_lef_sizes

UNIT_COLOURS = [
    (re.compile(r"^u_ingest\."), (60, 100, 230)),
    (re.compile(r"^u_merge\."), (40, 170, 70)),
    (re.compile(r"^u_ring\."), (220, 50, 50)),
    (re.compile(r"^g_bucket\["), (240, 150, 30)),
    (re.compile(r"^g_queue\["), (150, 70, 200)),
    (re.compile(r"^u_loopback\."), (30, 190, 200)),
    (re.compile(r"^(u_core_occ|u_ring_occ|u_reset)\."), (250, 230, 40)),
]
OTHER = (185, 185, 185)
CLOCK = (255, 255, 255)
MACRO = (70, 70, 80)
PIN_EDGE = (255, 120, 200)
BACKGROUND = (20, 20, 28)
SPARE = (255, 0, 255)
PATH_COLOURS = {"func": (255, 255, 255), "capture": (255, 255, 255), "shift": (0, 255, 255)}
SPARE_NAME = re.compile(r"^spare_(\d+)_")


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        png.write(chunk(b"IEND", b""))


def draw_line(image, segment, x0, y0, scale, height, colour):
    """A line two pixels wide between two points in database units."""
    ax, ay, bx, by = segment
    start = ((ax - x0) * scale, height - 1 - (ay - y0) * scale)
    end = ((bx - x0) * scale, height - 1 - (by - y0) * scale)
    steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1]))) + 1
    for step in range(steps + 1):
        fraction = step / float(steps)
        column = int(start[0] + (end[0] - start[0]) * fraction)
        row = int(start[1] + (end[1] - start[1]) * fraction)
        image[max(row, 0):max(row + 2, 0), max(column, 0):max(column + 2, 0)] = colour


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--paths", help="worst paths from scripts/worst_paths.tcl: mode, slack, endpoint, then x y in um")
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    scale = args.width / float(x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def paint(x, y, width, height_um, colour):
        left = int((x - x0) * scale)
        right = max(left + 1, int((x + width * units - x0) * scale))
        top = height - 1 - int((y + height_um * units - y0) * scale)
        bottom = max(top + 1, height - 1 - int((y - y0) * scale))
        image[max(top, 0):bottom, max(left, 0):right] = colour

    # Other cells first, then flops by unit, then macros on top
    flops = []
    for name, entry in design["components"].items():
        if entry["location"] is None or entry["master"].startswith("TAPCELL"):
            continue
        width, cell_height = sizes[entry["master"]]
        x, y = entry["location"]
        if entry["master"].startswith("fakeregfile_"):
            continue
        if entry["master"].startswith(("SDFH", "DFF")):
            flops.append((name, x, y, width, cell_height))
        elif "clkbuf" in name or name.startswith("clock_"):
            paint(x, y, width, cell_height, CLOCK)
        else:
            paint(x, y, width, cell_height, OTHER)
    for name, x, y, width, cell_height in flops:
        colour = OTHER
        for pattern, unit_colour in UNIT_COLOURS:
            if pattern.match(name):
                colour = unit_colour
                break
        paint(x, y, width, cell_height, colour)
    for name, entry in design["components"].items():
        if entry["location"] is None or not entry["master"].startswith("fakeregfile_"):
            continue
        width, macro_height = sizes[entry["master"]]
        x, y = entry["location"]
        paint(x, y, width, macro_height, MACRO)
        edge = x if entry["orient"] == "N" else x + int((width - 0.5) * units)
        paint(edge, y, 0.5, macro_height, PIN_EDGE)

    # Spare groups, outlined
    groups = {}
    for name, entry in design["components"].items():
        match = SPARE_NAME.match(name)
        if not match or entry["location"] is None:
            continue
        width, cell_height = sizes[entry["master"]]
        x, y = entry["location"]
        paint(x, y, width, cell_height, SPARE)
        box = groups.setdefault(match.group(1), [x, y, x + width * units, y + cell_height * units])
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width * units), max(box[3], y + cell_height * units)]
    margin = 1.0 * units
    for left, bottom, right, top in groups.values():
        for edge in ((left - margin, bottom - margin, right + margin, bottom - margin),
                     (left - margin, top + margin, right + margin, top + margin),
                     (left - margin, bottom - margin, left - margin, top + margin),
                     (right + margin, bottom - margin, right + margin, top + margin)):
            draw_line(image, edge, x0, y0, scale, height, SPARE)
    if groups:
        print("spare groups drawn: %d" % len(groups))

    # Worst setup paths, pin to pin
    if args.paths:
        count = 0
        with open(args.paths) as listing:
            for line in listing:
                fields = line.split()
                if len(fields) < 7 or len(fields) % 2 == 0:
                    raise SystemExit("%s: cannot read %r" % (args.paths, line.strip()))
                mode = fields[0]
                points = [(float(fields[index]) * units, float(fields[index + 1]) * units)
                          for index in range(3, len(fields), 2)]
                for start, end in zip(points, points[1:]):
                    draw_line(image, start + end, x0, y0, scale, height, PATH_COLOURS.get(mode, (255, 255, 0)))
                count += 1
        print("paths drawn: %d" % count)

    write_png(args.out, image)
    print("wrote " + args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
