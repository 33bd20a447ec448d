"""Static drop map from the sign-off command's ir/NET.voltage.csv: the lowest voltage at each square
of the layout drawn as a PNG (green no drop, red the worst), and a coarse table on stdout.

usage: drop_map.py NET.voltage.csv OUT.png [supply_volts] [ground]
With 'ground' the drop is the rise above 0 V. Fails on a missing or unreadable file."""
import csv
import struct
import sys
import zlib


def read(path):
    points = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise SystemExit(f"drop_map: no point in {path}")
    return points


def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    source, image = sys.argv[1], sys.argv[2]
    supply = float(sys.argv[3]) if len(sys.argv) > 3 else 0.7
    ground = len(sys.argv) > 4 and sys.argv[4] == "ground"
    points = read(source)
    drops = [(x, y, (v if ground else supply - v)) for x, y, v in points]
    step = 1.0
    scale = 2
    width = int(max(x for x, _, _ in drops) / step) + 1
    height = int(max(y for _, y, _ in drops) / step) + 1
    worst = {}
    for x, y, drop in drops:
        key = (int(x / step), int(y / step))
        if drop > worst.get(key, -1.0):
            worst[key] = drop
    top = max(worst.values())
    pixels = bytearray(width * scale * height * scale * 3)
    for (i, j), drop in worst.items():
        share = max(0.0, min(1.0, drop / top)) if top > 0 else 0.0
        colour = (int(255 * share), int(255 * (1 - share)), 0)
        for dy in range(scale):
            row = (height - 1 - j) * scale + dy
            for dx in range(scale):
                at = (row * width * scale + i * scale + dx) * 3
                pixels[at:at + 3] = bytes(colour)
    png(image, width * scale, height * scale, pixels)
    x, y, drop = max(drops, key=lambda item: item[2])
    print(f"drop_map: {len(points)} points, worst {drop * 1000:.1f} mV ({100 * drop / supply:.2f}% of {supply} V) at ({x:.1f}, {y:.1f}); red = {top * 1000:.1f} mV")
    coarse = 20.0
    cells = {}
    for x, y, drop in drops:
        key = (int(x / coarse), int(y / coarse))
        cells[key] = max(cells.get(key, 0.0), drop)
    columns = max(i for i, _ in cells) + 1
    for j in range(max(j for _, j in cells), -1, -1):
        line = " ".join(f"{cells[(i, j)] * 1000:5.1f}" if (i, j) in cells else "    ." for i in range(columns))
        print(f"{j * coarse:5.0f} {line}")
    print("      " + " ".join(f"{i * coarse:5.0f}" for i in range(columns)))


if __name__ == "__main__":
    main()
