#!/usr/bin/env python3
# ==============================================================================
#  png_palette.py                  layout picture to a small palette PNG
# ==============================================================================

import struct
import sys
import zlib


def chunks(data):
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def unfilter(raw, width, height, depth):
    stride = width * depth
    rows = []
    previous = bytearray(stride)
    position = 0
    for _ in range(height):
        kind = raw[position]
        line = bytearray(raw[position + 1:position + 1 + stride])
        position += 1 + stride
        for index in range(stride):
            left = line[index - depth] if index >= depth else 0
            up = previous[index]
            corner = previous[index - depth] if index >= depth else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                nearest = (left, up, corner)[distances.index(min(distances))]
                line[index] = (line[index] + nearest) & 255
        rows.append(line)
        previous = line
    return rows


def main(source, target):
    with open(source, "rb") as stream:
        data = stream.read()
    compressed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            width, height, bits, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    if bits != 8 or color not in (2, 6) or interlace:
        sys.exit(f"{source}: only 8-bit RGB or RGBA without interlace is read")
    depth = 3 if color == 2 else 4
    rows = unfilter(zlib.decompress(compressed), width, height, depth)

    # Colours to 3, 3 and 2 bits, which keeps every layer of the picture apart
    palette = {}
    output = bytearray()
    for line in rows:
        output.append(0)
        for index in range(0, len(line), depth):
            key = (line[index] >> 5, line[index + 1] >> 5, line[index + 2] >> 6)
            output.append(palette.setdefault(key, len(palette)))
    entries = bytearray()
    for red, green, blue in palette:
        entries += bytes((red * 255 // 7, green * 255 // 7, blue * 255 // 3))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(target, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", bytes(entries)))
        stream.write(chunk(b"IDAT", zlib.compress(bytes(output), 9)))
        stream.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
