#!/usr/bin/env python3
# Route demand picture

import struct
import sys
import zlib


def colour(use):
    # blue below half, through green and yellow to red at full and above
    use = max(0.0, min(use, 1.2)) / 1.2
    stops = [(0.0, (255, 255, 255)), (0.35, (120, 160, 255)), (0.6, (80, 200, 80)),
             (0.8, (255, 220, 0)), (1.0, (220, 0, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if use <= high:
            part = (use - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    scale = int(sys.argv[3]) if len(sys.argv) > 3 else 4
    die = None
    capacity = {}
    macros = []
    use = {}
    with open(source) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                die = [int(float(word)) for word in words[1:]]
            elif words[0] == "capacity":
                capacity = {"HORIZONTAL": float(words[1]), "VERTICAL": float(words[2])}
            elif words[0] == "macro":
                macros.append([int(word) for word in words[1:]])
            elif words[0] == "gcell":
                x, y, direction, count = int(words[1]), int(words[2]), words[3], int(words[4])
                use[(x, y)] = max(use.get((x, y), 0.0), count / capacity[direction])
            else:
                sys.exit(f"FAIL route map picture: unknown line '{line.strip()}'")
    if die is None or not capacity:
        sys.exit("FAIL route map picture: no die or capacity line")
    _, _, origin_x, origin_y, step_x, step_y, columns, rows = die

    # Average the gcells in square bins of about 2 um, so that the map shows
    # regions rather than single tracks
    size = max(1, round(2000 / step_x))
    binned = {}
    for (x, y), value in use.items():
        key = (x // size, y // size)
        binned[key] = binned.get(key, 0.0) + value / (size * size)
    use = {(x * size + dx, y * size + dy): value for (x, y), value in binned.items()
           for dx in range(size) for dy in range(size) if x * size + dx < columns and y * size + dy < rows}
    width, height = columns * scale, rows * scale
    pixels = [[255] * (3 * width) for _ in range(height)]
    for (x, y), value in use.items():
        red, green, blue = colour(value)
        for row in range(scale):
            line = pixels[height - 1 - (y * scale + row)]
            for column in range(scale):
                index = 3 * (x * scale + column)
                line[index:index + 3] = [red, green, blue]

    # Outline the macros in black
    for x0, y0, x1, y1 in macros:
        left = (x0 - origin_x) * scale // step_x
        right = min(width - 1, (x1 - origin_x) * scale // step_x)
        bottom = (y0 - origin_y) * scale // step_y
        top = min(height - 1, (y1 - origin_y) * scale // step_y)
        for column in range(left, right + 1):
            for row in (bottom, top):
                pixels[height - 1 - row][3 * column:3 * column + 3] = [0, 0, 0]
        for row in range(bottom, top + 1):
            for column in (left, right):
                pixels[height - 1 - row][3 * column:3 * column + 3] = [0, 0, 0]
    write_png(target, width, height, pixels)
    worst = max(binned.values()) if binned else 0.0
    print(f"route map picture: {len(binned)} bins of {size} by {size} gcells, worst bin {100 * worst:.0f}% of the tracks, written to {target}")


main()
