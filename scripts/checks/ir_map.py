#!/usr/bin/env python3
"""Draw the static IR drop of each rail of a sign-off run as a PNG heat map."""

import argparse
import csv
import glob
import os
import struct
import sys
import zlib

import numpy as np

GROUND = ("VSS", "GND")


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colours(values):
    """Blue through green and yellow to red for values from 0 to 1."""
    stops = np.array([[0.0, 20, 40, 140], [0.35, 30, 160, 80], [0.7, 240, 220, 40], [1.0, 200, 20, 20]])
    values = np.clip(values, 0, 1)
    return np.stack([np.interp(values, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], axis=-1)


def read_rail(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise ValueError(f"{path} holds no rows")
    keys = {key.strip().lower(): key for key in rows[0]}
    try:
        x_key, y_key, volt_key = keys["x location"], keys["y location"], keys["voltage"]
    except KeyError:
        raise ValueError(f"{path} lacks the columns X location, Y location and Voltage: {list(rows[0])}")
    points = np.array([[float(row[x_key]), float(row[y_key]), float(row[volt_key])] for row in rows])
    if not np.all(np.isfinite(points)):
        raise ValueError(f"{path} holds values that are not numbers")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run folder, or its ir folder")
    parser.add_argument("output", help="folder for the PNG files")
    parser.add_argument("--supply", type=float, help="supply in volts; default: the highest voltage of the rail, rounded up to 10 mV")
    parser.add_argument("--scale-mv", type=float, help="drop shown as red; give the same to maps that are compared")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--zoom", type=int, default=4, help="pixels per bin")
    arguments = parser.parse_args()

    candidates = [os.path.join(arguments.run, "ir"), arguments.run]
    folder = next(path for path in candidates if os.path.isdir(path) or path == arguments.run)
    files = sorted(glob.glob(os.path.join(folder, "*.voltage.csv")))
    if not files:
        print(f"FAIL no *.voltage.csv in {folder}")
        return 2

    rails = {}
    for path in files:
        net = os.path.basename(path)[:-len(".voltage.csv")]
        try:
            points = read_rail(path)
        except ValueError as error:
            print(f"FAIL {error}")
            return 2
        if net.upper().startswith(GROUND):
            drop = points[:, 2]
        else:
            drop = (arguments.supply or np.ceil(points[:, 2].max() * 100) / 100) - points[:, 2]
        rails[net] = (points, drop * 1000)

    scale = arguments.scale_mv or max(drop.max() for _, drop in rails.values()) or 1.0
    os.makedirs(arguments.output, exist_ok=True)
    for net, (points, drop) in rails.items():
        x0, y0 = points[:, 0].min(), points[:, 1].min()
        columns = np.floor((points[:, 0] - x0) / arguments.bin_um).astype(int)
        rows = np.floor((points[:, 1] - y0) / arguments.bin_um).astype(int)
        worst = np.full((rows.max() + 1, columns.max() + 1), np.nan)
        for row, column, value in zip(rows, columns, drop):
            if not value <= worst[row, column]:
                worst[row, column] = value

        image = colours(np.nan_to_num(worst, nan=0.0) / scale)
        image[np.isnan(worst)] = 90
        image = image[::-1]
        legend = colours(np.linspace(0, 1, image.shape[1]))[None, :, :].repeat(3, axis=0)
        gap = np.full((1, image.shape[1], 3), 255.0)
        image = np.concatenate([image, gap, legend])
        image = image.repeat(arguments.zoom, axis=0).repeat(arguments.zoom, axis=1)
        path = os.path.join(arguments.output, f"{net}.png")
        write_png(path, image)

        place = points[int(np.argmax(drop))]
        print(f"{net}: worst drop {drop.max():.2f} mV at ({place[0]:.1f}, {place[1]:.1f}) um, "
              f"mean {drop.mean():.2f} mV, {len(drop)} nodes, red = {scale:.2f} mV, {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
