#!/usr/bin/env python3
"""Shrinks a layout picture by averaging square blocks of pixels, and notes its origin in the PNG."""

import argparse
import struct
import sys
import zlib

import klayout.lay as lay
import numpy

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def comment_chunk(text):
    body = b"tEXt" + b"Comment\x00" + text.encode("latin-1")
    return struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=4, help="source pixels per target pixel, each way")
    parser.add_argument("--comment", required=True)
    args = parser.parse_args()

    picture = lay.PixelBuffer.read_png(args.source)
    width, height = picture.width() // args.factor, picture.height() // args.factor
    if width < 1 or height < 1:
        raise SystemExit(f"{args.source}: too small to shrink by {args.factor}")
    # to_bytes gives width and height as two 32-bit words ahead of the pixels
    pixels = numpy.frombuffer(picture.to_bytes()[8:], dtype=numpy.uint8).reshape(picture.height(), picture.width(), 4)
    pixels = pixels[:height * args.factor, :width * args.factor].astype(numpy.float32)
    blocks = pixels.reshape(height, args.factor, width, args.factor, 4).mean(axis=(1, 3))

    # A standard cell is a fraction of a pixel here, so an average would leave the rows nearly
    # black. The square root lifts faint blocks and keeps full ones as they are.
    blocks = numpy.sqrt(blocks / 255.0) * 255.0
    blocks[..., 3] = 255.0

    shrunk = lay.PixelBuffer.from_bytes(struct.pack("<II", width, height) + numpy.round(blocks).astype(numpy.uint8).tobytes())
    data = shrunk.to_png_data()
    if not data.startswith(SIGNATURE) or data[12:16] != b"IHDR":
        raise SystemExit("the shrunk picture is no PNG")
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    with open(args.target, "wb") as handle:
        handle.write(data[:header_end] + comment_chunk(args.comment) + data[header_end:])


if __name__ == "__main__":
    sys.exit(main())
