#!/usr/bin/env python3
"""Rewrites an 8-bit RGB or RGBA PNG with a colour palette, to keep layout pictures small."""
import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is handled")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 0xFF
            elif kind == 2:
                line[i] = (line[i] + up) & 0xFF
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                line[i] = (line[i] + (left, up, corner)[distances.index(min(distances))]) & 0xFF
        rows.append(bytes(line))
        previous = line
    pixels = [[row[i:i + 3] for i in range(0, stride, channels)] for row in rows]
    return width, height, pixels


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_palette_png(path, width, height, pixels):
    shift = 0
    while len({bytes(c >> shift << shift for c in p) for row in pixels for p in row}) > 256:
        shift += 1
    palette = {}
    packed = bytearray()
    for row in pixels:
        packed.append(0)
        for pixel in row:
            colour = bytes(c >> shift << shift for c in pixel)
            packed.append(palette.setdefault(colour, len(palette)))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(palette)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(packed), 9)))
        handle.write(chunk(b"IEND", b""))
    return len(palette)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: png_palette.py IN.png OUT.png")
    width, height, pixels = read_png(sys.argv[1])
    colours = write_palette_png(sys.argv[2], width, height, pixels)
    print(f"{sys.argv[2]}: {width} x {height}, {colours} colours")


if __name__ == "__main__":
    main()
