#!/usr/bin/env python3
# static IR drop map of one supply net from sign-off's voltage table, the worst drop in each tile, as a PNG
import argparse
import csv
import struct
import sys
import zlib

import numpy


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("output")
    parser.add_argument("--supply", type=float, default=1.8)
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--width", type=int, default=420)
    arguments = parser.parse_args()

    xs, ys, volts = [], [], []
    with open(arguments.voltages) as table:
        for row in csv.DictReader(table):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        sys.exit(f"ir map: no voltage in {arguments.voltages}")
    xs, ys, volts = numpy.array(xs), numpy.array(ys), numpy.array(volts)
    drop = volts if arguments.ground else arguments.supply - volts

    width = arguments.width
    height = max(1, round(width * (ys.max() - ys.min()) / (xs.max() - xs.min())))
    column = numpy.minimum(((xs - xs.min()) / (xs.max() - xs.min()) * width).astype(int), width - 1)
    row = numpy.minimum(((ys.max() - ys) / (ys.max() - ys.min()) * height).astype(int), height - 1)
    worst = numpy.full((height, width), numpy.nan)
    numpy.fmax.at(worst, (row, column), drop)

    # blue for no drop to red for the worst, black where no pin lies
    scale = numpy.nan_to_num(worst / drop.max(), nan=-1.0)
    pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    known = scale >= 0
    pixels[..., 0] = numpy.where(known, 255 * scale, 0)
    pixels[..., 1] = numpy.where(known, 255 * (1 - abs(2 * scale - 1)), 0)
    pixels[..., 2] = numpy.where(known, 255 * (1 - scale), 0)
    write_png(arguments.output, pixels)
    print(f"ir map: {len(volts)} pins, worst drop {1000 * drop.max():.2f} mV ({100 * drop.max() / arguments.supply:.3f}%), "
          f"{arguments.output}")


if __name__ == "__main__":
    main()
