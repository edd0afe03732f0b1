#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

FRAME = (255, 255, 0)
FRAME_PIXELS = 2
MARGIN_UM = 0.6


# PNG
def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path} is not a PNG")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA pictures without interlace are read")
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                nearest = (left, up, corner)[distances.index(min(distances))]
                line[i] = (line[i] + nearest) & 255
        rows.append(line)
        previous = line
    return width, height, channels, colour, rows


def write_png(path, width, height, channels, colour, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# GROUPS FROM THE DEF
def spare_groups(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    groups = defaultdict(list)
    pattern = r"-\s+(spare_g\d+)_\S+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for match in re.finditer(pattern, components):
        groups[match.group(1)].append((int(match.group(2)) / units, int(match.group(3)) / units))
    return die, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--picture", required=True, help="picture of exactly the die area, rewritten in place")
    arguments = parser.parse_args()

    die, groups = spare_groups(arguments.def_path)
    if not groups:
        sys.exit(f"no spare group in {arguments.def_path}")
    width, height, channels, colour, rows = read_png(arguments.picture)
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])

    for places in groups.values():
        west = min(x for x, _ in places) - MARGIN_UM
        east = max(x for x, _ in places) + 1.0 + MARGIN_UM
        south = min(y for _, y in places) - MARGIN_UM
        north = max(y for _, y in places) + 0.27 + MARGIN_UM
        left = max(0, int((west - die[0]) * scale_x))
        right = min(width - 1, int((east - die[0]) * scale_x))
        top = max(0, int((die[3] - north) * scale_y))
        bottom = min(height - 1, int((die[3] - south) * scale_y))
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                edge = (x - left < FRAME_PIXELS or right - x < FRAME_PIXELS
                        or y - top < FRAME_PIXELS or bottom - y < FRAME_PIXELS)
                if edge:
                    rows[y][x * channels:x * channels + 3] = bytes(FRAME)
    write_png(arguments.picture, width, height, channels, colour, rows)
    print(f"marked {len(groups)} spare groups on {arguments.picture}")


if __name__ == "__main__":
    main()
