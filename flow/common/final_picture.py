#!/usr/bin/env python3
"""Lay the marks and text of a layout picture over its standard cells, dimmed"""

import argparse
import struct
import sys

import klayout.lay as lay
import numpy as np


def read_image(path):
    data = lay.PixelBuffer.read_png(path).to_bytes()
    width, height = struct.unpack('<II', data[:8])
    pixels = np.frombuffer(data[8:], dtype='<u4').reshape(height, width)
    channels = np.stack([(pixels >> shift) & 0xff for shift in (16, 8, 0)], axis=-1)
    return channels.astype(np.float32)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cells', required=True, help='the standard cells alone')
    parser.add_argument('--marks', required=True, help='marks, macros and text over black, of the same area')
    parser.add_argument('--out', required=True, help='PNG to write')
    parser.add_argument('--dim', type=float, default=0.35, help="the densest cells' brightness, 0 to 1")
    parser.add_argument('--levels', type=int, default=5, help='grey levels kept of the cells')
    args = parser.parse_args()

    cells = read_image(args.cells)
    marks = read_image(args.marks)
    height, width = marks.shape[:2]

    # The cells are drawn at a whole multiple of the marks' scale and averaged down to it. The
    # viewer rounds each size, so the cells are cut or padded to the multiple first.
    scale = round(cells.shape[0] / height)
    if scale < 1 or abs(cells.shape[0] - scale * height) > scale or abs(cells.shape[1] - scale * width) > scale:
        sys.exit(f'{args.cells} is {cells.shape[1]}x{cells.shape[0]}, not a multiple of '
                 f'{args.marks} at {width}x{height}')
    cells = np.pad(cells, ((0, max(0, scale * height - cells.shape[0])),
                           (0, max(0, scale * width - cells.shape[1])), (0, 0)), mode='edge')
    cells = cells[:scale * height, :scale * width].reshape(height, scale, width, scale, 3).mean(axis=(1, 3))

    # The cells become a density map: blurred over 3 by 3 pixels, which takes out the beat of the
    # rows against the pixels, scaled so that the densest hundredth is at full brightness, and
    # cut to a few levels, which keeps the picture small.
    grey = cells.mean(axis=-1)
    padded = np.pad(grey, 1, mode='edge')
    grey = sum(padded[dy:dy + height, dx:dx + width] for dy in range(3) for dx in range(3)) / 9.0
    filled = grey[grey > 0]
    full = np.percentile(filled, 99) if filled.size else 1.0
    grey = np.round(np.clip(grey / full, 0.0, 1.0) * (args.levels - 1)) / (args.levels - 1)
    cells = grey[..., np.newaxis] * 255.0 * args.dim

    # A mark pixel covers the cells in proportion to its brightness, so antialiased edges blend.
    cover = np.clip(marks.max(axis=-1, keepdims=True) / 96.0, 0.0, 1.0)
    picture = np.round(cover * marks + (1.0 - cover) * cells).astype(np.uint32)

    pixels = 0xff000000 | (picture[..., 0] << 16) | (picture[..., 1] << 8) | picture[..., 2]
    buffer = lay.PixelBuffer.from_bytes(struct.pack('<II', width, height) + pixels.astype('<u4').tobytes())
    buffer.transparent = False
    buffer.write_png(args.out)
    print(f'{args.out}: {width}x{height}')


if __name__ == '__main__':
    main()
