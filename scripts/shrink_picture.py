#!/usr/bin/env python3
"""Shrinks a layout picture by averaging square blocks of pixels, and notes its origin in the PNG."""

import argparse
import struct
import sys
import zlib

import klayout.lay as lay
import numpy


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def filtered_rows(pixels):
    """Each row under the PNG filter that leaves the smallest sum of differences."""
    image = pixels.astype(numpy.int16)
    left = numpy.zeros_like(image)
    left[:, 1:] = image[:, :-1]
    up = numpy.zeros_like(image)
    up[1:] = image[:-1]
    corner = numpy.zeros_like(image)
    corner[1:, 1:] = image[:-1, :-1]
    to_left, to_up, to_corner = numpy.abs(up - corner), numpy.abs(left - corner), numpy.abs(left + up - 2 * corner)
    paeth = numpy.where((to_left <= to_up) & (to_left <= to_corner), left, numpy.where(to_up <= to_corner, up, corner))
    candidates = [image, image - left, image - up, image - (left + up) // 2, image - paeth]
    candidates = [(candidate % 256).astype(numpy.uint8) for candidate in candidates]
    costs = numpy.stack([numpy.minimum(candidate, 256 - candidate.astype(numpy.int16)).sum(axis=(1, 2))
                         for candidate in candidates])
    best = costs.argmin(axis=0)
    return b"".join(bytes([best[row]]) + candidates[best[row]][row].tobytes() for row in range(image.shape[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2, help="source pixels per target pixel, each way")
    parser.add_argument("--linear", action="store_true", help="plain averages, without the square-root lift")
    parser.add_argument("--levels", type=int, default=256, help="levels kept of each colour, for a smaller file")
    parser.add_argument("--comment", required=True)
    args = parser.parse_args()

    picture = lay.PixelBuffer.read_png(args.source)
    width, height = picture.width() // args.factor, picture.height() // args.factor
    if width < 1 or height < 1:
        raise SystemExit(f"{args.source}: too small to shrink by {args.factor}")
    # to_bytes gives width and height as two 32-bit words ahead of the pixels, then blue, green, red, alpha
    pixels = numpy.frombuffer(picture.to_bytes()[8:], dtype=numpy.uint8).reshape(picture.height(), picture.width(), 4)
    pixels = pixels[:height * args.factor, :width * args.factor, 2::-1].astype(numpy.float32)
    blocks = pixels.reshape(height, args.factor, width, args.factor, 3).mean(axis=(1, 3))

    # A standard cell is a fraction of a pixel in the whole layout, so an average would leave the
    # rows nearly black. The square root lifts faint blocks and keeps full ones as they are.
    if not args.linear:
        blocks = numpy.sqrt(blocks / 255.0) * 255.0
    if args.levels < 256:
        step = 256.0 / args.levels
        blocks = numpy.floor(blocks / step) * step + step / 2
    blocks = numpy.clip(numpy.round(blocks), 0, 255).astype(numpy.uint8)

    with open(args.target, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + args.comment.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(filtered_rows(blocks), 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    sys.exit(main())
