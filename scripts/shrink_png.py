#!/usr/bin/env python3
"""Shrink a layout picture to a small grey PNG"""

import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"shrink_png: {path} is no PNG")
    position, chunks, header = 8, [], None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, color, _, _, interlace = header
    channels = {0: 1, 2: 3, 4: 2, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"shrink_png: {path} has a pixel format this script does not read")
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows, previous = [], bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind, line = raw[start], bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[index] = (line[index] + near[2]) & 255
        rows.append(bytes(line))
        previous = line
    grey = [[sum(row[x * channels:x * channels + min(channels, 3)]) // min(channels, 3) for x in range(width)] for row in rows]
    return width, height, grey


def write_png(path, width, height, grey):
    # Keep 16 levels of grey in 4-bit pixels, which is plenty for cells on a dark die.
    raw = bytearray()
    for row in grey:
        raw.append(0)
        levels = [value >> 4 for value in row] + [0]
        raw.extend((levels[x] << 4) | levels[x + 1] for x in range(0, width, 2))
    chunk = lambda kind, body: struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    header = struct.pack(">IIBBBBB", width, height, 4, 0, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    factor = int(sys.argv[3]) if len(sys.argv) > 3 else 2
    width, height, grey = read_png(source)
    small_width, small_height = width // factor, height // factor
    small = [[sum(grey[y * factor + j][x * factor + i] for j in range(factor) for i in range(factor)) // (factor * factor)
              for x in range(small_width)] for y in range(small_height)]
    write_png(target, small_width, small_height, small)
    print(f"shrink_png: {width} x {height} to {small_width} x {small_height} pixels in {target}")


if __name__ == "__main__":
    main()
