"""Static IR-drop map of one supply net as a PNG.

usage: ir_map.py VOLTAGE_CSV PNG SUPPLY_V supply|ground [WIDTH_PX]

VOLTAGE_CSV is sign-off's ir/NET.voltage.csv (one row per cell supply pin).
The drop of a pin is SUPPLY_V minus its voltage on a supply net and its
voltage on a ground net. Each pixel shows the largest drop of the pins
inside it, from blue (no drop) to red (the largest drop of the map). A bar
along the bottom edge shows the scale; the script prints the largest drop.
"""

import csv
import struct
import sys
import zlib


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    low = stops[index]
    high = stops[index + 1]
    return tuple(int(low[k] + (high[k] - low[k]) * part) for k in range(3))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5 or sys.argv[4] not in ("supply", "ground"):
        sys.exit(__doc__)
    source, target, supply, kind = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    width = int(sys.argv[5]) if len(sys.argv) > 5 else 1000

    points = []
    with open(source) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = supply - voltage if kind == "supply" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"ir_map: no pins in {source}")

    x_low = min(p[0] for p in points)
    x_high = max(p[0] for p in points)
    y_low = min(p[1] for p in points)
    y_high = max(p[1] for p in points)
    span_x = max(x_high - x_low, 1e-6)
    span_y = max(y_high - y_low, 1e-6)
    height = max(int(width * span_y / span_x), 40)
    bar = 16
    largest = max(p[2] for p in points)

    # bins of 5 x 5 pixels, so that the rows of pins read as areas
    block = 5
    columns = (width + block - 1) // block
    lines = (height + block - 1) // block
    grid = [[None] * columns for _ in range(lines)]
    for x, y, drop in points:
        column = min(int((x - x_low) / span_x * columns), columns - 1)
        line = min(int((y_high - y) / span_y * lines), lines - 1)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop

    rows = []
    for pixel_line in range(height):
        row = []
        for pixel_column in range(width):
            drop = grid[pixel_line // block][pixel_column // block]
            row.extend((255, 255, 255) if drop is None else colour(drop / largest if largest > 0 else 0))
        rows.append(row)

    # scale bar
    for _ in range(bar):
        row = []
        for column in range(width):
            row.extend(colour(column / (width - 1)))
        rows.append(row)

    write_png(target, width, height + bar, rows)
    print(f"ir_map: {source}: {len(points)} pins, largest drop {largest * 1000:.2f} mV "
          f"({largest / supply * 100:.2f}% of {supply} V), scale blue 0 to red {largest * 1000:.2f} mV")


if __name__ == "__main__":
    main()
