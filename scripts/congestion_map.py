#!/usr/bin/env python3
"""Draw the routing usage of a routed DEF as a PNG map.

usage: congestion_map.py ROUTED.def OUT.png [TILE_UM]

Each tile shows the highest usage over Metal2 to Metal5: the routed wire
length on the layer in the tile over the length its tracks offer there
(pitch 0.48 um on Metal2 and Metal4, 0.42 um on Metal3 and Metal5). Blue is
empty, green half full, yellow 80% and red full. Special nets and the
partitions' and macros' own wiring are not in the DEF's NETS and don't count.
"""
import re
import struct
import sys
import zlib

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def colour(usage):
    stops = [(0.0, (20, 30, 90)), (0.5, (40, 170, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    usage = max(0.0, min(usage, 1.0))
    for (u0, c0), (u1, c1) in zip(stops, stops[1:]):
        if usage <= u1:
            t = (usage - u0) / (u1 - u0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    def_path, png_path = sys.argv[1], sys.argv[2]
    tile = float(sys.argv[3]) if len(sys.argv) > 3 else 20.0
    units, die, lengths = None, None, {}
    in_nets, segments = False, 0
    print(f"congestion_map: reading {def_path}")
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", line)
                if not match or match.group(1) not in PITCH:
                    continue
                layer = match.group(1)
                points, last = [], None
                for x, y in POINT.findall(match.group(2)):
                    px = last[0] if x == "*" else float(x)
                    py = last[1] if y == "*" else float(y)
                    last = (px, py)
                    points.append(last)
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    segments += 1
                    length = (abs(x1 - x0) + abs(y1 - y0)) / units
                    steps = max(1, int(length / (tile / 2)))
                    for step in range(steps):
                        t = (step + 0.5) / steps
                        key = (layer, int(((x0 + (x1 - x0) * t) / units - die[0] / units) // tile),
                               int(((y0 + (y1 - y0) * t) / units - die[1] / units) // tile))
                        lengths[key] = lengths.get(key, 0.0) + length / steps
    if units is None or die is None or not segments:
        raise SystemExit(f"congestion_map: FAIL, no units, die area or routed segments in {def_path}")
    columns = int((die[2] - die[0]) / units // tile) + 1
    rows = int((die[3] - die[1]) / units // tile) + 1
    usage = {}
    worst = {layer: 0.0 for layer in PITCH}
    full = {layer: 0 for layer in PITCH}
    for (layer, column, row), length in lengths.items():
        value = length / ((tile / PITCH[layer]) * tile)
        worst[layer] = max(worst[layer], value)
        full[layer] += value >= 0.8
        usage[(column, row)] = max(usage.get((column, row), 0.0), value)
    scale = max(1, int(1600 / max(columns, rows)))
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            rgb = colour(usage.get((column, row), 0.0))
            for dy in range(scale):
                y = height - 1 - (row * scale + dy)
                start = (y * width + column * scale) * 3
                pixels[start:start + scale * 3] = bytes(rgb) * scale
    write_png(png_path, width, height, pixels)
    print(f"congestion_map: {segments} segments in {columns} x {rows} tiles of {tile:g} um")
    for layer in PITCH:
        print(f"congestion_map: {layer} worst tile {worst[layer]:.0%}, {full[layer]} tiles at 80% or more")
    print(f"congestion_map: wrote {png_path}")


main()
