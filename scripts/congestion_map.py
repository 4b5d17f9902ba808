#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

from congestion import read_layout, read_report

WHITE = (255, 255, 255)
LANE = (225, 225, 225)
SRAM = (190, 205, 235)
SOFT = (235, 235, 200)
HARD = (60, 60, 60)
REGION = (0, 150, 0)
OUTLINE = (40, 40, 40)


class Picture:
    def __init__(self, die, scale):
        self.die = die
        self.scale = scale
        self.width = int((die[2] - die[0]) * scale) + 1
        self.height = int((die[3] - die[1]) * scale) + 1
        self.rows = [[WHITE] * self.width for _ in range(self.height)]

    def pixels(self, box):
        x1, y1, x2, y2 = box
        left = int((x1 - self.die[0]) * self.scale)
        right = int((x2 - self.die[0]) * self.scale)
        top = int((self.die[3] - y2) * self.scale)
        bottom = int((self.die[3] - y1) * self.scale)
        return max(left, 0), max(top, 0), min(right, self.width - 1), min(bottom, self.height - 1)

    def fill(self, box, colour):
        left, top, right, bottom = self.pixels(box)
        for y in range(top, bottom + 1):
            row = self.rows[y]
            for x in range(left, right + 1):
                row[x] = colour

    def frame(self, box, colour, thickness=2):
        left, top, right, bottom = self.pixels(box)
        for step in range(thickness):
            for x in range(left, right + 1):
                self.rows[min(top + step, bottom)][x] = colour
                self.rows[max(bottom - step, top)][x] = colour
            for y in range(top, bottom + 1):
                self.rows[y][min(left + step, right)] = colour
                self.rows[y][max(right - step, left)] = colour

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in self.rows)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            png.write(chunk(b"IEND", b""))


def overflow_colour(entry):
    # orange to red for horizontal edges, violet for vertical ones, darker with more tracks over
    level = min(entry["over"], 6) / 6.0
    if entry["direction"] == "Horizontal":
        return (255, int(190 * (1 - level)), 0)
    return (int(200 * (1 - level / 2)), 0, 200)


def main():
    parser = argparse.ArgumentParser(description="picture of a global route's overflowed gcells over the floorplan")
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("layout", help="floorplan written by congestion.tcl")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    args = parser.parse_args()

    layout = read_layout(args.layout)
    entries = read_report(args.report)
    picture = Picture(layout["die"], args.scale)
    for _, master, *box in layout["macros"]:
        picture.fill(box, LANE if master == "rast_lane" else SRAM)
    for kind, *box in layout["blockages"]:
        picture.fill(box, SOFT if kind == "soft" else HARD)
    for _, *box in layout["regions"]:
        picture.frame(box, REGION)
    for _, master, *box in layout["macros"]:
        picture.frame(box, OUTLINE)
    picture.frame(layout["die"], OUTLINE)
    for entry in sorted(entries, key=lambda entry: entry["over"]):
        x1, y1, x2, y2 = entry["box"]
        picture.fill((x1 - 0.3, y1 - 0.3, x2 + 0.3, y2 + 0.3), overflow_colour(entry))
    picture.write(args.picture)
    print(f"{args.picture}: {picture.width} x {picture.height} pixels, {len(entries)} overflowed gcell edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
