"""Picture of a routing demand map from scripts/congestion_map.tcl.

python3 scripts/congestion_picture.py MAP.csv LAYER OUT.png

Each gcell is coloured by its demand over its tracks on LAYER: white below half, then yellow, orange and red at
and above 1.0, the tracks being the layer's full count without the SRAMs' obstructions. The SRAMs are outlined
in blue. Plain Python, so that the picture needs no package beyond the interpreter.
"""
import csv
import struct
import sys
import zlib

SCALE = 3


def colour(ratio):
    if ratio < 0.5:
        return (255, 255, 255)
    if ratio < 0.75:
        return (255, 240, 150)
    if ratio < 1.0:
        return (255, 170, 60)
    return (220, 20, 20)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, layer, out = sys.argv[1:]
    cells, macros, die = {}, [], None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["layer"] == layer:
                cells[(int(row["column"]), int(row["row"]))] = int(row["demand"]) / float(row["tracks"])
            elif row["layer"] == "macro":
                macros.append([float(row[k]) for k in ("x_um", "y_um", "demand", "tracks")])
            elif row["layer"] == "die":
                die = (float(row["x_um"]), float(row["y_um"]), int(row["demand"]), int(row["tracks"]))
    if die is None or not cells:
        sys.exit(f"{path}: no die line or no gcells on {layer}")
    die_x, die_y, columns, rows = die
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(b"\xff" * (width * height * 3))

    def put(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            offset = ((height - 1 - y) * width + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    over = 0
    for (column, row), ratio in cells.items():
        over += ratio >= 1.0
        for dx in range(SCALE):
            for dy in range(SCALE):
                put(column * SCALE + dx, row * SCALE + dy, colour(ratio))
    for x0, y0, x1, y1 in macros:
        px0, px1 = int(x0 / die_x * width), int(x1 / die_x * width)
        py0, py1 = int(y0 / die_y * height), int(y1 / die_y * height)
        for x in range(px0, px1 + 1):
            put(x, py0, (30, 60, 200))
            put(x, py1, (30, 60, 200))
        for y in range(py0, py1 + 1):
            put(px0, y, (30, 60, 200))
            put(px1, y, (30, 60, 200))
    write_png(out, width, height, pixels)
    print(f"{out}: {len(cells)} gcells with demand on {layer}, {over} at or above their tracks")


if __name__ == "__main__":
    main()
