#!/usr/bin/env python3
# Picture reduction

import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"shrink_png: {path} is not a PNG")
    position = 8
    chunks = {}
    idat = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IDAT":
            idat += body
        else:
            chunks.setdefault(kind, body)
        position += 12 + length
    width, height, depth, color = struct.unpack(">IIBB", chunks[b"IHDR"][:10])
    channels = {2: 3, 6: 4, 0: 1, 4: 2}.get(color)
    if depth != 8 or channels is None:
        sys.exit(f"shrink_png: {path} has depth {depth} and colour type {color}, which this script does not read")
    raw = zlib.decompress(idat)
    stride = width * channels
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw[start + 1:start + 1 + stride], dtype=numpy.uint8).astype(numpy.int32)

        # Undo the row filter
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for index in range(stride):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                upper_left = previous[index - channels] if index >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                else:
                    estimate = left + up - upper_left
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - upper_left))
                    guess = (left, up, upper_left)[distances.index(min(distances))]
                current[index] = (line[index] + guess) & 255
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)


def write_png(path, image):
    height, width, channels = image.shape
    color = {3: 2, 4: 6, 1: 0, 2: 4}[channels]
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Average each square of pixels
source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
image = read_png(source)
height, width, channels = image.shape
height -= height % factor
width -= width % factor
blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, channels)
write_png(target, blocks.mean(axis=(1, 3)).round())
print(f"shrink_png: {source} {image.shape[1]}x{image.shape[0]} -> {target} {width // factor}x{height // factor}")
