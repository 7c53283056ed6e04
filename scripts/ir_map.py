# Static drop map of one supply net, from the sign-off run's pin voltages

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser(description="Draw the static drop of a supply net as a PNG heat map")
parser.add_argument("voltages", help="NET.voltage.csv of the sign-off run's ir folder")
parser.add_argument("output", help="PNG to write")
parser.add_argument("--supply", type=float, default=0.7, help="supply in volts, for the drop in percent")
parser.add_argument("--ground", action="store_true", help="the net is a ground, so its voltage is the drop")
parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
parser.add_argument("--scale", type=float, default=1.0, help="drop in percent shown at full colour")
parser.add_argument("--zoom", type=int, default=3, help="pixels a bin")
options = parser.parse_args()

# Read the worst drop in each bin
worst = {}
width = height = 0.0
rows = 0
with open(options.voltages) as handle:
    for row in csv.DictReader(handle):
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop = volts if options.ground else options.supply - volts
        key = (int(x / options.bin), int(y / options.bin))
        worst[key] = max(worst.get(key, 0.0), drop)
        width = max(width, x)
        height = max(height, y)
        rows += 1
if rows == 0:
    sys.exit(f"ir_map: no pin voltages in {options.voltages}")

# Colour each bin from black through red to yellow
columns = int(width / options.bin) + 1
lines = int(height / options.bin) + 1
pixels = bytearray()
peak = 0.0
for line in range(lines - 1, -1, -1):
    row = bytearray()
    for column in range(columns):
        percent = 100.0 * worst.get((column, line), 0.0) / options.supply
        peak = max(peak, percent)
        level = min(percent / options.scale, 1.0)
        red = int(255 * min(2 * level, 1.0))
        green = int(255 * max(2 * level - 1, 0.0))
        row += bytes((red, green, 0)) * options.zoom
    for repeat in range(options.zoom):
        pixels.append(0)
        pixels += row

# Write the PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

with open(options.output, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * options.zoom, lines * options.zoom, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
    handle.write(chunk(b"IEND", b""))
print(f"ir_map: {rows} pins, worst {peak:.3f}% of {options.supply} V, {columns} x {lines} bins, wrote {options.output}")
