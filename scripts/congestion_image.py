"""Routing demand map of a global route, from its guide file and DEF.

usage: python3 scripts/congestion_image.py GUIDES DEF IMAGE [BIN_UM]

Each bin is coloured by the share of its tracks that the guides' runs of
wire take on the busiest routing layer (a guide is one gcell wide, so this
is the demand that global routing placed there), from dark blue (empty) through green and yellow to
red (full) and white (over the full track count). Macros are outlined in
grey. The DEF gives the die, the macros and their sizes, and the track
pitches are those of the ASAP7 technology LEF.
"""

import re
import struct
import sys
import zlib

PITCH_UM = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
MACRO_SIZE_UM = {"fakeram_256x128": (16.720, 84.000), "fakeram7_256x34": (8.930, 42.000)}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    pattern = r"- (\S+) (\w+) \+ (?:FIXED|FIRM|PLACED|SOURCE \w+ \+ (?:FIXED|FIRM|PLACED)) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if master in MACRO_SIZE_UM:
            width, height = MACRO_SIZE_UM[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((int(x) / units, int(y) / units, width, height))
    return die, macros


def read_guides(path, units):
    rects = []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[4] in PITCH_UM:
                x0, y0, x1, y1 = (int(v) / units for v in fields[:4])
                # a square of one gcell is a via or pin access, not a run of wire
                if abs((x1 - x0) - (y1 - y0)) > 1e-6:
                    rects.append((x0, y0, x1, y1, fields[4]))
    return rects


def colour(share):
    if share > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (10, 10, 60)), (0.4, (20, 120, 200)), (0.6, (40, 200, 80)), (0.8, (250, 220, 30)), (1.0, (230, 30, 30))]
    for (low, c0), (high, c1) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    guides_path, def_path, image_path = sys.argv[1:4]
    bin_um = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_path).read(4096)).group(1))
    die, macros = read_def(def_path)
    columns = int((die[2] - die[0]) / bin_um) + 1
    rows = int((die[3] - die[1]) / bin_um) + 1

    # track length that the guides take in each bin, per layer, over the bin's track length
    share = {layer: [[0.0] * columns for _ in range(rows)] for layer in PITCH_UM}
    for x0, y0, x1, y1, layer in read_guides(guides_path, units):
        horizontal = layer in ("M2", "M4", "M6")
        across = (y1 - y0) if horizontal else (x1 - x0)
        for row in range(max(0, int(y0 / bin_um)), min(rows, int(y1 / bin_um) + 1)):
            for column in range(max(0, int(x0 / bin_um)), min(columns, int(x1 / bin_um) + 1)):
                dx = min(x1, (column + 1) * bin_um) - max(x0, column * bin_um)
                dy = min(y1, (row + 1) * bin_um) - max(y0, row * bin_um)
                if dx > 0 and dy > 0:
                    share[layer][row][column] += dx * dy / across * PITCH_UM[layer] / (bin_um * bin_um)

    scale = 4
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            worst = max(share[layer][row][column] for layer in PITCH_UM)
            line.extend([colour(worst)] * scale)
        pixels.extend([list(line) for _ in range(scale)])
    width, height = columns * scale, rows * scale
    for x, y, w, h in macros:
        left, right = int(x / bin_um * scale), min(width - 1, int((x + w) / bin_um * scale))
        top, bottom = height - 1 - min(height - 1, int((y + h) / bin_um * scale)), height - 1 - int(y / bin_um * scale)
        for px in range(left, right + 1):
            pixels[top][px] = pixels[bottom][px] = (160, 160, 160)
        for py in range(top, bottom + 1):
            pixels[py][left] = pixels[py][right] = (160, 160, 160)
    write_png(image_path, width, height, pixels)
    busiest = max(max(max(r) for r in share[layer]) for layer in PITCH_UM)
    print(f"{image_path}: {columns} x {rows} bins of {bin_um} um, busiest bin {busiest:.2f} of its tracks")

    # busiest bin of each layer in the data row's channels, over the data macros and over the tag and
    # reverse-index macros; a bin counts where its centre lies inside
    data = [m for m in macros if abs(m[3] - MACRO_SIZE_UM["fakeram_256x128"][1]) < 1e-3]
    tags = [m for m in macros if abs(m[3] - MACRO_SIZE_UM["fakeram7_256x34"][1]) < 1e-3]
    channels = []
    if data:
        row_y0, row_y1 = min(m[1] for m in data), max(m[1] + m[3] for m in data)
        edges = sorted((m[0], m[0] + m[2]) for m in data)
        for (_, west_end), (east_start, _) in zip(edges, edges[1:]):
            if east_start - west_end > 1.0:
                channels.append((west_end, row_y0, east_start - west_end, row_y1 - row_y0))
    regions = {"data channels": channels, "over the data macros": data, "over the tag macros": tags}
    for name, boxes in regions.items():
        if not boxes:
            print(f"no {name} in {def_path}")
            sys.exit(1)
        worst = {}
        for layer in PITCH_UM:
            worst[layer] = 0.0
            for row in range(rows):
                for column in range(columns):
                    cx, cy = (column + 0.5) * bin_um, (row + 0.5) * bin_um
                    if any(x <= cx <= x + w and y <= cy <= y + h for x, y, w, h in boxes):
                        worst[layer] = max(worst[layer], share[layer][row][column])
        print(f"busiest bin {name}: " + ", ".join(f"{layer} {worst[layer]:.2f}" for layer in PITCH_UM))


if __name__ == "__main__":
    main()
