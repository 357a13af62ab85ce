"""Draws placed instances coloured by unit into a PNG.

    layout_picture.py BOXES.csv OUT.png
"""
import csv
import struct
import sys
import zlib

import numpy

PIXELS_PER_UM = 3
COLOURS = {
    "u_ingress": (70, 130, 230), "u_parser": (240, 170, 40), "u_lookup_a": (200, 80, 200),
    "u_lookup_b": (150, 60, 170), "u_rewrite": (230, 90, 60), "u_window": (60, 190, 120),
    "u_xbar": (40, 150, 90), "u_crc": (230, 220, 70), "u_egress": (120, 200, 230),
    "u_ahb": (240, 120, 160), "u_counters": (180, 120, 90), "macro": (150, 150, 150),
    "other": (110, 110, 110),
}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(boxes, out):
    with open(boxes) as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0][0] != "die":
        raise SystemExit(f"layout_picture: {boxes} has no die line")
    width = int(float(rows[0][1]) * PIXELS_PER_UM) + 1
    height = int(float(rows[0][2]) * PIXELS_PER_UM) + 1
    image = numpy.full((height, width, 3), 20, dtype=numpy.uint8)
    drawn = 0
    for unit, *corners in rows[1:]:
        x0, y0, x1, y1 = (int(float(value) * PIXELS_PER_UM) for value in corners)
        # macros first would be hidden by nothing; cells are small, so order does not matter
        image[y0:max(y1, y0 + 1), x0:max(x1, x0 + 1)] = COLOURS.get(unit, COLOURS["other"])
        drawn += 1
    if drawn == 0:
        raise SystemExit(f"layout_picture: {boxes} lists no instance")
    write_png(out, image)
    print(f"layout_picture: {drawn} instances, {width} x {height} pixels, {out}")


if __name__ == "__main__":
    main(*sys.argv[1:])
